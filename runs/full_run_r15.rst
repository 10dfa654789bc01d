Full run r15
============

Run r15 lays out RTL a543993 on a new machine with no swap, with an empty
build folder, through every stage to detailed route and fill, and into
the ECO, to find out why detailed routing needed 48.9 GB and to route
within the machine's memory. It ran on this session's checkout; the
stamps of every stage that it ran match the commit that this record lands
with, whose flow differs from that of run r14 (43a58ef) and run r14f's ECO
(a483361) in the router's allocator (`drt(environment)`), the router's
memory guard and the stamps, which leave the guard's figure out.

How it ran
----------

The machine has 15 cores (AMD EPYC, BogoMIPS 4,890) and 47 GiB, with
46.6 GiB of it available and no swap, like the machines on which `make
signoff` had stopped at the guard (46.8 GiB free, `need 50 GiB`). `build`
is a link to an empty folder under /var/cache. `make grt` ran from 17:32
to 19:59 UTC, alone on the machine but for the short checks of 42e300c
(the four-state and undriven bit checks and a `signoff run --only
faults`), and then the probes and `make drt` below, one at a time.

Stage times, each as `make` printed it, with the peak resident memory
where the stage measures it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r15
     - Run r14
   * - synthesis
     - 259 s
     - 200 s
   * - floorplan
     - 56 s
     - 51 s
   * - scan swap
     - 33 s
     - 30 s
   * - power grid
     - 147 s
     - 111 s
   * - global placement
     - 1,865 s
     - 1,345 s
   * - detailed placement and repair
     - 955 s
     - 798 s
   * - scan stitch
     - 216 s (peak 2.2 GB)
     - 165 s (peak 2.2 GB)
   * - clock tree and repair
     - 1,769 s (peak 3.4 GB)
     - 1,301 s (peak 3.4 GB)
   * - global route
     - 3,445 s (peak 5.1 GB)
     - 2,617 s (peak 5.1 GB)
   * - detailed route
     - 4,458 s (peak 43.7 GB)
     - 4,361 s (peak 48.9 GB)

Up to global route every figure that the stages report equals run r14's:
133,107 cells after synthesis; detailed placement -0.3 ps of setup at SS
and -14.6 ps of hold at FF with 152,720 cells at 56%; 16 scan chains,
13,131 scan flops; the tree's mean insertion of 266.6 ps with the crossbar
registers at 182.1 to 201.4 ps and the port registers within 23.1 ps of
the mean; global route -75.7 ps before repair and 0.0 ps of setup and
-8.7 ps of hold at FF at the end, with no overflow (M3 at 61.0%).

Where the router's memory goes
------------------------------

A scratch session read run r15's global route database and ran the router
as the stage does (14 threads, the flow's routing layers), with the C
library's allocator, and was stopped at 20% of its first pass. The
router's own lines gave 14,104 MB at 10% and 25,089 MB at 20%, as on
run r11 (13.9 and 24.9 GB). At 20% the allocator's own statistics
(`malloc_stats`, called from a debugger) listed 15 heaps: the main one of
3.37 GB, 13 of 1.54 to 1.87 GB, one for each routing thread, and one
nearly empty; in each the bytes in use were within 0.4% of the bytes taken
from the kernel. A `malloc_trim` gave
nothing back (26.34 GB resident before, 26.44 GB after). So in the first
batch of workers the memory is held, not lost between heaps: about 41 MB
for each of the roughly 530 workers done by then (the gcell grid is
293 by 439 gcells of 0.57 um, so a worker of 7 by 7 gcells is 4 um
square), until the batch ends.

The freed memory of the later batches is another matter. With a fixed
mmap threshold of 128 KiB (`GLIBC_TUNABLES`), so that every large block
gets a mapping of its own and is unmapped on free, the route (started as
the stage, stopped at 35% of its first pass) read 14,942, 26,088 and
28,753 MB at 10, 20 and 30%, with a peak of 31.6 GB; at 35% the
allocator's `malloc_info` counted 25.87 GiB in its heaps, 8.97 GiB of it
free, and 2.58 GiB mapped apart. The first batch's memory, once freed,
stays resident in the heaps that it came from, since the blocks of under
128 KiB that make most of it are not given back to the kernel. This fits
run r14's route on the C library's allocator, which went from a
first-pass peak of 44.5 GB to 47.7 GB in the second pass and 48.9 GB at
the end.

jemalloc
--------

The router's process now preloads jemalloc (Debian's
libjemalloc2, which this machine had installed), whose background thread
gives pages freed for a while back to the kernel
(`drt(environment)`). The memory guard first starts a small process with
that environment and stops the stage when the library is missing, does
not map, or complains of its settings. It was seen to fail on a missing
library, on a file that is not one (`/etc/hostname`: "cannot be
preloaded") and on a bad setting (`dirty_decay_ms:banana`).

A first route on jemalloc (`make drt`) with its default decay of 10 s read 14,434 and
24,928 MB at 10 and 20% of its first pass, and 10,463 MB at 30%: the
memory of the first batch went back to the kernel when the batch ended.
Its first pass ended after 19 min 52 s with 52,183 violations, the count
of run r14's first pass, at a peak of 41,784 MB by the router's line
(42.8 GB by the kernel's peak), against 44.5 GB on run r14. Halfway
through its second pass the process stood at a peak of 43.9 GB, when a
debugger session that called into the allocator to read its statistics,
while the router's threads held the allocator's locks, left all 32
threads waiting on a lock; the route was stopped.

The route that the stage keeps
------------------------------

`make drt` then ran with a decay of 1 s (`dirty_decay_ms:1000`,
`muzzy_decay_ms:0`), started at 21:16 UTC.

The guard passed as it then stood (`need 40 GiB`, before the figure of
44 GiB was set from this run)::

    CHECK PASS drt memory                  46.5 GiB free (MemAvailable 46.5, SwapFree 0.0), need 40 GiB

The router's own lines, against run r14 (both on 14 threads, run r14 on
the C library's allocator with swap in use):

.. list-table::
   :header-rows: 1

   * - Step
     - Run r15
     - Run r14
   * - pin access
     - 3 min 8 s
     - 3 min 22 s
   * - track assignment
     - 37 s
     - 31 s
   * - first pass
     - 20 min 45 s, 52,183 violations, peak 41,768 MB
     - 18 min 16 s, 52,183 violations, peak 44.5 GB
   * - second pass
     - 23 min 35 s, 10,001 violations, peak 42,703 MB
     - 22 min 37 s, 10,001 violations, peak 47.7 GB
   * - third pass
     - 15 min 54 s, 8,145 violations
     - 16 min 46 s, 8,145 violations
   * - fourth pass
     - 7 min 32 s, 268 violations
     - 8 min 16 s, 268 violations
   * - later passes
     - 1 min 12 s, 15 then 0 violations
     - 1 min 15 s, 15 then 0 violations
   * - router in all
     - 1 h 9 min 5 s
     - 1 h 7 min 16 s

Every pass ended with run r14's count, so the allocator changed the
router's memory and not, as far as these counts show, its course; the
databases themselves were not compared, since run r14's was lost with its
machine. The violation count of the first pass moved in four steps (0,
11,802, 23,824, 32,864, then 41,870 before the pass's own check), one for
each batch, and the memory went back to the kernel as each batch ended
and rose again in the next (by the router's lines at 10 to 100%: 14,457,
24,859, 10,636, 22,843, 30,709, 19,589, 34,168, 13,393, 30,324 and
3,861 MB), so the peak is what one batch holds. The stage took
4,458 s at a peak of 43,727,832 kB (43.7 GB, 41.7 GiB) by `/usr/bin/time`,
against 48,989,908 kB on run r14, and its checks passed::

    CHECK PASS no violations                0 markers in build/flow/reports/5_2_route_drc.rpt
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio

The guard now asks for 44 GiB (`drt(memory_gib)`): the peak of 41.7 GiB
and 2.3 GiB for the rest of the machine, below the 46.8 GiB that the
machines which had stopped at the guard had free.

Fill and the extracted routed database
--------------------------------------

`make finish` took 377 s at a peak of 5.7 GB (541,865 fill cells, no
stream error). Its extraction read what run r14's did: setup -42.3 ps at
SS (TNS -10,624.8 ps) and hold -8.6 ps at FF (TNS -149.1 ps); mean
insertion 278.5 ps on `clk`, crossbar registers 187.9 to 210.3 ps, port
registers within 30.9 ps of the mean and the RAM clock pins within
28.1 ps of their unit's registers.

The ECO
-------

`make eco` started at 22:44 UTC on the filled database, with the ECO's
process on jemalloc as the routing stage's was; its guard then passed with
the routing stage's figure::

    CHECK PASS drt allocator               /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 mapped, settings taken
    CHECK PASS drt memory                  46.4 GiB free (MemAvailable 46.4, SwapFree 0.0), need 44 GiB

It did what run r14's ECO did (18 pins over the slew limit, two drivers
swapped, then 1,267, 624 and 341 paths below the margin in the first three
rounds of flavour swaps, with 126, 88 and 49 cells swapped), and 222 s
after its start the process stopped with a segmentation fault in the Tcl
interpreter (`TclGetNamespaceForQualName`, under `sta::sourceTclFile`),
exit 139, during its fourth round; make deleted nothing, since no database
had been written. Runs r14, r14e and r14f ran these rounds on the C
library's allocator without a fault. Two scratch sessions of the ECO's
script then ran side by side on the same filled database, 7 threads each,
one on jemalloc with the stage's settings and one on the C library's
allocator: both passed all 17 rounds of swaps with run r14's counts
(1,267 paths in the first round, 2 in the last) and no fault, and both
were stopped there, before their hold buffers and their routes, since
two routes would not fit the machine. So the fault did not repeat on
jemalloc, and its cause, the allocator or something else in that
session, was not found.

The ECO therefore stays on the C library's allocator: `drt(environment)`
is given to the routing stage only, and the ECO's guard asks for
`eco(memory_gib)`, 50 GiB, from its peak of 49.0 GB on run r14 (its route
of every net 47.8 GB on run r14e). On this machine that guard fails::

    CHECK FAIL drt memory                  46.6 GiB free (MemAvailable 46.6, SwapFree 0.0), need 50 GiB

What was not run
----------------

The ECO has no database on run r15. The hand-off views, the whole
sign-off run and the project's own checks of the routed database have not
run on it, so
the sign-off figures of the README and `runs/signoff.csv` remain those of
run r14f, whose route ran on the C library's allocator.

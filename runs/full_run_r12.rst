Full run r12
============

Run r12 lays out RTL a543993 again, as run r11 did, with one change to the
flow: every stage runs on 14 threads instead of 8 (ea59720), so that one
run uses the machine's 15 cores. It is a `make signoff` from a clean
checkout of ea59720 with an empty build folder. The machine was new again,
with no build folder and no swap file; the 24 GiB swap file was made by
hand before the run.

How it ran
----------

`git clone` of main at ea59720 into a new folder, its `build` a link to an
empty folder under /var/cache, and `make signoff` with the committed thread
counts, started at 22:38 UTC. Nothing else ran beside it. The machine is of
run r11's kind (15 cores of 2.0 GHz, 47 GiB). `scripts/stage_memory.sh`
sampled each flow process's peak memory every 20 s, and a sampler outside
the repository read each flow process's processor time every 30 s, from
which the mean number of busy cores below is taken.

Stage times
-----------

Each stage's time as `make` printed it, against run r11 on 8 threads
(whose stages up to global placement shared the machine with other runs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r12, 14 threads
     - Run r11, 8 threads
     - Mean busy cores in run r12
   * - synthesis
     - 385 s
     - 369 s
     - 1.5 (Yosys and ABC)
   * - floorplan
     - 81 s
     - 91 s
     - 1.8 (two samples)
   * - scan swap
     - 54 s
     - 58 s
     - not sampled (under 60 s)
   * - power grid
     - 159 s
     - 260 s
     - 1.0
   * - global placement
     - 2,577 s
     - 2,575 s
     - 1.8
   * - detailed placement and repair
     - 1,640 s
     - 1,596 s
     - 2.1
   * - scan stitch
     - 327 s
     - 387 s
     - 2.2
   * - clock tree and repair
     - 3,014 s
     - 3,295 s
     - 4.1

Every figure that the stages report up to the clock tree equals run r11's:
global placement at -222.7 ps (TNS -19,965.1 ps), detailed placement at
-0.3 ps of setup and -14.6 ps of hold with 152,720 cells at 56%, and the
tree stage's repair at -6.3 ps of setup at SS (TNS -31.6 ps) and 1.1 ps of
hold at FF (0.7 ps with the shift paths), with a mean insertion of 266.6 ps.
So the thread count does not change these stages' results, and it barely
changes their time: they spend most of it in one thread.

Where the time goes, from the stage logs as they grew:

- Global placement: the timing-driven step at an overflow of 0.295 repairs
  the design and then buffers it again pin by pin (129,757 pins), on one
  core, from 23:00 to 23:31, about 30 of the stage's 43 minutes.
- The tree stage: building the trees and the stage's own taps, branch and
  stray-register steps took 15 minutes (00:08 to 00:23), the setup repair
  22 minutes (to 00:46, 2,515 endpoints from -137.1 ps to -23.4 ps before
  its last steps), and the hold repair and legalization the remaining
  9 minutes.

Global route
------------

Global route took 5,522 s (run r11: 5,713 s) at a peak of 5.1 GB, and every
figure it reports equals run r11's: no overflow (M3 at 61.0%, M2 at
49.6%), setup -75.7 ps before repair and 0.0 ps at the end, hold -21.2 ps
before repair and -8.7 ps at FF at the end (TNS -56.5 ps), and 9 pins over
the stage's slew margin. Its time, from the log as it grew:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - Minutes
   * - loading, first route, design repair and its route
     - 00:56
     - 7
   * - first setup repair (1,999 endpoints from -78.0 ps)
     - 01:03
     - 53
   * - first hold repair (-27.2 to -8.7 ps, 2 hold buffers)
     - 01:56
     - 22
   * - route of the moved cells, second round, last slew repair and checks
     - 02:18
     - 10

The setup repair ran on about 5.5 cores (the sampler's mean over the
step), so the timing engine uses the threads there; placement and the tree
stage ran on 1 to 4.

The first detailed route
------------------------

Detailed route stopped after 83 s: ea59720, which set its thread count,
had dropped the line `set drt(end_iteration) 64` from the flow settings
with the comment it replaced, and the stage stopped on the unknown setting.
c52134c puts the line back.

Every late stage's content stamp holds the sha256 of the whole settings
file, so make would have laid out the scan stitch, the tree and global
route again, about 2.5 hours, for a line that none of them reads. The
settings that each of these stages reads, as
`flow/scripts/settings_late_digest.tcl` prints them, are the same with and
without the line, and only the detailed route and ECO scripts read the
`drt` settings. So, in the run's checkout at c52134c, the stamps of the
scan stitch, the tree and global route were written again by make's own
stamp rule (`make build/flow/stamps/STAGE.sha256`) and each stage's
database touched after its stamp. The three stamps differ from the ones the
run wrote only in the line of the settings file's sha256. `make signoff`
then went on at detailed route at 02:38. The databases of the stages
before are those of ea59720's scripts, which equal c52134c's in everything
those stages read.

Detailed route on 14 threads
----------------------------

The router's own lines, against run r11 on 8 threads on a machine of the
same kind and run r8 on 8 threads on a faster one:

.. list-table::
   :header-rows: 1

   * - Step
     - Run r12, 14 threads
     - Run r11, 8 threads
     - Run r8, 8 threads
   * - pin access
     - 8 min 23 s, 2.4 GB
     - 12 min 35 s, 2.4 GB
     - 5 min 24 s
   * - track assignment
     - 1 min 11 s, 5.2 GB
     - 1 min 18 s, 5.2 GB
     - not read
   * - first pass (iteration 0)
     - 35 min 28 s, 52,010 violations, peak 44.2 GB
     - 43 min 34 s to 80% of the die, then stopped
     - 26 min 40 s, 51,933 violations, 43.1 GB
   * - second pass (iteration 1)
     - 42 min 55 s, 10,027 violations, peak 47.8 GB with 0.7 GB of swap
     - not reached
     - 37 min 2 s, 10,101 violations, 46.3 GB

   * - third pass (iteration 2)
     - 27 min 57 s, 8,680 violations
     - not reached
     - 24 min 6 s, 8,115 violations
   * - fourth pass (iteration 3)
     - 11 min 8 s, 297 violations
     - not reached
     - 12 min 26 s, 262 violations
   * - passes 5 to 8 (guides and stubborn tiles)
     - 5 min 47 s, 12, 2, 2, then 0 violations
     - not reached
     - 5 min 22 s, 15 then 0 violations
   * - router in all
     - 2 h 3 min 29 s
     - not reached
     - 1 h 47 min

In the first pass the memory grew with the share of the die covered, as in
run r11 (15.1 GB at 10%, 26.1 GB at 20%, 42.3 GB at 80%), and the router
kept about 14.3 cores busy. The stage ended at 04:54 UTC after 8,140 s
(2 h 16 min) at a peak of 48,989,908 kB resident by `/usr/bin/time`, with
its checks::

    Detailed route
      threads                            14
      run time                        133.5 min
      markers in the DRC report           0
      signal nets without wires           0
      PASS no violations                0 markers in build/flow/reports/5_2_route_drc.rpt
      PASS every net routed             0 open
      PASS antennas                     0 nets over the ratio

On 14 threads the route took about as long on this machine as on 8 threads
on run r8's (1 h 55 min for the stage) and run r9's (2 h 19 min), and its
peak stayed within 1 GB of theirs with swap in use. The stages up to
detailed route thus ended 6 h 16 min after the start. Fill and streaming
started at 04:54 UTC, and the ECO comes after them.

Fill, streaming and the extracted routed database
-------------------------------------------------

Fill and streaming took 502 s (541,865 fill cells, 0 stream errors, a legal
placement). On the stage's own extraction the routed database reads::

    Timing with extracted parasitics
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss            -42.0       -12163.8         21.7            0.0
      ff            132.5            0.0         -7.8         -127.1

against setup -21.5 ps and hold -4.8 ps on run r9's routed database (RTL
5541789) and setup 0.0 ps and hold -8.7 ps at this run's global route. The
mean insertion of `clk` at SS grew from 266.6 ps after the tree to
278.5 ps, and the crossbar registers lie at 186.8 to 209.7 ps at SS. Which
paths make up the 12.2 ns of setup TNS, and why setup lost 42 ps from
global route to the routed wires, was not read in this session. The ECO
started at 05:17 UTC.

The ECO
-------

The ECO (mode `in_place`, margins of 5 ps) started from the extracted
routed database at 05:17 UTC. Its own lines:

- 44 pins over the slew limit; 3 drivers swapped to their fastest flavour
  left 20.
- Setup: 17 rounds of flavour swaps took the paths below its 5 ps margin
  at SS from 1,339 to 2, with 391 cells swapped.
- Hold: 92 cells swapped to a slower flavour left hold at -5.9 ps, and
  3 rounds of hold buffers kept 195 buffers (run r8e: 13, run r9: 35),
  after which the ECO's estimate read 2.0 ps at worst.
- 195 cells new, moved or of another size and 365 nets touched, whose
  wires were taken off. Its detailed route of the whole die started at
  about 05:27 UTC.

State at the end of the session
-------------------------------

At the time of this record the ECO's route is running. The session's end
stops it, so run r12 ends before its timing after the ECO, the whole
sign-off, the project's checks on its database and the hand-off views. Its
stages up to the ECO took 6 h 39 min on this machine (22:38 to 05:17 UTC).
If the build folder is kept, `make signoff` in a checkout whose flow files
equal c52134c's goes on from the ECO. On a new machine the run starts over,
and its stages after the ECO's start (the ECO with its route, about an hour
on run r8's machine, then sign-off, the checks and the views) do not fit in
the rest of one 8-hour session.

First routing pass
==================

The first routing pass took the clock tree database of RTL 8767c55 (see
*First clock tree*), which had ended on its own insertion targets, through
global and detailed routing with the stage checks set to warn
(`FLOW_CHECKS=warn`) and without timing repair at global route, to find what
routing and sign-off make of the full design before the RTL freeze.

Global route
------------

Global routing took 3 minutes on 8 threads, with a quarter of every layer's
tracks held back, and ended without overflow::

    layer     usage %   overflow
    M2          47.39          0
    M3          62.41          0
    M4          27.22          0
    M5          42.28          0
    M6          18.94          0
    M7          14.74          0

Setup at SS on the global routes was -348.4 ps (TNS -145.3 ns), hold at FF
-74.2 ps. The technology LEF holds no antenna rules, so the antenna check
after global route has nothing to judge.

Detailed route
--------------

The first detailed route ran on 8 threads. Its first pass ended with 47,124
violations after 33 minutes, and the kernel stopped the router at the start
of the second pass, at 42.1 GB, on a machine of 47 GB::

    [INFO DRT-0199]   Number of violations = 47124.
    [INFO DRT-0195] Start 1st optimization iteration.
    Out of memory: Killed process 30737 (openroad.bin) total-vm:43196732kB

The router held 33.7 GB through its first pass on 8 threads, and 39 GB on 5
threads, so its memory follows the design rather than the thread count. The
thread count is now 5, set in the flow's settings. For the second attempt a
24 GB swap file was added to the machine, and the other runs beside it were
marked to be stopped first if memory ran out; the swap was used by at most
1 GB.

The second attempt, on 5 threads, routed without a violation in 2 hours 33
minutes of the router's time (2 hours 44 minutes for the stage), at a peak
of 42.4 GB::

    pass   violations   time
    0          47,124   44 min
    1           7,968   52 min
    2           6,112   37 min
    3             151   15 min
    4               8    1 min
    5               2
    6               2
    7               0

Every signal net is routed, on 1,256,000 um of wire (M2 200,175 um, M3
464,156 um, M4 207,538 um, M5 246,368 um, M6 81,099 um, M7 57,140 um) and
1,710,239 vias. The first three passes take nine tenths of the time, so a
placement that starts the router with fewer violations is where the run
time can be won.

First-pass violations
---------------------

The first pass of the second attempt left 47,124 violations, by the
router's own table::

    Viol/Layer     M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl       0      0      0      0      0    459      0    241      0     85      0     54      0
    EOL             0      0   3146      0    916      0    306      0     26      0     11      0      0
    Metal Spacing 413      0   1361      0   1168      0    320      0    283      0    997      0     18
    Recheck        11      0   4675      0   2757      0   1019      0    287      0     62      0      8
    Short           0      2   4162    165   1426     27    257     38    215     21    154     27     58
    eolKeepOut      0      0  17019      0   3129      0   1460      0    217      0     96      0     26

M2 holds 30,364 of them (64%) and M3 9,396 (20%). By kind, eolKeepOut
makes 21,947, Recheck 8,819, Short 6,552, Metal Spacing 4,560, EOL 4,405,
cut spacing 839 and corner spacing 2. End-of-line and short markers on M2
and M3 point to pin access between dense cells rather than to long wires.

Where they lay is not known. The log gives no coordinates, and the stage
wrote the router's report only on every 8th pass, so the run, which ended
after pass 7, left only the final, empty report. The placement gives
candidates but no proof: in 10 um tiles of the globally routed database the cell area
reaches 66 to 70% in the east channel beside the outer RAM column (x 150 to
160 um, eight of the twelve densest tiles, up to 2,781 pins a tile against
a mean of 1,962) and in the south centre (x 70 to 100 um, y 30 to 40 um).
The stage now asks for the router's report after every pass
(`-drc_report_iter_step 1`), so the next run should place them. Whether
this version also writes one after pass 0 was not checked.

Memory guard
------------

The drt target now checks the free memory before the router starts. It
reads MemAvailable and SwapFree from /proc/meminfo and stops with a non-zero
exit when their sum is below `drt(memory_gib)`, 43 GiB from the peak of the
second attempt. With the need set above the machine's memory and swap
(`tests/cases/drt_memory_need_above_machine.tcl`) it refused to start::

    CHECK FAIL drt memory                  48.9 GiB free (MemAvailable 32.9, SwapFree 16.0), need 128 GiB
    drt_memory: detailed routing not started, since the kernel would stop it part way; stop other runs or add swap first

With the flow's own setting on the same machine it passed::

    CHECK PASS drt memory                  49.6 GiB free (MemAvailable 33.6, SwapFree 16.0), need 43 GiB

The guard was run on its own. Detailed routing was not run with it.

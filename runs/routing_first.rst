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

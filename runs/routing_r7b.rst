Detailed route of run r7b
=========================

Run r7b (RTL 5541789, flow bef2c9f) met setup (0.1 ps at SS) and hold
(3.8 ps at FF) at global route with no overflow (*Crossbar branch*), so its
detailed route was started on that database, the first of the frozen RTL.
It runs the drt stage on 8 threads with nothing else on the machine but
the short reading of the global-route database recorded in *Crossbar
branch* (2 threads, its first minutes). This record gives the route as far
as it had run when it was written; the figures after that are not in it.

Memory guard
------------

The stage's guard passed on a machine of 47 GiB with a 16 GiB swap file::

    CHECK PASS drt memory                  62.7 GiB free (MemAvailable 46.7, SwapFree 16.0), need 46 GiB

First pass
----------

Pin access took 12 minutes. The first pass took 59 minutes 52 seconds and
ended with 52,257 violations, at a peak of 43.07 GB (the first routing pass
of RTL 8767c55: 47,124 violations in 44 minutes on 5 threads, 33.7 GB
through that pass on 8 threads). The router's table::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    510      0    257      0    111      0     30      0
    EOL                  0   3267      0   1026      0    426      0     56      0      6      0      1
    Metal Spacing      890   1429      0   1461      0    458      0    244      0   1121      0      9
    Recheck             11   5077      0   3321      0   1278      0    483      0    119      0     28
    Short                0   4942    222   1689     42    369     26    162     24    183      8     17
    eolKeepOut           0  16948      0   3611      0   1966      0    346      0     77      0      4

M2 holds 31,665 of them (60.6%) and M3 11,108 (21.3%). By kind,
eolKeepOut makes 22,952, Recheck 10,317, Short 7,684, Metal Spacing 5,612,
EOL 4,782, cut spacing 908 and corner spacing 2: the same mix as in the
first routing pass, led by end-of-line rules on M2. After the first pass
the database held 1,394,427 um of wire (M2 229,904, M3 496,237, M4 247,137,
M5 259,791, M6 111,359, M7 49,996) and 1,888,964 vias.

Where the first pass's violations lie is still not known. The stage asks
for the router's report after every pass (`-drc_report_iter_step 1`), and
this version wrote none after the first pass: the reports folder held only
the stage's own empty report when the second pass began.
`scripts/drc_map.py`, which maps a report's markers by kind, layer and
tile, was therefore not run on a report of this route; it was run only on
a two-marker sample and on a malformed sample, which it refused
(`line not understood`).

Against the issue's aim of a detailed route within 32 GB at the pinned
thread count, this route needs 43.1 GB in its first pass.

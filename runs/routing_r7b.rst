Detailed route of run r7b
=========================

Run r7b (RTL 5541789, flow bef2c9f) met setup (0.1 ps at SS) and hold
(3.8 ps at FF) at global route with no overflow (*Crossbar branch*), so its
detailed route was started on that database, the first of the frozen RTL.
It runs the drt stage on 8 threads with nothing else on the machine but
the short reading of the global-route database recorded in *Crossbar
branch* (2 threads, its first minutes). This record gives the route to
its end.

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
tile, refuses a line it does not know; on a malformed sample it stopped
with `line not understood`.

Second pass
-----------

The second pass took 76 minutes and left 10,361 violations, at a peak of
46.86 GB (the machine's 47 GiB, with the swap file untouched when read).
After it the router wrote its first report, `5_2_route_drc.rpt-1.rpt`
beside the stage's report: the report after a pass is numbered from the
second pass on. Its markers, mapped by `scripts/drc_map.py` with the RAMs'
boxes read from the global-route database::

    kind                          M1      M2      M3      M4      M5      M6      M7      V2      V3      V4      V5      V6    total
    Corner Spacing                 0       1       0       0       0       0       0       0       0       0       0       0        1
    Cut Short                      0       0       0       0       0       0       0      37       1       2       0       0       40
    Lef58CutSpacingTable           0       0       0       0       0       0       0       0     254     129      23       8      414
    Lef58EolKeepOut                0    3192    1099     906     147      19       8       0       0       0       0       0     5371
    Lef58SpacingEndOfLine          0     724     315     179      27       3       1       0       0       0       0       0     1249
    Metal Spacing                438     245     528     218      46      69       2       0       0       0       0       0     1546
    Recheck                        3     179     122      13       0       0       0       0       0       0       0       0      317
    Short                          0     700     483     212      14      13       1       0       0       0       0       0     1423

    On or within 3 um of a macro: 475 of 10361 markers (4.6%), over 9098 um2

The RAMs and the 3 um around them cover about 22% of the die and hold
4.6% of the markers, so pin access at the RAMs is not where the router
struggles. The markers by 20 um column (x) and 25 um row (y), from a
one-off count of the same report::

    y\x     0    20    40    60    80   100   120   140   160
     225    29    83   115    65   101   136   150    46     5
     200    43    67   188   261   329   312   113    72     5
     175    43    93   144   272   201   135   101    46     2
     150    58    12    28    74    15    12    60    35    15
     125    45     8    11    33   124    48    45    17    23
     100    67    51    23   313    98    25    91    76    37
      75    61    52    36   875   111    46    43    50    16
      50    69    63    68   640   144    93    49    58    49
      25    62    21    23   123    28    22    40    42    45
       0    55    30   288   424   846   972   113    64    39

Three areas hold about 60% of them: the south band below y = 25 um from
x = 40 to 120 um (2,530), where the egress trackers, the crossbar pins and,
since bef2c9f, the crossbar registers beside their port buffers sit; the
centre column at x = 60 to 80 um from y = 50 to 100 um (1,515), the
matcher; and the north band from y = 175 to 225 um (about 2,400), the
credit tracker and the register file. The ten densest 10 um tiles are
all in the first two, led by (90, 10) and (110, 10) um with 439 and 435
markers, most of them end-of-line keep-out and shorts on M2 and M3. How
these areas compare in cell and pin density was not measured here.

Third pass
----------

The third pass took 52 minutes and left 8,276 violations (peak still
46.86 GB). Its report gives the same picture: 3.0% of the markers on or
within 3 um of a RAM, and the five densest 10 um tiles in the south band
at y = 10 um, x = 60 to 120 um (1,441 markers), led by end-of-line
keep-out on M2. The fourth pass left 240 violations after about 24
minutes, and the ninth (the router's eighth iteration) none.

Result
------

The route ended with no violation, every net routed and no antenna over
its ratio, by the stage's own checks::

    CHECK PASS no violations                0 markers in build/flow/reports/5_2_route_drc.rpt
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio
    drt: exit 0 after 14216 s, peak 47980784 kB, log build/flow/logs/5_2_route.log

The router's own time was 3 hours 41 minutes, the stage's 3 hours 57
minutes, at a peak of 48.0 GB (45.8 GiB) of resident memory. Fill, the
final database, sign-off and the project's own checks had not run on it
when this was written.

Against the issue's aim of a detailed route within 32 GB at the pinned
thread count, this route needs 43.1 GB in its first pass and 46.9 GB in
its second.

Global route without a nested incremental session (run r8)
==========================================================

Run r8 rebuilt the layout on another new machine (15 cores, 47 GiB, a
24 GiB swap file made by hand before detailed routing) from a clean
checkout of 6b02b55 with an empty build folder, `make cts THREADS=8`, then
`make grt` with the global-route stage of 63478dc and `make drt`. Each
stage ran alone on the machine, 8 threads, but for the side runs named
below.

Stage times
-----------

This machine ran each stage in about half of run r7c's time, with the
same results up to the clock tree (133,384 cells after synthesis; setup
0.0 ps and hold -14.5 ps after placement; setup -11.7 ps at SS and hold
-18.0 ps at FF after the tree; mean insertion 265.9 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r8
     - Run r7c
     - Peak memory (r8)
   * - synthesis
     - 149 s
     - 352 s
     - not recorded
   * - floorplan
     - 40 s
     - 79 s
     - not recorded
   * - scan swap
     - 28 s
     - 51 s
     - not recorded
   * - power grid
     - 97 s
     - 157 s
     - not recorded
   * - global placement
     - 1,315 s
     - 2,483 s
     - not recorded
   * - detailed placement and repair
     - 745 s
     - 1,243 s
     - not recorded
   * - scan stitch
     - 153 s
     - 245 s
     - 2.1 GB
   * - clock tree and its repair
     - 2,039 s
     - 4,364 s
     - 3.4 GB
   * - global route and its repair
     - 2,578 s
     - stopped (GRT-0228)
     - 5.0 GB

Cause of GRT-0228
-----------------

Run r7c's global route stopped twice at the first move of its setup repair
with `[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed
... usage=65535`, a usage count that went below zero. The stage opened an
incremental routing session (`global_route -start_incremental`) around
repair_design and repair_timing. This machine's OpenROAD (26Q2) has an
`est::IncrementalParasiticsGuard` class (read with `strings` from the
binary), and its platform script for global route (`global_route.tcl` of
the installed flow scripts) calls repair_design and repair_timing with no
session around them and opens one only around detailed_placement. So the
repair commands of this version open a session of their own while the
parasitics come from global routing, and one opened around them made two
sessions follow the same moves. The stage of 63478dc opens its own session
only around legalization, as the platform script does.

Run r8 checked it: its setup repair ran 2,625 moves of round 1 with no
error, and the stage ended.

A smoke run of the same stage on the stitched database, with no clock tree
(6 threads, beside the clock tree stage), passed its first design repair and
its legalization and route; it was stopped in its first setup repair after
20 minutes, since with no tree its setup read -24.8 ns over 22,251
endpoints and said nothing more.

Global route of run r8
----------------------

No overflow at any step; M3 is the fullest layer at 63.9% after the first
route and 63.4% at the end. Timing by step, from the stage's report::

    step                               setup WNS SS   hold WNS FF   hold TNS FF
    before repair                           -84.0         -32.8       -2038.1
    after repair round 1                     -6.7         -13.6         -57.4
    after repair round 2                     -0.1         -13.5         -42.8
    after the last slew repair               -1.9         -13.5         -51.8

The first design repair, at a 20% slew and capacitance margin, found 52
slew violations and put 83 buffers on 47 nets (run r7c's, with no margin:
12 and 19 on 12 nets). Round 1's setup repair started at -116.8 ps (the
design repair and its legalization cost 32.8 ps) and ended at 0.07 ps
after 2,625 moves (24 buffers removed, 940 cells resized, 753 of them to a
faster flavour, 127 buffers, 105 pin swaps, 3 clones). Its hold repair met
1,411 endpoints from -42.0 ps and stopped at -13.6 ps with RSZ-0064
(unable to repair within the margin), having inserted one hold buffer.
Round 2's setup repair fixed 8 endpoints by resizing; its hold repair
stopped the same way. After the rounds 18 pins were over the slew limit;
the last slew pass (19 violations at the 20% margin, 32 buffers on 18
nets) left none, at 1.8 ps of setup.

The last hold violation is a crossbar beat input, the path of the
issue's first class, read on the stage's database with a report of its
own (2 threads)::

    Startpoint: xb_beat_sent[13] (input port clocked by clk)
    Endpoint: u_egress_gen[13].u_egress.active_input[11]_reg
    ...
         1    2.8   11.6   14.1   49.4 ^ hold30023/Y (BUFx2_ASAP7_75t_R)
        13   33.1   32.3   20.7  112.9 ^ hold30025/Y (BUFx8_ASAP7_75t_R)
                    66.2   17.4  130.4 ^ _246364_/A (NAND2x1_ASAP7_75t_R)
                                 150.8   data arrival time
                          160.2  160.2   clock network delay (propagated)
                                 164.3   data required time
                                 -13.5   slack (VIOLATED)

Eight hold buffers already lie on the input before the buffer that drives
13 loads, and the register's clock arrives 160.2 ps after the port at FF.
The worst setup endpoint is `u_egress_gen[4].u_egress.in_release[5]_reg/D`
at -1.86 ps.

Detailed route of run r8
------------------------

`make drt` (8 threads) started on the global-route database at once, as
setup was within 2 ps and hold within 14 ps with no overflow. The memory
guard passed with the swap file::

    CHECK PASS drt memory                  66.2 GiB free (MemAvailable 42.2, SwapFree 24.0), need 46 GiB

By pass, from the router's log (run r7b's on the machine before in
brackets)::

    pass                      violations after        elapsed         peak
    pin access                                        5 min 24 s
    1 (0th iteration)         51,933  (52,257)        26 min 40 s     43.1 GB (43.1)
    2                         10,101  (10,361)        37 min 2 s      46.3 GB (46.9)
    3                          8,115   (8,276)        24 min 6 s
    4                            262     (240)        12 min 26 s
    5                             15                   1 min 43 s
    6 to 8 (guides, stubborn)      0                   3 min 39 s

The first pass's table gives the same mix as run r7b's: M2 holds 31,389 of
the 51,933 markers, led by end-of-line keep-out (16,695 on M2), recheck
and shorts. The router's own time was 1 h 47 min, the stage's 6,877 s
(1 h 55 min) at a peak of 47.4 GB (45.2 GiB) of resident memory, against
run r7b's 3 h 57 min and 48.0 GB. The stage's checks::

    CHECK PASS no violations                0 markers in build/flow/reports/5_2_route_drc.rpt
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio

The memory is that of run r7b: the issue's aim of a detailed route within
32 GB at the pinned thread count is still missed by the same margin, and
the route needs the swap file's room to start.

Fill and the ECO
----------------

`make eco` ran the finish stage (fill, extraction, GDS; 349 s, 5.7 GB)
and the ECO in place (485 s, 8.9 GB) of 15c7210, whose hold step swaps
cells to a slower flavour. From their reports::

    step                                 setup WNS SS   TNS SS     hold WNS FF   TNS FF
    finish, extracted                        -37.0      -4601.3        -7.1       -19.0
    ECO, extracted                             5.1          0.0        -6.1       -12.1

The finish stage's clock figures, on the extracted database: mean insertion
279.5 ps at SS (265.9 ps after the tree), crossbar registers 199.4 to
216.0 ps, port registers within 51.3 ps of the mean (limit 55), the RAMs'
clock pins within 33.5 ps of their unit's registers. The ECO swapped 221
cells to a faster flavour for setup in 17 rounds, and 26 to a slower one
for hold in four rounds (27 tried in the first round, 24 kept); it counted
no pin over the slew limit before or after, 245 cells of another flavour
and none of another size or place. Its hold step took FF hold from -7.1 to
-6.1 ps only: from the second round on, no swap on the 35 paths left
lessened their shortfall without making the worst hold worse.

Two endpoints miss hold at FF after the ECO, both behind the crossbar beat
input of port 13, read on the ECO database with its SPEF (2 threads)::

    u_egress_gen[13].u_egress.active_input[11]_reg/D   -6.09
    u_egress_gen[13].u_egress.active_input[9]_reg/D    -6.00

    Startpoint: xb_beat_sent[13] (input port clocked by clk)
         1    2.3    5.3    9.3   58.0 ^ _246327_/Y (BUFx12f_ASAP7_75t_SL)
        13   34.6   32.8   21.5  113.6 ^ hold30025/Y (BUFx8_ASAP7_75t_R)
         1    1.7   10.4   33.2  146.8 v _246364_/Y (NAND2x1_ASAP7_75t_R)
         1    0.6    4.8    8.0  154.8 ^ _246366_/Y (NAND2x2_ASAP7_75t_R)
                          156.9  156.9   clock network delay (propagated)
                                  -6.1   slack (VIOLATED)

Every cell of the path but one buffer is in the slowest flavour already;
the one left, `_246327_`, feeds the buffer that drives the beat to 13
registers, whose setup it serves too. This is the crossbar beat input of
the issue's first class, where hold repair and setup pull against each
other on one shared stem; an in-place ECO cannot add delay there.

Whole sign-off run of run r8
----------------------------

`signoff run signoff/sched.toml --record` on the ECO database (signoff
1.6d, 21:55 to 23:12, beside `make handoff` and the project's own checks)
ended::

    SIGNOFF FAIL sched (not signed off): 25 passed; failed: slack, electrical, sdc, record; open: rebuilt, faults; not applicable: frozen, antenna, levels

By group: drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants,
crossings, placement, power, ir (1.18% on VDD, 1.22% on VSS), grid,
macros, parasitics, corners, constrained, clocks and routing passed.

* slack: 40 of 42; hold at FF in `func` and `shift`, -6.1 ps on 4 of
  27,612 endpoints behind `xb_beat_sent[13]` (above). Setup passed
  everywhere (5.1 ps at SS).
* electrical: its one failure is the stale pending row of the slew, since
  no pin is over the limit; the row is gone from `signoff/pending`.
* sdc: the crossbar ports in `shift`, which the shift constraints time from
  the clock pin and the locked limits' catch-all entry from the mean clock
  arrival (rows sched:sdc:input_delay/shift and output_delay/shift).
* record: the run wrote `runs/signoff.csv` (19 figures); its failure is the
  stale pending row, now gone.
* faults: 3 of 6 caught; the other three checks fail without their fault
  (clock report, extraction correlation, stage margins), so their faults
  cannot be judged yet.

The project's own checks on the same database (`make check-scripts`, and
`make check-stage-margins` after the run): four-state reset, scan shift (16
chains), SLVT share (14.49%), beat depth, cell lists and the hand-off
abstract passed; the clock report (mean insertion 265.9 ps against 200,
crossbar registers at 192.2 to 204.8 ps against 150 to 190), the extraction
correlation (95th percentiles 26.8% on M4-M5 and 29.0% on M6-M7 against
25%), the hand-off timing models (up to 115.3 ps against 5 ps at SS) and
the post-tree setup margin (56.8 ps pessimistic against at most 30) failed.

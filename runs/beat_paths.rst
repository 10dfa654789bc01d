Crossbar beat paths
===================

Global route of the frozen RTL (82918f1, pass C) missed setup by 147 ps and
hold by 41 ps, almost all of it on paths from `xb_beat_sent`. The beat of one
output reached every other output's activation and the matcher's busy flags
through a 16-way AND-OR, so hold buffers on its first segment pushed the long
cross-port paths over setup. Two RTL changes after the freeze, and a change
to global placement, were judged in the runs below. Every run is `make` from
a clean build on 8 threads. Timing is at SS in the `func` mode with ideal
clocks up to detailed placement, hold at FF.

Registered release (run r2)
---------------------------

The first change (eae0d7c) registers each egress tracker's release before
the matcher sees it and takes the holder check from registered matches only,
so a beat reaches only its own tracker and 17 release registers. It spends
the last spare cycle of the rematch bound (rematch latency N+6, 8 cycles at
N = 2 in the bench). Global placement of it then missed setup by 438 ps, on
paths into the beat's own tracker::

    -438.3  port xb          u_egress_gen     u_egress_gen[13].u_egress.active_input[4]_reg/D
    -364.8  port xb          u_egress_gen     u_egress_gen[2].u_egress.remaining[7]_reg/D

The path report showed the beat entering 12 cells ahead of the register
(`BUFx2`, `AND5x1`, `NAND2x1`, `AND2x2`, `INVx1`, `AND5x1`, `AND3x1`,
`NAND3x1`, `NOR2x1` with a fanout of 5, two placement buffers, `NAND2x1`,
`AND3x1`). ABC knows nothing of the beat's arrival 720 ps after the edge and
had folded the RTL's `beat_sent ? on_beat : on_idle` into deep logic. After
detailed placement the same group still missed by 95.2 ps (478 endpoints),
and the tree stage began its hold repair at -202.0 ps at SS, since every beat
path needs about as much delay as the clock insertion. Run r2 was stopped in
that repair once run r3 had placed.

Beat as the last select (run r3)
--------------------------------

The second change (e1b62f5) computes each of the 49 registers that a beat
reaches twice from registers, once for a beat and once for an idle cycle, and
selects with the beat in a module that synthesis keeps apart until ABC has
run. `make check-beat-depth` holds every beat to at most 5 cells (3 fan-out
buffers and a two-NAND select) and 2 gates; the netlist of eae0d7c gave 16
cells. Synthesis grew by 3,218 cells (133,384) and 380 um2, so the outline
fixed at the freeze is kept by setting and the floorplan stands at 51.08%.
Run r3 also seeds each unit in its area at the start of global placement
(*Unit placement by data flow*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r2 (eae0d7c)
     - r3 (5541789, seeded units)
     - Change
   * - Global placement, worst setup
     - -438.3 ps
     - -176.9 ps (`u_regs` to `u_matcher`)
     - no beat path fails
   * - Global placement, total negative slack
     - -481.2 ns
     - -25.6 ns
     -
   * - Detailed placement, worst setup
     - -95.2 ps (753 endpoints)
     - 0.0 ps (none)
     -
   * - Detailed placement, hold at FF
     - -14.4 ps (546 endpoints)
     - -14.5 ps (432 endpoints)
     -
   * - Cells after detailed placement
     - 153,036
     - 155,144
     -
   * - Detailed placement run time
     - 2,212 s
     - 914 s
     - repair ends early

Clock tree and global route of run r3
-------------------------------------

The late stages of run r3 ran with the flow of bfeaa28 on the detailed
placement above (`make grt -o build/flow/3_place.odb`, 8 threads): tree
margins of 40 ps (setup) and 10 ps (hold), crossbar taps at the register
mean. A first tree run with a hold margin of 50 ps took on 21,468 hold
endpoints (how many were scan inputs was not counted; the kit's scan flop
keeps its scan input's hold arc with `scan_en` low, as its Liberty reads); it
was stopped and the margin set back to 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, SS setup and FF hold
     - After the tree, before repair
     - After the tree's repair
     - After global route and repair
   * - Worst setup
     - -89.5 ps
     - -53.6 ps
     - -88.8 ps (TNS -27.9 ns)
   * - Worst hold at FF
     - -166.2 ps
     - -17.0 ps (-18.9 ps with the shift paths)
     - -58.0 ps (TNS -0.84 ns)
   * - Overflow
     -
     -
     - 0 (M3 the fullest at 63.6%)

The worst setup path after the tree is a crossbar output::

    Startpoint: u_core_reset.port_released[4]_reg
    Endpoint: xb_sel_valid[4] (output port clocked by clk)
       48.1  264.3 ^ clock_tap_crossbar_3/Y (BUFx4_ASAP7_75t_SL)
       61.0  325.5 ^ u_core_reset.port_released[4]_reg/QN (DFFASRHQNx1_ASAP7_75t_SL)
       22.4  347.9 v _138969_/Y (NOR2x2_ASAP7_75t_SL)
       30.0  377.9 v _245575_/Y (BUFx2_ASAP7_75t_SL)
       27.3  405.2 v output29589/Y (BUFx4f_ASAP7_75t_SL)
              -53.6   slack (VIOLATED)

The output budget is 358 ps from the clock pin, and the tree put the
crossbar registers at 240.2 to 258.4 ps (mean insertion 243.7 ps, port
registers within 31.0 ps of it). Global route's repair then left the beat
paths' hold at -58.0 ps at FF: the repair stops where the hold delay on a
beat's shared stem would break the setup of another register behind the
same beat. Run r3 was not routed, since it missed the rule of starting
detailed routing only within about 30 ps of setup.

Crossbar taps ahead of the mean (runs r4 and r5)
------------------------------------------------

Run r4 built the tree again from run r3's stitched database with the
crossbar taps 35 ps ahead of the register mean (1dcb7b9). The crossbar
registers landed at 203.6 to 231.9 ps against a target of 207.6 ps (the tap
search leaves up to 28 ps of error), and setup after the tree's repair rose
from -53.6 to -25.5 ps. Hold repair then stopped at -52.5 ps at FF, on beat
paths into the egress registers that stayed on the tree
(`u_egress_gen[8].u_egress.pending_valid_reg`): with the crossbar registers
early, the hold delay that the late registers need on the shared stem no
longer fits the early registers' setup. Run r5 therefore also hangs the
other 704 registers behind the beats (44 a port) on taps of their own at the
crossbar target (52561d9), so that every register behind one beat pin is
clocked alike.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, SS setup and FF hold
     - r3, taps at the mean
     - r4, crossbar taps early
     - r5, crossbar and beat taps early
   * - Setup after the tree's repair
     - -53.6 ps
     - -25.5 ps
     - -57.8 ps
   * - Hold at FF after the tree's repair
     - -17.0 ps
     - -52.5 ps
     - -38.2 ps (-39.9 ps with the shift paths)
   * - Crossbar registers at SS
     - 240.2 to 258.4 ps
     - 203.6 to 231.9 ps
     - 231.9 to 262.5 ps
   * - Worst tap error of the last pass
     - not reported
     - 27.9 ps
     - 41.6 ps (crossbar), 36.5 ps (beat)
   * - Mean insertion at SS
     - 243.7 ps
     - 245.8 ps
     - 257.2 ps
   * - Setup and hold after global route
     - -88.8 and -58.0 ps
     - -66.0 and -117.5 ps
     - not run

The taps of run r5 landed up to 42 ps away from their target of about
207 ps, and the 16 beat taps (BUFx12f, 44 registers each) pulled the mean up
by 11 ps, so the crossbar outputs lost what run r4 had gained. The tap
search, which moves a tap buffer between existing tree nets and estimates
its delay, has not settled in any run and is now what limits both the
outputs and the beat window. The next step is a branch of its own for the
crossbar and beat registers, driven from the root and built to its target,
as the plan's clock paragraph describes (the crossbar registers on the
earliest branches).

What was not checked here: runs r4 and r5 were judged at the tree and global
route only, as the run table gives; none of the runs in this record was
routed or signed off. The bench, coverage and
mutants passed on both changes (12 of 12 runs, 100% of lines, 99.5% of
branches, 30 of 30 and 19 of 20 mutants); equivalence of the netlist is left
to the sign-off run on the routed database.

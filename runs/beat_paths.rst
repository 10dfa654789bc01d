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

What was not checked here: the clock tree, routing and sign-off of run r3
are recorded in the run table as they finish. The bench, coverage and
mutants passed on both changes (12 of 12 runs, 100% of lines, 99.5% of
branches, 30 of 30 and 19 of 20 mutants); equivalence of the netlist is left
to the sign-off run on the routed database.

Crossbar branch
===============

Runs r3 to r5 hung the crossbar registers, and in run r5 the other registers
behind each beat, on taps of the finished register tree. The taps landed up
to 42 ps away from their target, and the crossbar outputs and the beat
window both followed that error (*Crossbar beat paths*). Run r6 gives the
96 crossbar registers and the 704 other registers behind the beats a clock
branch of their own (5645628). The branch starts at the `clk` pin beside the
register tree's root and is built by a second run of the tree builder on
those 800 registers alone, after the register tree. A chain of `BUFx2`
buffers at the branch head then brings the branch's mean to a target ahead
of the register mean.

The runs below were made on a new build of RTL 5541789 (netlist sha256
c25e8a82, the same as run r3's) up to scan stitching with the flow of
8b43225, with the same placement figures as run r3 (global placement
-176.9 ps). Run r6 ran the tree stage of 5645628, run r6b the same with the
branch 45 ps ahead, and runs r6c and r6d the stage of 2f6d5fa with the
branch 65 and 85 ps ahead. Each tree ran on 8 threads in a build folder of
its own, three side by side, which took the stage from about 32 to 92 to
97 minutes, most of it in setup repair. Figures are at SS with placement
parasitics, hold at FF.

The builder stops in characterization (CTS-0065) when it runs a second time
in one session, because the first run's wire segment unit is still set. The
stage resets it (`cts::reset_wire_segment_distance_unit`) before the branch.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - r6, 35 ps ahead
     - r6b, 45 ps ahead
     - r6c, 65 ps ahead
     - r6d, 85 ps ahead
   * - Branch target
     - 237.7 ps
     - 227.7 ps
     - 207.7 ps
     - 187.7 ps
   * - Delay buffers at the head
     - 7
     - 6
     - 5
     - 3
   * - Branch at SS after repair
     - 233.4 to 258.8 ps, mean 245.7
     - not reported
     - 202.9 to 228.3 ps, mean 215.3
     - 171.0 to 196.3 ps, mean 183.3
   * - Crossbar registers at SS
     - 233.6 to 258.7 ps
     - 218.4 to 243.5 ps
     - 203.1 to 228.2 ps
     - 171.1 to 196.3 ps
   * - Register mean at SS
     - 267.1 ps
     - 266.2 ps
     - 265.2 ps
     - 263.3 ps
   * - Setup before and after repair
     - -103.4 and -57.7 ps
     - -96.4 and -41.4 ps
     - -96.4 and -25.2 ps
     - -125.0 and -11.1 ps
   * - Hold at FF before and after repair
     - -146.4 and -24.2 ps
     - -136.8 and -33.3 ps
     - -127.1 and -4.4 ps
     - -107.2 and -59.7 ps
   * - Hold at FF with the shift paths
     - -26.3 ps
     - not reported
     - 10.0 ps
     - -61.5 ps
   * - Port registers from the mean
     - 39.1 ps
     - 48.0 ps
     - 62.3 ps (branch registers included)
     - 92.3 ps (branch registers included)

The branch holds its 800 registers within 25.4 ps at SS, against 42 ps of
tap error alone in run r5, and each delay buffer adds 14.5 to 16.7 ps. The
worst setup path after repair is still a crossbar output in runs r6, r6c
and r6d, from the reset copy behind `xb_sel_valid`::

    Startpoint: u_core_reset.port_released[4]_reg (run r6)
    Endpoint: xb_sel_valid[4] (output port clocked by clk)
      148.31 ^ clock_branch_delay_6/Y (BUFx2_ASAP7_75t_SL)
      167.05 ^ clock_branch_head/Y (BUFx16f_ASAP7_75t_SL)
      191.21 ^ clkbuf_0_clock_branch/Y (BUFx24_ASAP7_75t_SL)
      226.69 ^ clkbuf_2_0_0_clock_branch/Y (BUFx16f_ASAP7_75t_SL)
      274.26 ^ clkbuf_leaf_41_clock_branch/Y (BUFx16f_ASAP7_75t_SL)
      336.35 ^ u_core_reset.port_released[4]_reg/QN (DFFASRHQNx1_ASAP7_75t_SL)
      358.94 v _138969_/Y (NOR2x2_ASAP7_75t_SL)
      386.91 v _245575_/Y (BUFx3_ASAP7_75t_SL)
      409.55 v output29589/Y (BUFx6f_ASAP7_75t_SL)
      415.66 v xb_sel_valid[4] (out)
       -57.66  slack (VIOLATED)

The clock-to-pin time is 140 ps, as in run r3, so the outputs need the
register's late clock (with the 5% derate) at about 218 ps. Run r6c moved
the branch 30 ps earlier than run r6, and the outputs gained 32.5 ps while
the beat registers' own setup paths stayed above them (worst
`u_egress_gen[4].u_egress.in_release[5]_reg/D` at -14.3 ps). Hold improved
with the earlier branch too: in run r6 the scan chains crossed from branch
registers to registers of the register tree, 69 ps later at FF, and hold
repair stopped at -24.2 ps on such a scan input
(`u_ingress_gen[9].u_ingress.skid_desc0[5]_reg/SI` from
`u_egress_gen[9].u_egress.xb_sel[0]_reg`).

With the branch 85 ps ahead (run r6d) setup after the tree's repair reached
-11.1 ps, but hold repair stopped at -59.7 ps at FF (-61.5 ps with the shift
paths), again on the scan input of `u_ingress_gen[9].u_ingress.skid_desc0[5]_reg`
behind `u_egress_gen[9].u_egress.xb_sel[0]_reg`: the chain's step from the
branch into the register tree now spans the 80 ps between the branch's
mean and the register mean at SS. The source register's output also drives
`xb_sel[0]`, a crossbar output short of its setup budget, which may be why hold repair
added no further buffer there (RSZ-0064 gives no reason; not confirmed).
Chains stitched so that each ends on the branch's registers would have no
step from the branch into the register tree.

Run r6b's stage stopped after its reports (STA-0341, an incomplete command
at the end of the script) because its script was edited while it ran; the
timer reads the stage script as it goes. No database was written, and its
figures are from its log. Run r6c's tree used the tuning loop of the
committed stage, run r6's an earlier loop that added one buffer a step.

With the branch 65 ps ahead, the branch's earliest registers lie 62.3 ps
from the register mean, beyond sign-off's window of 5% of the period. The
crossbar interface is timed against the clock pin, and these registers are
listed as clocked apart for pin timing in the sign-off configuration; the
stage's window check leaves them out and reports them on their own. Whether
sign-off reads that list as intended is not yet known, since no database
with the branch has been routed.

The register tree's mean rose from 243.7 ps in run r3 to 265 to 267 ps in
these runs, although its registers and settings are the same less the 800
on the branch. The cause was not found. Two clock paths of run r6c's tree,
late at SS with the 5% derate, show where its insertion goes now::

    ungated register (ingress 9 skid_desc0[5])   gated register (ingress 13 bank)
      21.0 clk (in)                                21.0 clk (in)
      32.2 delaybuf_10_clk (BUFx24)                30.8 clkbuf_0_clk (BUFx24)
      49.8 clkbuf_regs_0_clk (BUFx24)              26.2 wire29663 (BUFx12f)
      25.7 clkbuf_0_clk_regs (BUFx24)              49.8 clkbuf_1_1_0_clk (BUFx16f)
     116.3 four branch levels (BUFx16f)            58.4 clkbuf_leaf_6_clk (BUFx16f)
      59.2 clkbuf_leaf_274_clk_regs (BUFx16f)      24.6 bank clock gate (ICGx4)
     304.8 at the clock pin                        75.4 three levels below the gate
                                                  286.9 at the clock pin

The builder added 11 `BUFx24` delay buffers to balance the two sides: one
at the pin in front of the register side, whose own root then sits 50 ps
of wire away, and ten on leaf nets of the gated side.

Global route
------------

Runs r6 and r6c went on to global route with repair (8 threads, 67 and 65
minutes, 5.0 GB).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, SS setup and FF hold
     - r3, taps at the mean
     - r6, branch 35 ps ahead
     - r6c, branch 65 ps ahead
   * - Setup before repair
     - not recorded
     - -77.5 ps
     - -104.6 ps
   * - Setup after repair
     - -88.8 ps (TNS -27.9 ns)
     - -86.8 ps (TNS -17.3 ns)
     - -64.6 ps (TNS -5.1 ns)
   * - Hold at FF after repair
     - -58.0 ps
     - -6.2 ps
     - -0.2 ps
   * - Overflow, fullest layer
     - 0, M3 at 63.6%
     - 0, M3 at 63.2%
     - 0, M3 at 63.2%

The branch closes the beat window: with every register behind a beat on
one clock, hold at FF after global route went from -58.0 ps (run r3) to
-0.2 ps. Setup did not follow. Global route's parasitics took the paths
into the egress trackers' `active_input` registers to -98.9 ps before
repair in run r6c. Repair reached -48.5 ps (`xb_sel[17]`), and once the
repaired nets were routed again the worst paths were those into egress
port 10's branch registers, read from the global-route database with its
own parasitics::

    u_egress_gen[10].u_egress.remaining[7]_reg/D        -64.57
    u_egress_gen[10].u_egress.active_input[2]_reg/D     -61.38
    u_egress_gen[10].u_egress.active_input[13]_reg/D    -58.65
    u_egress_gen[10].u_egress.released_reg/D            -58.17

Run r6d's global route read -153.1 ps of setup and -90.4 ps of hold at FF
before repair, no overflow; its setup repair reached -56.2 ps
(`xb_sel[45]`) and its hold repair was still running when this record was
written, so its final figures are not recorded.

The beat paths show what the beat window costs. Hold at FF needs the beat
to reach a register clocked at about 136 ps no earlier than its hold time
after, from an input that may change at the pin's edge, and the buffers that
give this at FF take about 2.5 times as long at SS (`BUFx2_ASAP7_75t_R`
hold buffers: 11.4 to 13.0 ps at FF in run r6, 28.7 to 35.0 ps at SS
here)::

    Startpoint: xb_beat_sent[3] (input port clocked by clk)
    Endpoint: u_egress_gen[3].u_egress.in_release[9]_reg
     720.00  720.00 v input external delay
      31.03  753.40 v hold30038/Y (BUFx2_ASAP7_75t_R)
      ... ten more hold buffers and one fan-out buffer
      92.73 1155.74 v hold38417/Y (BUFx2_ASAP7_75t_R)
      35.39 1191.13 ^ _247095_/Y (CKINVDCx16_ASAP7_75t_SL)
      38.02 1229.16 ^ wire37006/Y (BUFx16f_ASAP7_75t_SL)
      64.03 1293.19 ^ place23545/Y (BUFx2_ASAP7_75t_L)
      11.75 1316.49 ^ _247211_/Y (NAND2x2_ASAP7_75t_SL)
    1325.31 clock at the register (branch, 5 delay buffers)
     -50.23  slack (VIOLATED)

The hold buffers take 415 ps of the 546 ps that the beat has at SS. The
branch's FF arrival is about 0.63 of its SS arrival, so a branch set
earlier by some amount takes that amount from the beat's setup budget but
about 1.6 times as much from its hold buffers at SS, and the beat
paths gain from an earlier branch while the paths that the register tree
launches into the branch lose all of it. Neither run is within the 30 ps
of setup that detailed routing waits for.

In run r6 the scan chains also cross between the branch and the register
tree, whose registers are clocked up to 70 ps apart at FF, and hold repair
at the tree stopped at -24.2 ps on such a scan input. The chains are
stitched by placement before the tree and do not know the branch.

What was not checked here: none of these runs was routed or signed off.

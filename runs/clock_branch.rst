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

Reading run r6c's worst paths again
-----------------------------------

The worst paths of run r6c's global-route database (above) were read again
in full. They start at the beat input `xb_beat_sent[10]`, not at a
register of the register tree: nine hold buffers on the stem (about 290 ps
at SS), then `hold37451` (`BUFx2`, 18.9 fF, 66.9 ps), a `BUFx6f` of
fan-out 14 and `hold37433`, a `BUFx2` that hold repair put in front of 19
loads (23.2 fF, 131 ps slew, 97.5 ps), before the two NAND gates at the
register. They are beat paths, not paths that the register tree launches
into the branch, which the reasoning above weighed against the beat. Every one of the
40 worst `active_input` endpoints of that database (egress ports 10, 3, 11
and 8) was listed; only the two worst paths were read in full.

The crossbar outputs of the same database reach their pins 140 to 150 ps
after their register's clock::

    Startpoint: u_egress_gen[4].u_egress.xb_sel[1]_reg (run r6c, global route)
     255.94 ^ u_egress_gen[4].u_egress.xb_sel[1]_reg/CLK (SDFHx4_ASAP7_75t_SL)
      49.12  305.06 v .../QN (fan-out 4, 4.4 fF)
      52.82  357.87 ^ _139240_/Y (INVx1_ASAP7_75t_SL, 10.4 fF, 114 ps slew)
      40.79  398.67 ^ output29523/Y (BUFx6f_ASAP7_75t_SL)
     406.07 ^ xb_sel[17] (out)
     -48.07 slack (VIOLATED)

The register lies about 50 um from its port buffer, which sits at the pin,
and a weak inverter drives the wire between them. The branch's clock also
arrives later under global route's parasitics than at the tree stage
(255.9 ps with the 5% derate at this register, against 203 to 228 ps
without it after the tree).

Chains that end on the branch
-----------------------------

The scan stitch now takes each chain's branch registers last (f6f56a5), so
that the only step between the branch and the register tree goes from the
tree into the branch, where the branch's lead gives hold its margin. The
stitch finds the same 800 registers that the tree stage puts on the branch
(the crossbar registers and the registers behind a beat on the clock port's
own net); 784 of them are scan flops. Its new check counts the chain steps
from a branch register to a tree register: 0 on the new stitch, and 70 on a
stitch of the same placement with the old walk order
(`stitch(branch_last) 0`), where the check failed as it should::

    CHECK PASS no step from the branch into the tree 0 chain steps from a crossbar branch register to a tree register; 784 branch scan flops last in their chains
    CHECK FAIL no step from the branch into the tree 70 chain steps from a crossbar branch register to a tree register; 0 branch scan flops last in their chains

Run r7 ran the tree stage of f6f56a5 with the branch 85 ps ahead on this
stitch (8 threads, 84 minutes, beside other runs). Setup after repair was
-10.8 ps and hold at FF -31.1 ps (-113.3 ps before repair), against -11.1
and -59.7 ps in run r6d: the scan steps no longer stop hold repair. The
remaining hold misses are beat paths into egress port 14's `in_release`
registers (-31.1 ps at FF, RSZ-0064 after 167 hold buffers) and, from
-11.2 ps down, scan inputs inside the register tree. The worst one::

    xb_beat_sent[14] to u_egress_gen[14].u_egress.in_release[14]_reg/D, FF
     105.08 data arrival (three hold buffers, a BUFx8 of fan-out 29, two NAND gates)
     132.49 clock at the register (branch, 3 delay buffers)
     -31.11 slack (VIOLATED)

The same endpoint's setup path at SS comes from `u_core_reset.released_reg`
through ten buffers of the reset distribution and has 19.5 ps to spare.
The register tree's mean was 263.5 ps and the branch 169.9 to 204.6 ps at
SS (105.3 to 140.4 ps at FF).

Run r7's global route (flow of bef2c9f on run r7's tree) read -91.9 ps of
setup and -38.1 ps of hold at FF before repair, without overflow. Its setup
repair ended at -58.7 ps on `xb_sel[45]`, with 18 endpoints left, as in run
r6d (-56.2 ps on the same output). The run was stopped by hand in its hold
repair, 30 minutes in, to give its threads to run r7b below; it wrote no
database.

Crossbar registers at their pins
--------------------------------

The plan puts the `xb_sel` and `xb_sel_valid` registers at their pins, each
driving its own output buffer. The tree stage now does this before the tree
(bef2c9f): each register in an output's cone, and the gates between it and
the port buffer, move beside the port buffer, the repair buffers between
them are removed, and the loads that each moved cell leaves in the egress
logic go to a buffer of their own beside it, which drives the long wire
back. On the stitched database with ideal clocks and placement parasitics
(a test script that runs this part of the stage alone), 176 cells moved,
from up to 58.7 um away to within 3.6 um, 68 buffers were removed and 110
added. The worst crossbar output went from 225.8 to 161.8 ps after its
register's clock, and the worst path into an `xb_sel` register from -1.2
to -15.0 ps (egress port 4's, whose registers moved farthest). With the new
buffers left at the cells' old places instead, the long wire stayed on the
register and the worst output did not improve (239.2 ps).

Run r7b ran the tree stage of bef2c9f (crossbar registers at their pins,
branch 85 ps ahead, now the flow's setting) on the same stitch, beside run
r7's global route (8 threads, 82 minutes). The branch's registers before
the delay buffers lay within 20.6 ps (125.2 to 145.8 ps at SS), against
34.3 ps in run r7, since the crossbar registers now sit together at the
pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, SS setup and FF hold
     - r7, chains end on the branch
     - r7b, and crossbar registers at their pins
   * - Setup before and after repair
     - -127.8 and -10.8 ps
     - -122.8 and -11.7 ps
   * - Worst setup endpoint after repair
     - `xb_sel_valid[4]`
     - `u_matcher.u_reservation.reserve_out[0]_reg/D`
   * - Hold at FF before and after repair
     - -113.3 and -31.1 ps
     - -113.3 and -18.0 ps
   * - Hold at FF with the shift paths
     - -30.8 ps
     - -19.8 ps (`u_ingress_gen[9].u_ingress.ing_gnt_handle[18]_reg/SI`)
   * - Register mean at SS
     - 263.5 ps
     - 265.9 ps
   * - Branch at SS
     - 169.9 to 204.6 ps, mean 185.4
     - 185.1 to 205.0 ps, mean 195.9
   * - Crossbar registers at SS
     - 170.2 to 203.7 ps
     - 192.2 to 204.8 ps
   * - Port registers from the mean
     - 26.5 ps
     - 29.5 ps

Run r7b's global route (flow of bef2c9f, 8 threads, 68 minutes, the first
12 of them beside run r7's global route, 5.1 GB) is the first of the frozen RTL to meet setup and hold
there. It read -82.8 ps of setup and -49.4 ps of hold at FF before repair,
without overflow. The first repair round brought setup to 0.1 ps before
the 4,399 repaired nets were routed again, and -1.1 ps (TNS -2.8 ps) after;
hold at FF came to 3.8 ps (-50.5 ps before, on `u_matcher.in_blocked[8]`;
RSZ-0064 against the 10 ps margin). The second round, run because setup
still missed, added 4 buffers and routed 110 nets again:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, run r7b at global route
     - after round 1
     - after round 2
   * - Setup WNS and TNS at SS
     - -1.1 ps, -2.8 ps
     - 0.1 ps, 0
   * - Hold WNS at FF
     - 3.8 ps
     - 3.8 ps
   * - Overflow, fullest layer
     - 0, M3 at 63.54%
     - 0, M3 at 63.55%

The crossbar outputs, 56 to 59 ps short at this stage in runs r6d and r7
with the branch as early, no longer lead. Read again from the saved
database with global route's parasitics, the worst setup endpoint is
`u_matcher.u_reservation.reserve_out[0]_reg/D` at -0.95 ps (the stage's own
reading was 0.1 ps), and the worst crossbar output `xb_sel[22]` has 0.9 ps,
its register beside its port buffer::

    Startpoint: u_egress_gen[5].u_egress.xb_sel[2]_reg (run r7b, global route)
     235.51 ^ .../CLK (branch, 4 delay buffers, 5% derate)
      51.17  286.67 v .../QN (SDFHx4_ASAP7_75t_SL)
      18.47  305.15 ^ _138401_/Y (INVx1_ASAP7_75t_SL)
      36.80  341.95 ^ output29529/Y (BUFx4_ASAP7_75t_SL)
      15.19  357.14 ^ xb_sel[22] (out)
       0.86 slack (MET)

Hold at FF is led by egress port 13's `xb_sel` registers (3.8 ps). Detailed
routing of run r7b was started on this database.

What was not checked here: none of these runs was signed off, and only run
r7b went on to detailed routing.

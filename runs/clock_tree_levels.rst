Clock tree levels and stray registers
=====================================

The clock tree stage was rebuilt three times from the stitched database of
the RTL freeze (82918f1, the run of *Clock tree at the RTL freeze*), each in
a build folder of its own on 3 threads, to find where the insertion goes and
to fix the register clock-pin slew and the crossbar register count. Figures
are at SS with placement parasitics unless noted. The level figures come
from a trace of every register's clock path back to `clk`, with the arrival
measure of the constraints.

Levels of the tree
------------------

Mean delay per register of the freeze run's tree, at SS, in ps:

=================================  ===================  ===================
Level                              Ungated, 6,552 regs  Gated, 6,214 regs
                                   wire / cell          wire / cell
=================================  ===================  ===================
Pin to the buffer at the pin       9.6 / 26.8           9.5 / 26.9
Register tree root                 17.1 / 29.0          none
Delay buffers                      none                 1.5 / 15.6
Branch levels                      18.4 / 117.1 (5)     34.7 / 34.9 (1)
Cluster buffers and taps           9.5 / 25.9           16.3 / 27.1
Clock gate                         none                 2.3 / 19.6
Tree below the gate                none                 3.2 / 57.9 (2.3)
Wire to the register               0.7                  0.8
Total                              254.1                250.4
=================================  ===================  ===================

Each buffer stage costs 23 to 30 ps at SS, most of it in the cell, and both
sides of the tree have about eight. The register side spends 135 ps in five
branch levels, because 357 clusters of 20 take five halvings to reach the
builder's 15 per region, and its first buffer at the pin is a delay buffer
that the builder added to match the gated side. The gated side spends 70 ps
in one branch stage, whose wire runs from the pin on the south edge to the
clusters of clock gates across the die, and 83 ps in the gate and the tree
below it. Since the builder balances the two sides, the mean follows the
gated branches, and the plan's 200 ps needs about 50 ps off them.

Clusters of 36 took the register side to four branch levels, and its mean
from 254.1 to 234.6 ps, but left the gated side at 250.6 ps. The mean fell
to 242.4 ps and the spread rose from 47.0 to 59.6 ps, so the setting was not
kept.

Stray registers
---------------

Eight register clock pins had more than 60 ps of slew at SS. The builder
forms no clusters on a net of fewer than 200 registers, which takes in every
clock gate's branch, and it gave one branch buffer of the configuration gate
the seven release distance registers 80 um away (75.5 ps) and one of ingress
bank 5 three registers 35 to 90 um away (65.3 ps). A few registers also hung
on branch nets among the cluster buffers (59.3 ps). The stage now gives each
group of such registers a buffer at the group's centre, fed at the depth of
the leaf that it replaces and never above a clock gate::

    cts: 9 stray register groups on their own buffer, from 8 clock nets

Eight of the nine groups land within 9 ps of their former siblings' range.
The ring reset group lands 13 ps before the other `ring_clk` registers, which
takes the ring tree's spread from 6.1 to 21.8 ps.

Crossbar register count
-----------------------

The freeze run reported `FAIL crossbar registers found 81 of 96 clocked`.
Synthesis had merged the port copies of the core reset into one register,
`u_core_reset.port_released[0]_reg`, which lies in the cone of every
`xb_sel_valid` output. The list of crossbar registers named it once for each
of the 16 egress ports, so it held 96 entries for 81 registers (80 select
and select-valid registers and the shared copy), and all 81 were clocked.
The shared copy was also moved onto each egress port's tap in turn and ended
on the last one. Each register is now listed under the first egress port
that reaches it. With the synthesis fix for the reset copies every output
has a copy of its own, and the list has 96 registers.

Figures
-------

=====================================  ==============  ==============  ==============
Figure, SS                             Freeze run      Clusters of 36  This flow
=====================================  ==============  ==============  ==============
Mean insertion, clk                    252.3 ps        243.0 ps        252.9 ps
Spread of register arrivals, clk       47.0 ps         69.2 ps         53.5 ps
Crossbar registers clocked             81 of 96        81 of 81        81 of 81
Crossbar registers                     259.2-275.5 ps  240.8-260.3 ps  243.5-283.5 ps
Register clock-pin slew, worst         75.5 ps         86.6 ps         54.6 ps
Register clock pins over 60 ps         8               1               0
Setup WNS after repair                 -113.5 ps       -110.0 ps       not repaired
Hold WNS at FF after repair            -20.9 ps        -32.7 ps        -52.5 ps
=====================================  ==============  ==============  ==============

The middle column is a whole stage with the first form of the stray register
rule, which fed a group on a branch net from the net above and so clocked it
up to 40 ps early. The last column is the committed flow (a7b35cd) with
setup repair switched off to save time, so its hold repair ran against
unrepaired setup and its slack figures are not comparable.

The crossbar tap search did not settle in any run, the freeze run included.
It ended with a worst error of 20 to 24 ps against its tolerance of 8 ps,
and the groups landed up to 30 ps after their target. The worst clock-pin
slew of this flow, 54.6 ps, is the shared reset copy on the tap of egress
port 0.

Not checked: the slew at TT on the rebuilt trees (the SS figures bound it),
setup repair and routing with the committed flow, and the beat input hold
path that set the middle column's hold (`xb_beat_sent[10]` into
`u_egress_gen[10].u_egress.released_reg`), which belongs to the beat input
window described in *First clock tree*.

Second and third attempts at the mean
-------------------------------------

Both attempts changed the tree stage in a working tree of 81271ce and were
built from run r3's stitched database (5541789, flow of b68fbff). Each was
run as a whole stage (`make cts` in a build folder of its own on 1 or 2
threads, setup repair switched off by `cts(setup_iterations) 0` in a
`FLOW_OVERRIDE` file) and as a tree-only run (the stage up to the end of the
tree, then its insertion report, on 1 or 4 threads), which gave the figures
below. The
reference is a tree-only run of the committed flow on the same database.
Its trace splits the registers by whether a clock gate lies on their path:

=======================  ==========  ==========  ============
Side                     Registers   Mean, SS    Cells a path
=======================  ==========  ==========  ============
Ungated                  6,858       237.0 ps    7.00
Gated                    6,214       251.5 ps    6.99
=======================  ==========  ==========  ============

Two traced paths show where the stages go (arrival at the input and output
of each cell at SS, in ps, with its fanout and place in um)::

    u_matcher.in_busy[3]_reg at 229.8
      clkbuf_leaf_350_clk_regs     BUFx16f  203.6  228.8  fanout 20 at 33.2 40.5
      clkbuf_5_3_0_clk_regs        BUFx16f  168.1  197.3  fanout 12 at 35.4 25.3
      clkbuf_3_0_0_clk_regs        BUFx16f  140.3  163.1  fanout  5 at 29.4 41.5
      clkbuf_2_0_0_clk_regs        BUFx16f  115.0  135.7  fanout  2 at 49.5 51.7
      clkbuf_1_0_0_clk_regs        BUFx16f   89.4  110.6  fanout  2 at 59.5 69.7
      clkbuf_0_clk_regs            BUFx24    54.2   86.5  fanout  2 at 62.4 92.7
      clkbuf_regs_0_clk            BUFx24     9.6   36.4  fanout  1 at 62.7  1.9
    u_regs.class_enable[3]_reg at 265.2
      clkbuf_4_1__f_u_regs.config_clk  BUFx24   240.9  263.4  fanout 16 at 44.0 160.1
      clkbuf_3_0_0_u_regs.config_clk   BUFx16f  219.5  240.2  fanout  2 at 48.6 160.5
      clkbuf_0_u_regs.config_clk       BUFx24   188.6  214.9  fanout  8 at 65.2 163.9
      u_regs.u_config_gate.u_icg       ICGx4    166.7  188.1  fanout  1 at 65.0 156.5
      clkbuf_leaf_4_clk                BUFx16f  135.2  165.0  fanout  2 at 75.6 165.3
      clkbuf_1_1_0_clk                 BUFx16f   67.6  101.2  fanout  6 at 63.7 121.7
      clkbuf_0_clk                     BUFx24     9.6   36.2  fanout  2 at 62.7   1.7

Second attempt: the gated side in fewer stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gated side was 14.5 ps later than the ungated side, so it set the
mean. Below every gate the builder starts with a root buffer of its own
(`clkbuf_0_u_regs.config_clk` above) before the branch and leaf buffers, and
the gate sits where the placer left it, beside its enable logic. In this
attempt the stage swaps every gate to `ICGx8DC_ASAP7_75t_SL`, moves each
gate to the centre of the registers that it clocks before the tree is
built, and removes the root buffer below each gate once the tree is built,
so that the gate drives the level below it::

    cts: 37 clock gates on ICGx8DC_ASAP7_75t_SL
    cts: 37 clock gates moved to the centre of their registers
    cts: 37 gated root buffers removed

The gated side lost one cell on every path and 11.6 ps of its mean, and
the two sides met at about 239 ps. The mean fell by 4.7 ps only, because
the ungated side, which the builder had balanced against the gated one, did
not move.

Third attempt: branch levels folded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the two sides level, the register tree's own depth sets the mean. The
builder's H-tree splits in two at each level and buffers every split, so
the path above passes three buffers of fanout 2 (the root `clkbuf_0_clk_regs`,
then `clkbuf_1_0_0` and `clkbuf_2_0_0`, the last 54 um from the root), at 21
to 32 ps each. On
top of the second attempt, the stage also removes a buffer that splits in
two into buffers within 60 um of its driver and moves its loads up to the
driver, until the driver drives eight loads::

    cts: 3 branch buffers folded into their drivers, fanout up to 8

A trial with a reach of 90 um folded seven buffers and gained only 1.6 ps
more on the ungated side, since the root's wider net took back most of what
the cells gave. Two trials of the builder's gate clustering on top of the
third attempt (groups of up to 2 gates within 30 um, and up to 8 within
40 um) put the register mean at 280.6 and 269.0 ps and were stopped there.
Register clusters of 60 within 30 um kept the register tree at seven cells
a path and gave a mean of 244.4 ps. Trials of `-sink_clustering_levels 2`,
and of `-distance_between_buffers 100` with
`-branching_point_buffers_distance 40`, were stopped once the builder had
reported a register tree depth of 6 (as before) and 11.

Figures of the attempts
~~~~~~~~~~~~~~~~~~~~~~~

All figures are from tree-only runs (the stage up to the end of the tree,
with its own insertion report), since neither attempt's stage got through
repair (below). Slew is the worst register clock pin at SS, RAM pins apart.

=====================================  ==============  ==============  ==============
Figure                                 Committed flow  Second attempt  Third attempt
=====================================  ==============  ==============  ==============
Mean insertion, clk, SS                243.9 ps        239.2 ps        231.2 ps
Ungated side, mean and cells a path    237.0 ps, 7.00  238.5 ps, 7.00  225.6 ps, 6.00
Gated side, mean and cells a path      251.5 ps, 6.99  239.9 ps, 6.02  237.4 ps, 5.88
Spread of register arrivals, clk       56.4 ps         51.4 ps         56.3 ps
Crossbar registers (96)                241.5-260.6 ps  237.2-258.1 ps  227.5-247.0 ps
Port registers from the mean, SS, FF   30.0, 25.7 ps   25.8, 25.1 ps   29.2, 23.6 ps
Register clock-pin slew, worst         44.1 ps         44.1 ps         44.1 ps
RAM clock-pin slew, worst              72.0 ps         72.0 ps         72.0 ps
Setup WNS after the tree, no repair    -89.5 ps        -95.4 ps        -90.2 ps
Hold WNS at FF after the tree          -166.2 ps       -172.2 ps       -160.1 ps
=====================================  ==============  ==============  ==============

The clock report (`scripts/clock_report.tcl`, through
`make check-clock-report`) gave for the second attempt::

    FAIL clock_report.mean_insertion 239.2 ps at SS on clk, limit 200 ps
    FAIL clock_report.crossbar_insertion 80 outside the window of 150 to 190 ps, 80 registers from 237.2 to 258.1 ps at SS (mean 248.5), ...
    PASS clock_report.port_registers_clk_ss 25.8 ps from the mean of 239.2 ps at most, limit 55 ps, 4101 registers, ...
    PASS clock_report.port_registers_clk_ff 25.1 ps from the mean of 169.8 ps at most, limit 55 ps, 4101 registers, ...

and for the third::

    FAIL clock_report.mean_insertion 231.2 ps at SS on clk, limit 200 ps
    FAIL clock_report.crossbar_insertion 80 outside the window of 150 to 190 ps, 80 registers from 227.5 to 246.9 ps at SS (mean 238.0), ...
    PASS clock_report.port_registers_clk_ss 29.2 ps from the mean of 231.2 ps at most, limit 55 ps, 4101 registers, ...
    PASS clock_report.port_registers_clk_ff 23.6 ps from the mean of 164.9 ps at most, limit 55 ps, 4101 registers, ...

The crossbar registers follow the register mean, where the stage hangs
them, so they stay outside the plan's window as long as the mean does.

Repair after the tree failed in every stage run. The first runs stopped
with a segmentation fault in `repair_design` (`odb::dbITerm::getInst` under
`rsz::RepairDesign::repairDriver`), after the stage had removed buffers
through the database. With the timing graph rebuilt after the removals
(`sta::network_changed`, then the constraints read again, since that also
drops the clocks), the third attempt's run stopped at the same place with
`[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm`. A session that
loaded a built tree, removed the buffers and then ran `repair_design` got
through, so the stale pins are most likely those that the builder's own
clock net repair left in the resizer. Removing the buffers through the
resizer (`remove_buffers` with the instances) was not tried. The second
attempt's last stage run was stopped at its crossbar taps, before repair,
because the machine was needed for another run. Neither
attempt was therefore committed to the flow: the stage as committed is
unchanged, and the mean stays at 243.9 ps on this database.

Not checked: setup and hold after repair, the clock report on the committed
flow's tree of this database (its stage report is used above), slew at TT
(the RAM clock pins reach 72 ps at SS in all three trees, on their BUFx6f
taps), and routing of either tree.

What limits the insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the south edge and the register tree is rooted at the
centre of its sinks, about 90 um to the north, so every register path first
spends the pin buffer (36 ps at its output) and 18 ps of wire on that run
before the first split. The builder then balances the two sides, so
the mean follows whichever side is slower. On the gated side the branches
from the pin to the clusters of gates carry about 65 ps of wire (31 and
34 ps in the traced path), which the builder's gate clusters of up to four
within 67 um leave unbuffered, and the gate and the level below it add two
more cells. On the ungated side, after the fold, the H-tree still spends
a buffer on each of its lower splits and a leaf buffer, about 25 ps each.
The 200 ps of the plan would need about 30 ps more off both sides at once,
for example a hand-built trunk from the pin with the gates on its taps,
which these attempts did not try.

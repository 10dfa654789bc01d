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

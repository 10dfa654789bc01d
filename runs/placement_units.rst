Unit placement by data flow
===========================

The placed design of RTL 8767c55 put the matcher in the south-west quarter,
from the west edge into the west RAM channels, instead of in the centre
between the two ingress columns, so the east ports' requests and grants
crossed the die. The register file and ring node sat in the south-east while
the ring pins are on the north edge, and ingress cells filled the centre
column. A global placement of the current RTL with the flow of 223bd86
(`make global_place`, 8 threads) showed the same kind of result with the
units moved around: the matcher in the north-west quarter, the register file
in the south-east and cells of the west ingress units in the centre column.

Every run below is `make global_place` from a clean build of 223bd86's RTL,
judged at the end of global placement with ideal clocks at SS in the `func`
mode, before any repair. HPWL is the placer's last figure. The overflow is
the congestion estimate of the last routability-driven iteration (total
overflow and share of overflowed tiles).

Held regions
------------

The first change held the matcher, the credit tracker and the register file
in inclusive regions next to the egress region: the matcher above the egress
trackers in the centre, the credit tracker above it and reaching into the
north band, and the register file in a strip along the north edge, each sized
for its cells at 55%. The placer pads every cell by a site on each side and
adds pin-density area, so the regions packed at 75 to 80%::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.7500.
    [INFO GPL-1004] Minimum Feasible Density        0.8000 (cell_area / free_area)

The credit region was two boxes, and the placer used their bounding box, so
credit cells also spread beside the inner RAMs of row 3. Wire length nearly
tripled and the estimate overflowed on a third of the tiles. Every unit
sat in its area, but the worst paths were then the matcher's own, through
its reservation unit (`u_matcher.u_reservation.reserve_out[1]_reg/D`,
-600.5 ps, against -166.8 ps for that group with the egress region alone).

Seeded units
------------

Global placement now runs the initial placement by wire length alone, moves
each unit's cells into its area and spreads them evenly there, in the order
of their initial x and y, and starts the density-driven placement from that
seed. No region is kept, so the placer can still move every cell. The areas
come from the RAM positions. The egress trackers, the matcher and the credit
tracker stack up the centre column at one density, the register file runs
along the north edge, and each ingress unit starts in the channel on its
RAM's pin side.

Two settings had to follow. At the default initial density penalty, wire
length alone pulled the seeded cells back into one heap within 80 iterations
(HPWL from 4.24 to 0.66 million um), and the units came out scattered much
as before. A penalty a thousand times the default (8e-2) keeps the seed and
still converges. The egress region had to go as well. Its cells start from
the region's centre whatever the seed, their overflow lagged the rest, and
the timing-driven reweight then came only after the overflow had been at
16%, which the placer took for divergence::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

Figures
-------

The first column is the flow of 223bd86 (8 threads), the second its held
regions (4 threads), and the last the committed flow: seeded units, no
region and an initial density penalty of 8e-2 (4 threads).

=====================================  ==============  ==============  ==============
Figure                                 Egress region   Held regions    Seeded units
=====================================  ==============  ==============  ==============
HPWL, million um                       1.237           3.311           1.076
Setup WNS at SS                        -371.7 ps       -600.5 ps       -327.0 ps
Setup TNS at SS                        -458.1 ns       -382.0 ns       -107.2 ns
Failing endpoints                      3,248           3,351           1,403
Overflow (estimate)                    684, 5.81%      9,447, 34.35%   245, 3.36%
Buffers of the timing-driven pass      4,320           10,111          3,361
=====================================  ==============  ==============  ==============

The worst paths of the seeded placement::

     -327.0  u_credit         u_matcher        u_matcher.u_reservation.reserve_out[2]_reg/D
     -320.7  u_credit         u_ingress_gen    u_ingress_gen[0].u_ram.u_macro/raddr_in[0]
     -207.0  port xb          u_egress_gen     u_egress_gen[2].u_egress.active_input[14]_reg/D

    u_credit -> u_matcher                           85    -327.0
    u_credit -> u_ingress_gen                      152    -320.7
    port xb -> u_egress_gen                        496    -207.0
    port xb -> u_matcher                            58    -189.2
    u_regs -> u_ingress_gen                         53    -177.2
    u_ingress_gen -> u_credit                      559     -69.2

The credit tracker's eligibility flags into the matcher's reservation unit
and into the RAM read address of the south-west ports now lead. The paths
from the ingress units into the credit tracker, 1,832 failing endpoints down
to -354.7 ps with the egress region alone, are down to 559 at -69.2 ps. The
crossbar inputs into the egress trackers went from -307.4 to -207.0 ps
without the region, as the trackers still start beside the crossbar pins.

`runs/layout_units.png` shows the seeded placement by unit (`make
unit-picture`, which runs `scripts/unit_boxes.tcl` on the database and
`scripts/unit_picture.py` on its list). Cells are classified as in the
floorplan, so buffers join the unit of their neighbours.

Not checked
-----------

Detailed placement, repair and the later stages were not run on the seeded
placement, so the effect of the egress trackers' lost region on the crossbar
paths after repair and the clock tree is not known yet. The divergence with
the egress region held was seen once, with the reweight at 30%. A reweight
at 50% did not run at all in that set-up (the placer finished without it),
so that run served only to see where the seeded units ended up.

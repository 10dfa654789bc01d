Placement of the first netlists
===============================

Two global placements of the full design were run with the flow as it stood
(`make global_place`, 4 threads, timing-driven, density target 0.60, ideal
clocks at SS in the `func` mode). Both reached the checkpoint
`3_gpl.odb` with every constraint, macro and supply check passing, and both
missed setup by far. They decided four RTL changes.

Runs
----

======================  ===============  =============  =======  ===========
Netlist                 ITERATIONS       Cells          WNS ps   TNS ns
======================  ===============  =============  =======  ===========
first timing fixes      3                126,854        -286.7   -194.8
late beats select last  2                122,043        -622.5   -339.4
======================  ===============  =============  =======  ===========

The die of the second run is 162.7 um by 244.1 um (core 158.4 um by
239.8 um), at 50.4% utilization of 14,640 um2 of cells after the scan swap
plus 4,494 um2 of RAMs.

First run
---------

The worst paths all started at `xb_beat_sent`::

     -286.7  port xb          u_egress_gen     u_egress_gen[14].u_egress.remaining[2]_reg/D
     -281.4  port xb          u_matcher        u_matcher.in_blocked[13]_reg/D

The beat reached the egress select registers through 16 levels, because the
activation of one egress port waited for every other port's beat, merged
through an OR of 16. The ingress release reached the matcher through the
same kind of merge. The activation is now decided from registers for each
value of the egress port's own beat and of the beat of the port that holds
its candidate input, and the release of each ingress port is a choice, per
egress port, between two precomputed vectors. The beats only select.

The shared port copy of the core reset fanned out along the south edge into
every `xb_sel_valid` gate (-137.8 ps before the tree's launch latency). Each
crossbar valid output and `core_ready` now has its own copy of the
synchronizer's last stage.

Second run
----------

================================  =========  ========
Start to end                      Endpoints  Worst ps
================================  =========  ========
credit tracker to matcher         255        -622.5
credit tracker to ingress units   298        -448.9
crossbar port to egress trackers  496        -409.8
crossbar port to matcher          26         -386.9
ingress units to register file    105        -362.1
ingress units to credit tracker   1,389      -351.1
================================  =========  ========

The credit tracker's eligibility flags feed the class choice of every ingress
unit, and the cancel that the class choice makes went straight to the
matcher's busy flags, so the path crossed the die twice in one cycle. The
cancel is now registered, and frees its ports one cycle later. The RAM read
data of the outer RAMs reached the credit tracker's debit arithmetic 351 ps
late. The read data is now registered beside its RAM, which spends one of the
two spare cycles of the rematch bound: the latency is N+5 (7 at N = 2,
against the bound of 8), and the bench measures 7.

The second run also held the egress trackers in a band across the whole
south edge, which scrambled the placement of the other units, so its -622 ps
comes from that band as well as from the netlist. Both runs were judged
before placement repair, with ideal clocks, so the
crossbar inputs had no credit for the capture clock's insertion delay and
nets had no repair buffers yet. The buffer chains on the eligibility nets (a
single inverter with a 312 ps slew on a 20 fF net) show how much of the miss
repair recovers, which only the detailed-placement run with repair measures.

Detailed placement
------------------

The second netlist was then placed in detail with repair (`make place`). The
checkpoint is legal, the congestion estimate has no overflow on any layer,
and 26,725 buffers were added (145,208 cells, 16,777 um2, 57% of the core).

================================  =========  ========
Start to end                      Endpoints  Worst ps
================================  =========  ========
crossbar port to egress trackers  496        -227.5
ingress units to register file    81         -220.6
crossbar port to matcher          60         -203.1
ingress units to credit tracker   1,381      -179.1
ingress units to ingress units    173        -174.9
credit tracker to ingress units   31         -141.7
credit tracker to register file   60         -137.2
matcher to matcher                25         -118.3
================================  =========  ========

Setup WNS is -227.5 ps and TNS -156.0 ns, hold at FF -14.6 ps. The crossbar
inputs are timed here with ideal clocks, so their capture registers get none
of the insertion delay that the budget against the clock pin counts on
(planned 150 to 190 ps at the crossbar registers). The ingress units reached
the register file's error clock gate through the full-VOQ stall, which is
now registered at its source (72cbeb2), and the paths into the credit tracker
are the RAM read data, which e428557 registers beside the RAM. The placed
timing of that RTL is the next run.

Detailed placement of the registered read data
----------------------------------------------

The RTL of 72cbeb2 (read data and cancel registered, stall events
registered, one reset copy per crossbar valid output) was placed in a clean
checkout with 6 threads. Repair took setup from -506 ps to -76 ps before
legalization; legalization then failed on one buffer (DPL-0036), and the
retry with a wider search placed it but left 26 cells of the egress trackers
outside their inclusive region (DPL-0008), so the stage's legality check
failed. Timing after legalization:

================================  =========  ========
Start to end                      Endpoints  Worst ps
================================  =========  ========
crossbar port to matcher          55         -118.0
crossbar port to egress trackers  496        -112.7
core reset to ingress ports       9          -92.6
matcher to matcher                47         -90.5
ingress units to register file    10         -87.7
ingress units to ingress units    349        -81.4
core reset to crossbar ports      3          -64.5
ingress units to credit tracker   176        -64.1
================================  =========  ========

Setup WNS is -118.0 ps, TNS -53.0 ns and 1,177 endpoints fail, against the
target of -55 ps; hold at FF is -14.3 ps. The paths into the credit tracker
went from -179 ps to -64 ps with the read-data register. The crossbar inputs
lead, timed with ideal clocks; the clock tree's planned 150 to 190 ps at
their capture registers is what their pin-referenced budget counts on, and
only a run after the tree shows it. The next causes to remove are the
ingress ready outputs gated by the core reset's main tree (a port copy per
output, as the crossbar valid outputs have), one matcher iteration with its
wires, and the legality failure of the egress region.

Final placement of this session
-------------------------------

The RTL of 8767c55 (a reset port copy per ingress port too) was placed with
the flow of b0d533e: the egress trackers are held in a region at the south
end of the centre, beside the crossbar pins, which steers global placement
and is removed before legalization, and a second setup repair follows
detailed placement, which recovers the 60 ps that legalization cost. Holding
the matcher in the centre and the credit tracker in the north band as well
cost 1.2 ns at global placement, because the credit tracker takes read data
and issue fields from all 16 ingress units, so neither is held.

=========================================  =========  ========
Start to end                               Endpoints  Worst ps
=========================================  =========  ========
crossbar port to matcher busy registers    28         -46.3
crossbar port to egress trackers           306        -39.0
core reset to an ingress port              1          -14.4
every other group                                     above -7
=========================================  =========  ========

Setup WNS at SS is -46.3 ps and TNS -4.86 ns (344 endpoints), within the
target of -55 ps; hold at FF is -14.6 ps with ideal clocks and no hold repair
yet. The placement is legal, the global-route estimate has no overflow on any
layer (36% of the resources used, M3 the highest at 60%), and the static drop
estimate at SS with 2.5 mW per RAM is 7.3 mV on VDD and 7.0 mV on VSS (about
1.1%, placement parasitics and default activity; sign-off judges the real
figure). The die is 164.16 um by 246.24 um at 50.0% utilization, with
146,107 cells (25,937 buffers). The remaining misses are the crossbar inputs,
whose capture registers get the clock tree's insertion only after the tree.
The matcher was placed in the west channels rather than the centre, which
lengthens the beat's path to its busy registers.

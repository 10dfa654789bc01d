Sign-off of run r7b
===================

This record covers run r7b (RTL 5541789) from its routed database on: fill
and streaming, the whole sign-off run on the filled database, the timing ECO
and the sign-off of the ECO's database. The routed database itself is in
*Detailed route of run r7b*.

Fill and streaming
------------------

The finish stage of flow bef2c9f placed 533,487 fill cells and 7,434 tap
cells were counted, renamed no net, and streamed the GDS with 0 errors. The
stage first ran in the session that routed the database and was stopped
after streaming, in its extraction; it was run again on a copy of the routed
database (`FLOW_DIR` set to a folder of its own, 8 threads, about 10
minutes) and its DEF was byte for byte the same as that of the stopped run.
Its report, with the flow's own extraction::

    corner    setup WNS      setup TNS     hold WNS       hold TNS
    ss            -28.1        -2265.4         23.3            0.0
    ff            124.1            0.0          0.4            0.0

    clk       ss       13072    278.3    187.9    324.6    136.7
    crossbar registers  96: min 199.5, mean 206.7, max 213.7
    port registers  3303: farthest 42.0 from the mean
    offset registers 800: farthest 90.4 from the mean

After routing the mean insertion of `clk` at SS rose from 265.9 ps (after
the tree) to 278.3 ps, and the crossbar registers from 192.2 to 204.8 ps to
199.5 to 213.7 ps.

Whole sign-off run on the filled database
-----------------------------------------

`signoff run signoff/sched.toml -j 7` on `6_final.odb` and `6_final.gds`
(sign-off 1.6d). It was stopped by hand after 5,623 s, in its routing
check, to free the memory for the ECO's detailed route, so the routing and
faults checks and a verdict were not reached. Its results up to then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - lock, size, design, structure, bench, coverage, crossings, grid,
       equiv, lvs, macros, placement, mutants, parasitics, corners,
       constrained, sdc
     - PASS
     -
   * - rtl, gatesim, power, ir, drc
     - FAIL only on pending rows that nothing fails under any more
     - rtl, gate-level simulation, power and IR drop now pass on the frozen
       RTL's own database (IR drop 1.23% on VDD, 1.22% on VSS); DRC has no
       marker of M6.W.2 or V7.M7.EN.1 left: the RAM grid's 8-row via stacks
       (9f1676c) are clean after routing
   * - electrical
     - FAIL
     - slew: 82 pins over 320 ps at SS (57 at TT and FF) in both modes,
       worst 405.2 ps at `_245362_/B`; capacitance passes
   * - slack
     - FAIL
     - setup in func at SS -28.1 ps (361 of 27,614 endpoints, -2.265 ns in
       all), from `u_ingress_gen[6].u_ingress.ing_gnt_queue[5]_reg` into
       `u_credit.g_port[10].g_class[0].hdr_counter[8]_reg`; output hold in
       shift -20.6 ps at FF and -11.4 ps at TT on `xb_sel[44]` (79 of 875
       endpoints at FF). Hold in func and shift, and output setup in func,
       pass
   * - clocks
     - FAIL only on pending rows
     - port skew and clock slew now pass
   * - exceptions
     - FAIL
     - one `set_max_delay` of the shift constraints without a reason, at a
       line number of the file before its change during the run (see below)
   * - rebuilt
     - OPEN
     - no hand-off view is committed

The flow's extracted setup (-28.1 ps at SS, -2265.4 ns of TNS) equalled
sign-off's (-28.117 ps, -2.265 ns): after routing, the flow's own slack and
sign-off's agree to 0.1 ps on this database.

The worst setup path runs from an ingress grant register of port 6 through
a `NOR3x1` in RVT driving 19.6 fF with a 309 ps slew (136 ps of delay),
into port 10's header credit counters; it met timing at global route.

Output hold in shift
~~~~~~~~~~~~~~~~~~~~

The shift constraints timed the crossbar ports from the mean clock arrival,
while func times them from the clock pin, as the plan's port budgets say.
The crossbar registers are clocked on their own branch, 85 ps ahead of the
mean, so against the mean they showed a hold miss that the crossbar outside,
clocked from the edge at the pin in every mode, never sees. The shift
constraints now time the crossbar ports from the clock pin with 40% of the
period (68f17f1). The exceptions check read the constraints file after this
change while its line numbers came from the file before it, so its one
failure is judged again by the next run.

Timing ECO
----------

The ECO stage (`make eco`, on `6_final.odb`) extracts the database and reads
it at SS and FF. Its first run stopped after repair and legalization on a
variable name that the settings already hold as an array (fixed in
cf454c2). Its second run repaired with every move: 9 buffers on 6 nets for slew, 103
cells resized (28 larger, 75 in another flavour) and 39 pin swaps for setup
(-28.1 to 5.4 ps against a 5 ps margin), 37 hold buffers, and 143 cells
legalized (5.3 um at most). It then destroyed the wires of the 452 nets
touched and started the detailed router. The router's first pass runs over
the whole die even with every other net routed: at 20% of that pass, after
9 minutes 40 seconds, it held 47.3 GB with 13.5 GB of swap in use and still
growing, and it was stopped by hand. No database came out of it.

The ECO therefore changes only cells' flavours by default (mode
`in_place`, 6313b19): LVT, RVT and SLVT variants share size, pins and
layout, so every wire stays as routed. The resizer's own flavour move
(`repair_timing -sequence vt_swap`) crashed this OpenROAD version with a
segmentation fault in the global router's callback
(`grt::GlobalRouter::addDirtyNet` from `dbInst::swapMaster`), read in a
session of its own on the filled database, so the stage makes the swaps
itself.

On a reading of the filled database, the drivers of the 7 nets over the
slew limit in their fastest flavour took the worst pin from 405.2 to
395.5 ps only: these nets are long (net27244 has 71 loads behind one
`BUFx6f`) and their slew is the wire's, so only buffering mends them.

The first in-place ECO (6313b19) swapped 205 cells' flavours: 7 drivers of
the nets over the slew limit and 199 cells on paths below the 5 ps margin,
in 8 rounds (615, 164, 77, 27, 11, 6, 5 and 2 paths), with 1 swapped back
for hold. Every cell kept its size, place and orientation, and every net
its pins. It extracted its input in the session before writing its
database, as the rerouting ECO did, and that extraction drops wire segments
from the database in memory: its DEF held 397,326 wire segments against
the routed database's 3,681,584, and its own timing after the swaps read
-4.4 ps at SS. The finish stage already writes its database before it
extracts, and the ECO now reads the finish stage's SPEF of its input
instead (4729cb4). That ECO's database was not used.

The in-place ECO of 4729cb4 made the same 205 swaps, wrote a database
with all 3,681,584 wire segments, and took 724 s at a peak of 8.9 GB
(`make eco FLOW_CHECKS=warn`, so that the database stays although its slew
check fails)::

    Before the ECO, extracted
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss            -28.1        -2265.4         23.3            0.0
      ff            124.1            0.0          0.4            0.0

    After the ECO, extracted
      ss             -4.4          -12.0         23.3            0.0
      ff            124.1            0.0          0.4            0.0

    PASS layout kept                  0 cells changed size or place, 0 nets changed pins
    FAIL no slew violation            60 pins over the slew limit
    PASS legal placement              check_placement clean
    PASS layout streamed              7_eco.gds, 0 errors

The paths left at -4.4 ps ran from `xb_beat_sent[9]` through the beat's
hold buffers (`BUFx2` in RVT, the last one driving 17 loads with a 186 ps
slew) into four `in_release` registers of egress port 9. The one cell that
the final hold check swapped back lay on them, and no round ran after that
check. Each round now checks hold at FF and SS after its swaps, swaps back
the cells on paths that miss it and keeps them out of later rounds
(88fc20e). Registers and clock gates keep their flavour, since a faster
register would also shorten the scan paths that hold in shift depends on,
and the flow times only func.

The ECO of 88fc20e (`make eco -o build/flow/6_final.odb FLOW_CHECKS=warn`,
777 s, 8.9 GB) swapped 212 cells' flavours: 7 drivers for slew and 206
cells for setup in 8 rounds (615, 171, 77, 27, 11, 6, 5 and 2 paths below
the margin; 1 cell swapped back for hold in round 1, none at the end)::

    After the ECO, extracted
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss              5.4            0.0         23.3            0.0
      ff            124.1            0.0          0.4            0.0

    PASS layout kept                  0 cells changed size or place, 0 nets changed pins
    FAIL no slew violation            60 pins over the slew limit
    PASS legal placement              check_placement clean
    PASS layout streamed              7_eco.gds, 0 errors

The own SLVT share check on this database (`make check-vt-share`)::

    PASS vt_share.slvt_share 14.52% of 166305 standard cells, limit 32.0%

Own checks on the ECO's database
--------------------------------

Run on `7_eco.odb` of 88fc20e while the sign-off run below went on:

* `make check-scan-shift`: 13,128 scan flops in 16 chains; every chain
  shifted its pattern through (chains 0 to 14 in 868 or 869 cycles on
  `clk`, chain 15 in 96 cycles on `ring_clk`).
* `make check-vt-share`: 14.52% SLVT of 166,305 standard cells (limit 32%).
* `make check-rc-correlation` (global-route database of run r7b against the
  ECO's database), failed on two rows::

      PASS rc_correlation.M2-M3_median -3.8% over 9133 nets, limit 10%
      PASS rc_correlation.M2-M3_p95 23.8% over 9133 nets, limit 25%
      PASS rc_correlation.M4-M5_median -6.8% over 7415 nets, limit 10%
      FAIL rc_correlation.M4-M5_p95 27.0% over 7415 nets, limit 25%
      PASS rc_correlation.M6-M7_median -6.8% over 2434 nets, limit 10%
      FAIL rc_correlation.M6-M7_p95 29.0% over 2434 nets, limit 25%
      Nets beyond 25.0%, median factor of global route over extraction
        pair   side    nets  clock   length   layers     C/um   nets led by length, layers, C/um
        M2-M3  high     350     98     1.21     1.00     1.11   226, 0, 124
        M2-M3  low       41      0     0.93     1.00     0.78   0, 0, 41
        M4-M5  high     349     29     1.02     1.00     1.32   7, 0, 342
        M4-M5  low      147      0     1.01     1.00     0.73   0, 0, 147
        M6-M7  high      88      4     1.01     1.00     1.28   0, 0, 88
        M6-M7  low      183      0     0.99     1.00     0.73   0, 0, 183

  As on the first routed database, the tail on M4 to M7 is led by
  capacitance per um in both directions, which one capacitance per layer
  can't follow; the fitted table leaves it at 27.5% and 29.2%.

Slew at its cause
-----------------

The pins over the slew limit sit on a few long nets that placement's repair
buffered and global route routed again in its last repair round; the stage
checks slew only in its repair_design before the rounds. Read on run r7b's
global-route database with its estimate (`estimate_parasitics
-global_routing`), pins stood up to 461 ps (`_238216_/B`) against 320, and
`repair_design -slew_margin 25` there buffered 62 nets (104 buffers,
12 cells resized) and left setup at -11.0 ps and hold at -7.3 ps before any
timing repair.

A global route stage that repairs slew with that margin before the rounds
and inside each round (0c77c82) was run on a copy of run r7b's tree
database (`make grt LATE_FLOW=... -o .../4_cts.odb`, 8 threads). It put
126 buffers on 67 nets before the rounds and 42 on 26 nets in round 1,
whose incremental route then stopped with GRT-0232 (routing congestion too
high) after 1,631 s. A second run that allows congestion in the incremental
routes (0c7281d) stopped in the same place with the same message, and the
router wrote no congestion report either time, so where it ran out of
tracks was not read. The stage is back to run r7b's rounds (1fce372), so
that make rebuilds the routed database; the slew of these nets stays open.

Layout picture
--------------

`runs/layout_r7b_units.png` shows the ECO's database by unit (`make
unit-picture UNIT_DB=build/flow/7_eco.odb
UNIT_PNG=runs/layout_r7b_units.png`). The picture's script now leaves the
fill out as it left the taps out: with the 533,487 fill cells counted as
unassigned, the first picture was a grey field. The matcher holds the
centre column between the inner RAM columns from the south band to the
middle of the die, the egress trackers the south band, the credit tracker
the north half beside the register file and ring node under the north
pins, and each ingress half its own edge and outer RAM column.

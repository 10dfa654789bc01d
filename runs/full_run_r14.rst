Full run r14
============

Run r14 lays out RTL a543993 with the flow of 43a58ef, from a clean clone of
main with an empty build folder, through every stage to the ECO's GDS, the
hand-off views, the whole sign-off run and the project's own checks. Its
flow is that of 7334e8b, whose ECO ended run r13 (*Full run r13*); the
commits after it change only run records.

How it ran
----------

The machine was new, with no build folder and no swap: the 24 GiB swap file
was made by hand before the run. It has 15 cores (AMD EPYC, family 25,
BogoMIPS 4,890) and 47 GiB, the kind of run r13's machine. `git clone` of
main into a new folder, its `build` a link to an empty folder under
/var/cache, and at 12:41 UTC, one after the other:

- `make build/flow/7_eco.gds`, every stage to the ECO and its GDS;
- then, by a script that waits for it: `make -j3 handoff`, `make
  handoff-install` (so that the views in the checkout are the ones that
  sign-off's `rebuilt` check compares with the views just built), the whole
  `signoff run signoff/sched.toml --record` beside the project's own checks
  of the ECO database and the hand-off views, and then `make
  check-stage-margins` and `signoff run --only faults` with another
  `--out`.

The own checks that read only the RTL, the synthesized netlist or the tree
database ran while the later stages did: `make check-cell-lists`,
`check-four-state`, `check-reset-reach`, `check-reset-reach-netlist`,
`check-beat-depth` and `check-clock-report`, each with its self-test. All
passed but `check-clock-report`, which failed as the pending list gives::

    FAIL clock_report.mean_insertion 266.6 ps at SS on clk, limit 200 ps
    FAIL clock_report.crossbar_insertion 52 outside the window of 150 to 190 ps, 80 registers from 182.1 to 201.4 ps at SS (mean 193.3), 0 without a clock on clk, 0 ports without a register
    PASS clock_report.port_registers_clk_ss 21.0 ps from the mean of 266.6 ps at most, limit 55 ps, 3292 registers, farthest u_ingress_gen[11].u_ingress.skid_desc0[6]_reg/CLK
    PASS clock_report.port_registers_clk_ff 23.1 ps from the mean of 181.0 ps at most, limit 55 ps, 3292 registers, farthest u_ingress_gen[11].u_ingress.skid_desc0[6]_reg/CLK

`make ci` ran from `.ci/run` on another clean clone of 43a58ef with an empty
HOME beside the first 37 minutes of the run (12:41 to 13:18 UTC), and
passed. Each stage took 1.07 to 1.55 times run r13's time, the most in
the first stages, which ran beside it; the own checks listed above ran
beside the detailed route and the ECO.

Stage times
-----------

Each stage's time as `make` printed it, with its peak resident memory where
the stage measures it, against run r13 (14 threads in both):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r14
     - Run r13
   * - synthesis
     - 200 s
     - 142 s
   * - floorplan
     - 51 s
     - 33 s
   * - scan swap
     - 30 s
     - 21 s
   * - power grid
     - 111 s
     - 73 s
   * - global placement
     - 1,345 s
     - 1,151 s
   * - detailed placement and repair
     - 798 s
     - 616 s
   * - scan stitch
     - 165 s (peak 2.2 GB)
     - 119 s
   * - clock tree and repair
     - 1,301 s (peak 3.4 GB)
     - 1,095 s (peak 3.4 GB)
   * - global route
     - 2,617 s (peak 5.1 GB)
     - 2,404 s (peak 5.1 GB)
   * - detailed route
     - 4,361 s (peak 48.9 GB)
     - 4,088 s (peak 48.9 GB)
   * - fill and streaming
     - 358 s (peak 5.7 GB)
     - 274 s

Up to global route every figure that the stages report equals run r13's:
detailed placement -0.3 ps of setup at SS and -14.6 ps of hold at FF with
152,720 cells at 56%; 16 scan chains of 868 or 869 flops on `clk` and one
of 97 on `ring_clk`, 13,131 in all, 784 branch registers last in their
chains; the tree stage -6.3 ps of setup at SS and 1.1 ps of hold at FF
after repair, a mean insertion of 266.6 ps with the crossbar registers at
182.1 to 201.4 ps; global route -75.7 ps before repair and 0.0 ps of setup
and -8.7 ps of hold at FF at the end, with no overflow (M3 at 61.0%).

Detailed route
--------------

The router's own lines, against run r13 (both on 14 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Run r14
     - Run r13
   * - pin access
     - 3 min 22 s, 2.5 GB
     - 3 min 0 s, 2.4 GB
   * - track assignment
     - 31 s, 4.9 GB
     - 30 s, 5.2 GB
   * - first pass (iteration 0)
     - 18 min 16 s, 52,183 violations, peak 44.5 GB
     - 16 min 40 s, 52,010 violations, peak 44.1 GB
   * - second pass
     - 22 min 37 s, 10,001 violations, peak 47.7 GB
     - 20 min 18 s, 10,027 violations, peak 47.8 GB
   * - third pass
     - 16 min 46 s, 8,145 violations
     - 15 min 17 s, 8,680 violations
   * - fourth pass
     - 8 min 16 s, 268 violations
     - 7 min 6 s, 297 violations
   * - later passes
     - 1 min 15 s, 15 then 0 violations
     - 3 min 47 s, 12, 2, 2, then 0 violations
   * - router in all
     - 1 h 7 min 16 s
     - 1 h 3 min 17 s

From its first pass on the route differs from run r13's, although every
figure of the stages before it is the same. Their databases were not
compared, since run r13's was lost with its machine, so whether the
router's input or its course differed is not known. The stage took
4,361 s at a peak of 48.9 GB, and its checks passed::

    CHECK PASS no violations                0 markers in build/flow/reports/5_2_route_drc.rpt
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio

Fill and the extracted routed database
--------------------------------------

Fill and streaming took 358 s (541,865 fill cells, no stream error). The
stage's own extraction read setup -42.3 ps at SS (TNS -10,624.8 ps) and
hold -8.6 ps at FF (TNS -149.1 ps), against -42.0 and -7.8 ps in run r13.
Its clock report at SS: mean insertion 278.5 ps on `clk`, crossbar
registers 187.9 to 210.3 ps, port registers within 30.9 ps of the mean at
SS or FF, the 800 branch registers within 101.3 ps, and the RAM clock pins
within 28.1 ps of their unit's registers.

The ECO
-------

The ECO started from the filled database at 16:01 UTC. 18 pins were over
the slew limit; two drivers swapped to their fastest flavour left none, so
the slew buffer step of 7334e8b had nothing to do. 17 rounds of flavour
swaps took the setup paths below the ECO's 5 ps margin from 1,267 to 2
(389 cells), 92 cells were slowed for hold, and 180 hold buffers went in
(157, 14 and 9 in three rounds, the estimate's worst hold 2.0 ps), with
334 nets touched.

The route of the whole die then stopped three times with DRT-1231, each
time on another pin that no change of the ECO touches, and the ECO's
retry released that pin's net and routed again (`eco(route_retries)` 3,
so a fourth route follows the third stop):

.. list-table::
   :header-rows: 1

   * - Route
     - Where it stopped
     - Pin without an access point
   * - first
     - at the start of the first pass, 6 min in
     - `u_credit.g_port[1].g_class[3].hdr_counter[4]_reg/SE`
   * - second
     - at the start of the third pass (1,123 and 858 violations after the
       first two), 36 min in
     - `u_credit.g_port[13].g_class[2].data_counter[3]_reg/SI`
   * - third
     - at the start of the third pass (1,478 and 1,205 violations), 36 min
       in
     - `u_ingress_gen[9].u_ingress.head_valid[12]_reg/SI`

All three are pins of `SDFHx1` scan flip-flops, as were the two pins that
`eco(release_pins)` names from runs r8 and r9. In the filled database the
three flip-flops lie 63.6, 99.0 and 7.0 um from the nearest cell in front
of which a hold buffer went in (a scratch session measured the distance
between the cells' lower left corners), so these stops do not come from a
new buffer beside the pin. Which state of the router leaves a pin of an
untouched net without an access point was not found.

The fourth route
----------------

The fourth route passed its second pass (1,829, then 1,556 violations)
without a stop, but came to rest at 1,209 violations in its fifth pass
(1,553 and 1,213 after the third and fourth): passes 6 to 65 (iterations 5 to 64) each took
under a second and changed nothing, and the route ended at 18:19 UTC
after 30 min 13 s with 1,209 violations, 0 nets open and no antenna over
its ratio. The router's report holds 925 metal spacing, 189 short, 75
end-of-line keep-out, 10 end-of-line spacing, 7 cut spacing and 3 cut
short markers, spread over the whole die. 900 of them name a clock net
(655 a clock net against `VDD` or `VSS`, such as
`u_ingress_gen[2].u_ingress.bank_clk` on M1 and M2), 281 two other nets
and 28 another net against a supply. The ECO therefore fails its check "no
violations". Whether the markers of the earlier routes' first passes lay
on clock nets too was not read, and why the fourth route, run in the same
session after three caught DRT-1231 stops, came to rest was not found.

The stage ended at 18:25 UTC after 9,264 s at a peak of 49.0 GB. On the
violating route its extraction read::

    After the ECO, extracted
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss              4.3            0.0         26.1            0.0
      ff            133.2            0.0         -3.7           -4.3

    CHECK PASS layout kept                  0 cells besides 0 slew and 180 hold buffers changed size or place, 334 nets changed pins (180 buffers tried)
    CHECK FAIL no violations                1209 violations
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio
    CHECK PASS no slew violation            0 pins over the slew limit

and make deleted `7_eco.odb`.

Where the run stands
--------------------

Run r14 has no ECO database, so no hand-off views, no sign-off run and no
checks of the routed database. Its build folder holds the filled database
(`6_final.odb`), from which an ECO starts. The session had to land when
the ECO ended.

The ECO of 4fbc10e: every net routed again (run r14e)
-----------------------------------------------------

Run r14's stops all came in a route that kept the routed wires of the
untouched nets and took the new access points of the swapped and new cells
beside them, and the route run again in the same session after a caught
DRT-1231 is the one that came to rest. 4fbc10e therefore has the ECO take
the wires off every signal net after its global route's incremental
session and route the whole die from the guides (`eco(route_scope)`
whole, the default), so that the router finds every pin's access afresh,
as in the routing stage; the retries are gone, and with route scope
`touched` a stop ends the stage. 'signoff help closing' gives this as the
second cure for DRT-1231 after an ECO.

The next session found the machine and run r14's build folder as they
were, cloned main again into a new folder with `build` linked to that
folder, and ran `make build/flow/7_eco.gds` on 4fbc10e at 19:14 UTC. The
stamps of every stage before the ECO matched, so only the ECO ran (run
r14e). Up to its route it did exactly what run r14's ECO did (389 setup
swaps in 17 rounds, 92 cells slowed for hold, 180 hold buffers, 334 nets
touched); then 166,068 signal nets were routed again, 165,733 of them
having lost their wires. The router's own lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Run r14e's ECO
     - Run r14's routing stage
   * - pin access
     - 3 min 46 s
     - 3 min 22 s
   * - first pass
     - 18 min 24 s, 52,423 violations, peak 44.7 GB
     - 18 min 16 s, 52,183 violations
   * - second pass
     - 21 min 48 s, 10,364 violations, peak 46.6 GB
     - 22 min 37 s, 10,001 violations
   * - third pass
     - 14 min 14 s, 8,395 violations
     - 16 min 46 s, 8,145 violations
   * - fourth pass
     - 6 min 39 s, 359 violations
     - 8 min 16 s, 268 violations
   * - later passes
     - 1 min 36 s, 10, 4, 4, then 0 violations
     - 1 min 15 s, 15 then 0 violations
   * - router in all
     - 1 h 2 min 51 s
     - 1 h 7 min 16 s

No DRT-1231 stop came. The stage took 5,061 s at a peak of 47.8 GB (up to
9.8 GB of swap in use while `make ci` ran beside it), and every check
passed::

    TIMING After the ECO, extracted: setup WNS -11.4 ps at SS, hold WNS -1.6 ps at FF, 25.2 ps at SS
    CHECK PASS layout kept                  0 cells besides 0 slew and 180 hold buffers changed size or place, 334 nets changed pins (180 buffers tried)
    CHECK PASS no violations                0 violations
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio
    CHECK PASS no slew violation            0 pins over the slew limit
    CHECK PASS legal placement              check_placement clean

Setup at SS read -11.4 ps (TNS -89.4 ps) and hold at FF -1.6 ps: the new
route of every net undid part of what the swaps had judged on run r14's
wires. The worst path runs from
`u_ingress_gen[10].u_ingress.grant_valid_reg` to
`u_egress_gen[5].u_egress.active_input[9]_reg`; its largest stage is
158.7 ps from the 25-load net of `place18417` to `_137119_`, and eight of
the twelve worst endpoints are `active_input` registers of egress port 5.
How that net's route differs from run r14's was not read.

A scratch session on this database, with the ECO's own procedures and its
own extraction, tried flavour swaps once more: 40 cells swapped for setup in
7 rounds took setup to 5.1 ps, and 6 cells slowed for hold took hold to
0.2 ps, with no wire changed. a483361 makes that the ECO's last step, so
run r14e was not taken further: its hand-off views were built (464 s) and
its sign-off run was started, then both were stopped for the ECO of
a483361 after these groups had passed: lock, rebuilt, size, design,
structure, bench, grid, coverage, equiv, crossings, gatesim and rtl. Of the
project's own checks on it, `check-scan-shift` (16 chains), `check-vt-share`
(12.86% SLVT of 163,622 standard cells) and `check-handoff-lef` passed with
their self-tests before the stop.

`make ci` ran from `.ci/run` on a clean clone of 4fbc10e with an empty HOME
beside the ECO, from 19:15 to 20:01 UTC (46 minutes), and passed.

The ECO of a483361: flavour swaps on the route's own extraction (run r14f)
--------------------------------------------------------------------------

a483361 adds a last step to the ECO (`flow/scripts/eco_route_swaps.tcl`):
once the route is written and extracted, the setup and hold flavour swaps
run once more on that extraction, with the same margins, and a session of
its own (`flow/scripts/eco_swap_apply.tcl`) writes the swaps into the
database written before the extraction and writes that and its DEF again,
since the extraction changes the wires in memory; the GDS is streamed
after that. Before the run the new step was tried in a scratch folder on a
copy of run r14e's ECO database: it swapped the 46 cells of the scratch
session above, wrote them, streamed the GDS with no error and read setup
5.1 ps and hold 0.2 ps.

`make build/flow/7_eco.gds` on a483361 ran the ECO again from run r14's
filled database, 21:03 to 22:28 UTC (5,107 s, peak 48.9 GB). Up to its
route it did what run r14e's ECO did, and its route gave the same passes
(52,423, 10,364, 8,395, 359, 10, 4, 4, then 0 violations; 1 h 3 min 23 s,
peak 47.8 GB). The DEF it wrote is byte for byte the one that the scratch
step wrote from run r14e's database, so on this machine the ECO's route
repeats exactly. The new step then::

    eco: round 1, 114 paths below 5.0 ps at SS, 27 cells swapped, 0 swapped back for hold
    eco: round 2, 38 paths below 5.0 ps at SS, 8 cells swapped, 0 swapped back for hold
    (rounds 3 to 7 one cell each)
    eco: hold round 1, 263 paths below 5.0 ps, 10 swaps tried, 6 kept, worst hold 0.2 ps
    eco: after the route, 40 cells swapped for setup (0 back for hold), 6 slowed for hold
    eco_swap_apply: 46 cells swapped, database and DEF written

and the stage ended with every check passing::

    TIMING Before the ECO, extracted: setup WNS -42.3 ps at SS, hold WNS -8.6 ps at FF, 21.2 ps at SS
    TIMING After the route, extracted: setup WNS -11.4 ps at SS, hold WNS -1.6 ps at FF, 25.2 ps at SS
    TIMING After the ECO, extracted: setup WNS 5.1 ps at SS, hold WNS 0.2 ps at FF, 25.2 ps at SS
    CHECK PASS layout kept                  0 cells besides 0 slew and 180 hold buffers changed size or place, 334 nets changed pins (180 buffers tried)
    CHECK PASS no violations                0 violations
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio
    CHECK PASS no slew violation            0 pins over the slew limit
    CHECK PASS legal placement              check_placement clean
    CHECK PASS layout streamed              7_eco.gds, 0 errors

The stage's check "layout kept" compares the cells before the new step, so
its count of 477 cells of another flavour leaves out the 46 swaps after the
route, which the report gives apart; `eco_swap_apply.tcl` stops on a swap
that changes a cell's size or pins.

Hand-off views, sign-off and the own checks of run r14f
-------------------------------------------------------

A script waiting for the ECO ran `make -j3 handoff` (22:29 to 22:37 UTC,
465 s), `make handoff-install`, then the whole `signoff run
signoff/sched.toml --out build/signoff/sched --record -j 10` (22:37 to
23:48 UTC) beside the own checks of group B (`check-scan-shift`,
`check-vt-share`, `check-handoff-lef`, `check-rc-correlation`,
`check-handoff-timing`, each with its self-test) and `make unit-picture`
of the ECO database. The views' LEF equals run r14e's, so the flavour
swaps after the route moved no pin. The sign-off run ended::

    SIGNOFF OPEN sched (not signed off): 28 passed; open: sdc, faults; not applicable: frozen, antenna, levels, record

Every group but two passed: lock, rebuilt, size, design, structure, bench
(16 items), placement, crossings, coverage (100% of lines, 99.5% of
branches), equiv, gatesim, grid, rtl, mutants (30 of 30, 19 of 20 in
control; the survivor is the one the README gives as equivalent), drc (0
markers judged; 52,097 markers of 15 rules that stock blocks break too are
not judged), power (144.0 mW at TT, 119.6 mW of it in the RAMs), macros,
lvs, parasitics, electrical (13 items, no pin over the slew limit),
slack (42 items), corners, clocks (mean arrival of `clk` 278.8 ps at SS,
port skew 31.0 ps, clock slew 28.2 ps), exceptions, constrained, ir
(1.63% on VDD, 11.4 mV, and 1.24% on VSS), routing and goals. Worst slack
by sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - `func`
     - 5.1
     - 93.4
     - 135.6
     - 25.2
     - 10.3
     - 0.4
   * - `shift`
     - 5,383.0
     - 5,559.9
     - 5,657.1
     - 25.2
     - 10.3
     - 0.4

The ECO's own figures, 5.1 ps of setup at SS and 0.2 ps of hold at FF, are
5.0 ps and 5.2 ps more pessimistic than sign-off's once the ECO's margins
of 5 ps are taken off. `sdc` failed on the two rows of the pending list
(the crossbar ports in `shift`, [-0.2788, 3.721] ns and [0.2788, 4.279] ns
against the mean clock arrival), and `faults` on the three faults whose
checks failed without them (clock report, extraction correlation and stage
margins, the last because the whole run empties the report it reads).

Of the own checks, `check-scan-shift` (16 chains, each pattern back
after 868, 869 or 97 cycles), `check-vt-share` (12.88% SLVT of 163,622
standard cells), `check-handoff-lef` and `check-handoff-timing` (0.00 ps
at SS, TT and FF) passed with their self-tests. `check-rc-correlation`
stopped: two nets over 20 um had no extracted capacitance. They are nets
that the ECO's hold buffers cut in two, whose SPEF entries name the new
buffers' pins, which the check's global-route session does not hold. Its
self-test failed for that reason too, not on its planted fault. 0b89ae6
makes the check leave out the nets whose pins differ in the routed
database and count them; a scratch run of it, and then `make
check-rc-correlation` in the run's checkout after a pull of 0b89ae6, left
out 154 nets and read::

    PASS rc_correlation.M2-M3_median -3.3% over 8989 nets, limit 10%
    PASS rc_correlation.M2-M3_p95 24.7% over 8989 nets, limit 25%
    PASS rc_correlation.M4-M5_median -6.0% over 7277 nets, limit 10%
    FAIL rc_correlation.M4-M5_p95 29.6% over 7277 nets, limit 25%
    PASS rc_correlation.M6-M7_median -6.2% over 2291 nets, limit 10%
    FAIL rc_correlation.M6-M7_p95 30.5% over 2291 nets, limit 25%

and its self-test then failed as planned on rc_correlation.M2-M3_median.
The check's new leaving-out has no planted fault of its own; it prints
how many nets it left out.

`make check-stage-margins` after the whole run passed all four rows::

    PASS stage_margins.post_cts_setup +11.4 ps (pessimistic), -6.3 ps with the 0 ps margin against sign-off's 5.1 ps, limit 0 to 30 ps
    PASS stage_margins.post_cts_hold +9.7 ps (pessimistic), -9.3 ps with the 10 ps margin against sign-off's 0.4 ps, limit 0 to 30 ps
    PASS stage_margins.post_route_setup +5.0 ps (pessimistic), 0.1 ps with the 5 ps margin against sign-off's 5.1 ps, limit 0 to 30 ps
    PASS stage_margins.post_route_hold +5.2 ps (pessimistic), -4.8 ps with the 5 ps margin against sign-off's 0.4 ps, limit 0 to 30 ps

with its self-test failing as planned on stage_margins.post_route_setup.
The checks that read only the RTL, the netlist or the tree database are
run r14's, given above; the ECO does not change what they read.

`signoff run signoff/sched.toml --only faults --out build/signoff_faults`
then ran in the same checkout (00:01 to 00:05 UTC) and read `SIGNOFF
PARTIAL sched (not signed off): 0 passed; open: faults`, with 5 of 7 faults
passed: the stage margins' fault, which the whole run cannot judge because
it empties the report that the check reads, passed here, and the faults of
the clock report and of the extraction correlation stay open, since those
checks fail without them.

Where the run stands
~~~~~~~~~~~~~~~~~~~~

Run r14f is the layout of RTL a543993 with the flow of a483361: its ECO
database passed every sign-off group but `sdc` and `faults`, whose misses
are on the pending list, and it is not signed off. Its hand-off views are
installed in `views/`, and `runs/signoff.csv` holds the whole run's
figures. Its build folder holds every stage's database.

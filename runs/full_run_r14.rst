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

Full run r13
============

Run r13 lays out RTL a543993 with the flow of a76e06a, from a clean clone
of main with an empty build folder, through every stage to the ECO's GDS,
the hand-off views, the whole sign-off run and the project's own checks.
a76e06a differs from the flow of run r12 only in the late stages' stamps
(each stamps the settings it may read instead of the settings file's
sha256), which changes no setting and no script that a stage runs.

How it ran
----------

`git clone` of main at a76e06a into a new folder, its `build` a link to an
empty folder under /var/cache, at 07:28 UTC. The machine was new, with no
build folder and no swap; the 24 GiB swap file was made by hand before the
run. It has 15 cores (AMD EPYC, family 25, BogoMIPS 4,890) and 47 GiB, and
took 0.37 to 0.47 of run r12's time per stage (run r12's machine: 2.0 GHz).
The commands, one after the other:

- `make place`;
- `make -j3 handoff`, which runs every late stage to the ECO and then the
  hand-off views, the two modes' constraints and the three corners' timing
  models side by side;
- `make handoff-install`, so that the views in the checkout are the ones
  that sign-off's `rebuilt` check compares with the views just built;
- `make signoff`, which found the stages and views up to date and ran the
  whole sign-off run and the project's own checks.

`scripts/stage_memory.sh` sampled each flow process's peak memory every
20 s. Nothing else ran beside the run.

Stage times
-----------

Each stage's time as `make` printed it, against run r12 (14 threads too):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r13
     - Run r12
   * - synthesis
     - 142 s
     - 385 s
   * - floorplan
     - 33 s
     - 81 s
   * - scan swap
     - 21 s
     - 54 s
   * - power grid
     - 73 s
     - 159 s
   * - global placement
     - 1,151 s
     - 2,577 s
   * - detailed placement and repair
     - 616 s
     - 1,640 s
   * - scan stitch
     - 119 s
     - 327 s
   * - clock tree and repair
     - 1,095 s (peak 3.4 GB)
     - 3,014 s
   * - global route
     - 2,404 s (peak 5.1 GB)
     - 5,522 s

Every figure that these stages report equals run r12's, and so run r11's:
global placement -222.7 ps; detailed placement -0.3 ps of setup with
152,720 cells at 56%; the tree stage -6.3 ps of setup at SS and 1.1 ps of
hold at FF after repair, a mean insertion of 266.6 ps with the crossbar
registers at 182.1 to 201.4 ps; global route -75.7 ps before repair and
0.0 ps of setup and -8.7 ps of hold at FF at the end, with no overflow (M3
at 61.0%) and 9 pins over the stage's slew margin. Detailed route started
at 09:08 UTC, 1 h 40 min after the start.

Detailed route
--------------

The router's own lines, against run r12 (both on 14 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Run r13
     - Run r12
   * - pin access
     - 3 min 0 s, 2.4 GB
     - 8 min 23 s, 2.4 GB
   * - track assignment
     - 30 s, 5.2 GB
     - 1 min 11 s, 5.2 GB
   * - first pass (iteration 0)
     - 16 min 40 s, 52,010 violations, peak 44.1 GB
     - 35 min 28 s, 52,010 violations, peak 44.2 GB
   * - second pass
     - 20 min 18 s, 10,027 violations, peak 47.8 GB
     - 42 min 55 s, 10,027 violations, peak 47.8 GB
   * - third pass
     - 15 min 17 s, 8,680 violations
     - 27 min 57 s, 8,680 violations
   * - fourth pass
     - 7 min 6 s, 297 violations
     - 11 min 8 s, 297 violations
   * - passes 5 to 8
     - 3 min 47 s, 12, 2, 2, then 0 violations
     - 5 min 47 s, 12, 2, 2, then 0 violations
   * - router in all
     - 1 h 3 min 17 s
     - 2 h 3 min 29 s

Every violation count equals run r12's. The stage took 4,088 s at a peak
of 48,947,880 kB resident by `/usr/bin/time`, with at most 0.5 GB of swap
in use (sampled every 30 s), and its checks passed::

    CHECK PASS no violations                0 markers in build/flow/reports/5_2_route_drc.rpt
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio

Fill, streaming and the extracted routed database
-------------------------------------------------

Fill and streaming took 274 s (541,865 fill cells, no stream error). The
stage's own extraction read setup -42.0 ps at SS (TNS -12,163.8 ps) and
hold -7.8 ps at FF, with a mean insertion of 278.5 ps and the crossbar
registers at 186.8 to 209.7 ps at SS, all as in run r12.

The first ECO: 20 pins over the slew limit
------------------------------------------

The ECO of a76e06a started at 10:14 UTC and did what run r12's did: 44 pins
over the slew limit, of which 3 drivers swapped to their fastest flavour
left 20; 17 rounds of flavour swaps (391 cells) for setup; 92 cells slowed
for hold; 195 hold buffers; 365 nets touched. Its route of the whole die
ended clean in 29 min 37 s (first pass 13 min 18 s with 665 violations,
peak 47.8 GB, up to 7 GB of swap in use). After it the stage read::

    After the ECO, extracted
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss              4.0            0.0         22.0            0.0
      ff            133.8            0.0          1.3            0.0

    FAIL no slew violation            20 pins over the slew limit

so the stage failed after 3,053 s and make removed its database. The 20
pins, up to 10.8 ps over the 320 ps limit at SS, are the far loads of two
nets: `net20516`, driven by `place20517` (a `BUFx6f` from placement's
repair, 84 loads, 19 of the 20 pins) and `net13202` (`place13203`, a
`BUFx10`, 3 loads). Both drivers were already in their fastest flavour, so
the in-place mode had nothing left to try.

On a copy of the routed database with the same three flavour swaps, two
repairs were tried in a scratch session:

- each driver taken through every stronger cell of its function: at
  `BUFx24` the far pins still read 96.7% and 96.0% of the limit before any
  route, so these nets' slew is that of their wires;
- the resizer's `repair_design` inside the ECO's route session stopped at
  once with RSZ-0074 (no tree from the global routes for an unrelated net,
  `issue_out[33]`), as the ECO's notes on this version lead one to expect;
- one `BUFx12f` in the fastest flavour at the centre of the pins over 95%
  of the limit, driving those pins (26 of `net20516`, 3 of `net13202`): the
  worst pin of both nets then read 45.8% and 48.7% of the limit, with setup
  through the new buffers at 207.6 and 30.5 ps.

7334e8b makes the last the ECO's own step, inside its route session before
the hold buffers, and `make -j3 handoff` ran the ECO again from the filled
database at 11:36 UTC.

The ECO of 7334e8b
------------------

The ECO ran again from the filled database (11:36 to 12:25 UTC, 2,915 s,
peak 48.8 GB). Up to its hold swaps it did what the first one did. The new
step then put one buffer on each of the two nets::

    eco: net20516, eco_slew36891 drives its 26 far pins, slew at 0.458 of the limit at worst, setup through it 207.6 ps
    eco: net13202, eco_slew36892 drives its 3 far pins, slew at 0.487 of the limit at worst, setup through it 71.2 ps
    eco: 20 pins over the slew limit after the flavour swaps, 2 slew buffers kept

and the hold buffers followed as before (173, 13 and 9 in three rounds,
195 in all, the estimate's worst hold 2.0 ps). 197 cells new and 369 nets
touched; the route of the whole die took 28 min 24 s (first pass 806
violations, second 353, then 0 after the guide and stubborn-tile passes)
at a peak of 47.6 GB. The stage's report::

    After the ECO, extracted
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss              1.9            0.0         22.1            0.0
      ff            133.9            0.0          1.3            0.0

    ECO checks
      PASS layout kept                  0 cells besides 2 slew and 195 hold buffers changed size or place, 369 nets changed pins (197 buffers tried)
      PASS no violations                0 violations
      PASS every net routed             0 open
      PASS antennas                     0 nets over the ratio
      PASS no slew violation            0 pins over the slew limit
      PASS legal placement              check_placement clean
      PASS layout streamed              7_eco.gds, 0 errors

480 cells changed flavour, and no cell but the 197 buffers changed size or
place.
Setup at SS reads 1.9 ps against the first ECO's 4.0 ps, under the ECO's
own margin of 5 ps. Which path lost the 2.1 ps was not read.

How the run ended
-----------------

The hand-off stage took 111 s after the ECO, and the two modes'
constraints and the three corners' timing models were being written under
`make -j3 handoff` when the machine was shut down at about 12:35 UTC. Its
build folder was lost with it, so run r13 has no hand-off views, no
sign-off run and no own checks. Run r14 lays out the same RTL again from a
clean checkout of a later commit, whose flow is that of 7334e8b (*Full run
r14*).

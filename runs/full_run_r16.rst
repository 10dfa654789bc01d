Full run r16
============

Run r16 is the timing ECO of the commit that lands this record, on run
r15's filled database (RTL a543993), then `make -j3 handoff`, `make
handoff-install` and `make signoff`, on a machine of 47 GiB without swap.
The ECO now runs in three sessions, so that its route of every signal net
runs on the router's allocator (jemalloc) with the router's guard, and its
flavour swaps stay on the C library's allocator, on which run r15's
single-session ECO had stopped with a segmentation fault in its fourth
round of swaps (*Full run r15*).

How it ran
----------

The machine was run r15's (15 cores, 47 GiB, 46.5 GiB available, no
swap), with `build` linked to run r15's build folder under /var/cache. The
stamps of every stage to fill matched, so `make eco` ran only the ECO,
started at 00:39 UTC, alone on the machine.

The ECO's sessions
------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Script
     - Guard as printed
     - Time
     - Peak resident memory
   * - repairs, hold buffers, global route of the changes
     - `flow/scripts/eco.tcl`
     - `46.5 GiB free ... need 16 GiB`
     - 803 s
     - 7,718,284 kB (7.4 GiB)
   * - detailed route of every signal net, fill, on jemalloc
     - `flow/scripts/eco_detail.tcl`
     - `libjemalloc.so.2 mapped, settings taken`; `46.4 GiB free ... need 44 GiB`
     - 5,233 s
     - 45,224,916 kB (43.1 GiB)
   * - extraction, flavour swaps on the route, stream, checks
     - `flow/scripts/eco_close.tcl`
     - `46.3 GiB free ... need 16 GiB`
     - 440 s
     - 6,766,772 kB (6.5 GiB)

The first session did what runs r14e and r14f's ECO did up to the route:
2 drivers swapped for slew, 389 cells swapped for setup in 17 rounds, 92
slowed for hold, 180 hold buffers in three rounds (157, 14 and 9) and 334
nets touched; 166,068 signal nets were to be routed again, 165,733 of them
having lost their wires. The 17 rounds of swaps ran on the C library's
allocator without a fault.

The route session found a global route in the database for every net to
route, and its router's own lines were:

.. list-table::
   :header-rows: 1

   * - Step
     - Run r16's ECO
     - Run r14e's ECO (single session)
   * - pin access
     - 3 min 38 s
     - 3 min 46 s
   * - first pass
     - 23 min 34 s, 41,835 violations, peak 43.1 GB
     - 18 min 24 s, 52,423 violations, peak 44.7 GB
   * - second pass
     - 28 min 38 s, 9,962 violations, peak 44.2 GB
     - 21 min 48 s, 10,364 violations, peak 46.6 GB
   * - third pass
     - 18 min 28 s, 8,218 violations
     - 14 min 14 s, 8,395 violations
   * - fourth pass
     - 7 min 58 s, 359 violations
     - 6 min 39 s, 359 violations
   * - later passes
     - 10, 4, 4, then 0 violations
     - 10, 4, 4, then 0 violations
   * - router in all
     - 1 h 20 min 45 s
     - 1 h 2 min 51 s

It ended with 0 violations, 0 nets open and no antenna over its ratio. The
first three passes took another course than run r14e's and r14f's routes,
which repeated each other exactly on one machine; why a route from the
database in a session of its own differs from one in the session of the
global route was not found. The kernel's peak of 43.1 GiB is above the
routing stage's 41.7 GiB of run r15, and within the guard of 44 GiB that
the session ran with by 0.9 GiB; the guard of detailed routing
(`drt(memory_gib)`) is therefore raised to 45.5 GiB, the ECO's route peak
and the same 2.3 GiB for the rest of the machine as before.

The last session read, as runs r14e and r14f did::

    TIMING After the route, extracted: setup WNS -11.4 ps at SS, hold WNS -1.6 ps at FF, 25.2 ps at SS
    eco: after the route, 40 cells swapped for setup (0 back for hold), 6 slowed for hold
    eco_swap_apply: 46 cells swapped, database and DEF written
    TIMING After the ECO, extracted: setup WNS 5.1 ps at SS, hold WNS 0.2 ps at FF, 25.2 ps at SS
    CHECK PASS layout kept                  0 cells besides 0 slew and 180 hold buffers changed size or place, 334 nets changed pins (180 buffers tried)
    CHECK PASS no violations                0 violations
    CHECK PASS every net routed             0 open
    CHECK PASS antennas                     0 nets over the ratio
    CHECK PASS no slew violation            0 pins over the slew limit
    CHECK PASS legal placement              check_placement clean
    CHECK PASS layout streamed              7_eco.gds, 0 errors

Setup TNS after the route was -89.4 ps and hold TNS at FF -1.6 ps, run
r14f's figures too.

Checks of the hand-over between sessions
----------------------------------------

The route session stops before routing when a net to route has no global
route in the database. On a copy of the first session's database in which
one net (`_000000_`, six guides) lost its guides, it stopped with
`eco_detail: 1 nets to route have no global route in the database, as
_000000_` and exit 1. With a state file that lacks its last line, the
route session stopped with `... 7_eco_state.tcl is incomplete; run the ECO
again`, and with no state file the last session stopped with `no state
... of an earlier session of the ECO`, both with exit 1.

Hand-off views
--------------

`make -j3 handoff` took 151 s for the netlists, abstract and SPEF, 142 and
153 s for the two modes' SDC and 276 to 297 s for each corner's timing
model. The netlists equal run r14f's byte for byte (the same cells and
connections), and so do the abstract, the three timing models and the two
SDC files; the GDS and the SPEF files differ from run r14f's. Where they
differ was not read; sign-off below counted the same wire length and vias
as on run r14f. A `make
handoff-install` started while that `make -j3 handoff` still ran made the
SS timing model a second time beside it and deleted it when its own copy
failed; `make -j3 handoff` then made it again (277 s), and `make
handoff-install` ran alone. Two makes of the same views at once are not
safe.

Sign-off
--------

`make signoff` started at 02:45 UTC, with the stamps of every stage and
of the hand-off views matching, so it ran the whole `signoff run
signoff/sched.toml --out build/signoff/sched --record` and then the
project's own checks. The whole run ended at 04:40 UTC::

    SIGNOFF OPEN sched (not signed off): 28 passed; open: sdc, faults; not applicable: frozen, antenna, levels, record

as on run r14f. It wrote its 19 figures to `runs/signoff.csv`, and the
file did not change: each equals run r14f's. From its report: setup slack
5.1 ps at SS, 93.4 ps at TT and 135.6 ps at FF and hold 25.2, 10.3 and
0.4 ps in `func`; 1,331,978 um of wire and 1,839,494 vias, as counted on
run r14f; 0 DRC markers judged (52,097 of the rules that stock blocks
break too not judged); IR drop 1.63% (11.4 mV); 144.0 mW at TT; the mean
arrival of `clk` 278.8 ps at SS, port skew 31.0 ps and clock slew
28.2 ps; 30 of 30 mutants and 19 of 20 in control caught. Open, as listed
in `signoff/pending`: the crossbar ports in `shift` (`sdc`, 19 of 21
items) and three faults whose checks fail without them (`faults`, 6 of 9
items; the two faults of the matcher's undriven bit passed).

The project's own checks then ran one at a time on run r16's databases
and views. Each read what run r14f's read: `check-scan-shift` 16 of 16
chains; `check-vt-share` 12.88% SLVT of 163,622 standard cells;
`check-stage-margins` all four (setup 11.4 and 5.0 ps, hold 9.7 and
5.2 ps pessimistic after the tree and after the ECO); `check-handoff-timing`
0.00 ps at SS, TT and FF, every port timed on both sides;
`check-handoff-lef`, `check-beat-depth`, `check-cell-lists`,
`check-four-state`, `check-rtl-undriven`, `check-reset-reach` and
`check-reset-reach-netlist` passed. `check-clock-report` failed on the
mean insertion (266.6 ps at SS against 200 ps) and the crossbar window
(52 of 80 registers outside 150 to 190 ps), and `check-rc-correlation` on
the 95th percentiles of M4-M5 (29.6%) and M6-M7 (30.5%): both are listed
misses of the README, with run r14's tree and run r14f's figures.
The 13 self-tests then passed, each failing its check on its bad input.
`make signoff` ended at 05:37 UTC::

    signoff-full: 3 of 27 failed
    make: *** [scripts/checks.mk:118: signoff-full] Error 1

the three being the sign-off run's verdict (SIGNOFF OPEN is no sign-off),
`check-clock-report` and `check-rc-correlation`.

What stays open
---------------

* The ECO's route session peaked at 43.1 GiB against the routing stage's
  41.7 GiB; the guard now asks for 45.5 GiB, which a machine of 47 GiB
  with 46.3 GiB available still passes, by 0.8 GiB.
* Why the ECO's route in a session of its own took other first passes
  than the route in the session of the global route (runs r14e and r14f)
  was not found.
* Whether run r15's filled database equals run r14's was not established
  (*Full run r15*); run r16's ECO made the same swaps, buffers and
  netlists as run r14f's.
* The cause of run r15's segmentation fault on jemalloc was not found; the
  ECO's swaps no longer run on that allocator.
* No layout picture was drawn of run r16's database; the README's is run
  r14f's, whose netlists and abstract equal run r16's.
* `make ci` was not run as a whole on this commit.

Sousel-SCHED
============

Sousel-SCHED (`sched`) is the packet-mode crossbar scheduler of a 16-port
PCIe 6.0 and CXL switch. It matches 16 ingress ports to 16 egress ports with
an iterative request, grant and accept matcher, holds each match until the
whole TLP has crossed the crossbar datapath, tracks header and data credits
per egress port and class, and is configured over a byte-wide register ring.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 descriptor RAMs,
through the project's own Yosys and OpenROAD Tcl flow.

![Run r14f's ECO database by unit](runs/layout_r14f_units.png)

The picture shows run r14f's ECO database (RTL a543993, flow of a483361,
`make unit-picture UNIT_DB=build/flow/7_eco.odb
UNIT_PNG=runs/layout_r14f_units.png`; taps and fill left out): the outline,
the 16 descriptor RAMs in four columns, the cells coloured by unit and the
pin groups of each edge. The egress trackers fill the south of the die
between the RAM columns, the matcher the centre column above them, the
credit tracker the north half and the register file and ring node the north
edge under their pins; each ingress unit lies along its own edge beside its
RAMs.

The block is **not signed off**. Run r16 is the layout of the current RTL
(a543993) and of this commit's flow that went through sign-off: run r15
built every stage to fill with an empty build folder on a machine of
47 GiB without swap, with every figure up to global route equal to run
r14's, the router's passes ending with run r14's violation counts and the
filled database's extraction reading run r14's timing and clock figures
(*Full run r15*); run r16 ran this commit's ECO on that database, in
three sessions, then `make -j3 handoff`, `make handoff-install` and `make
signoff` on the same machine (*Full run r16*). Run r16's netlists,
abstract, timing models and SDC files equal run r14f's; its GDS and
SPEF files differ from run r14f's, while sign-off counted the same wire
length and vias (1,331,978 um, 1,839,494), and its ECO route took another
course in its first three passes. `make signoff`
ran the whole `signoff run` and then the project's own checks; the whole
run read `SIGNOFF OPEN sched (not signed off): 28 passed; open: sdc,
faults`, as on run r14f, and wrote the same 19 figures to
`runs/signoff.csv`: every slack, electrical, clock, IR, DRC, LVS,
equivalence, bench, coverage and mutant check passed, and what stays open
is on the pending list (`signoff/pending`): the crossbar ports in `shift`
against the locked limits' catch-all entry, and three faults of the
project's own checks (see Status). The figures below that name run r14f
were read on run r14f's ECO database (*Full run r14*).

Targets and results
-------------------

Every figure below names the run that made it and the commit it ran. Run
r14 is `make` from a clean checkout of 43a58ef (RTL a543993) through fill
and GDS; run r14f is the ECO of a483361 on run r14's filled database, then
`make -j3 handoff`, `make handoff-install`, the whole `signoff run
signoff/sched.toml --record` and the project's own checks on that ECO
database; run r15 is `make grt`, `make drt` and `make finish` of this
commit's flow from an empty build folder, on a machine without swap, and
run r16 this commit's `make eco`, `make -j3 handoff`, `make
handoff-install` and `make signoff` on run r15's filled database.

| Target (specification) | Limit | Measured | Run and commit |
|---|---|---|---|
| Crossbar utilization, workload run | at least 100% | 100.00% | whole `signoff run`, run r14f, a483361 |
| Rematch slack, iterations + 6 - rematch cycles | at least 0 | 2 + 6 - 8 = 0 | whole `signoff run`, run r14f, a483361 |
| Release to new select, uncontended | N + 6 cycles (8) | 8 (9 at N = 3, 10 at N = 4) | whole `signoff run`, run r14f, a483361; `rematch` run built at N = 3 and 4 on eae0d7c |
| Matching iterations `ITERATIONS` | 2 to 4, nearest 50,000 cells | 2 | first synthesis, *First synthesis count* |
| Standard cells | 128,000 planned (the first synthesis count at `ITERATIONS` = 2; the estimate of 50,000 was corrected) | 133,107 after synthesis, 163,622 in the ECO database | `make synth`, run r14, 43a58ef; `make check-vt-share`, run r14f, a483361 |
| Testbench runs on the RTL | all pass | 12 of 12 | whole `signoff run`, run r14f, a483361 |
| Asynchronous reset reaching logic that it does not clear | none (*Sousel-SCHED interface*, Resets) | none: 1,280 registers, clock gates and RAMs checked, 32 reached and cleared (123 failures on the RTL before a543993) | `make check-reset-reach`, run r14, 43a58ef |
| The same on the synthesized netlist | none | none: 13,225 flip-flops, clock gates and RAMs checked, 32 reached and cleared (3,629 bits on 83 lines fail on the netlist of the RTL before a543993) | `make check-reset-reach-netlist`, run r14's synthesis, 43a58ef |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | whole `signoff run`, run r14f, a483361 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | whole `signoff run`, run r14f, a483361 |
| Placed setup slack at SS, `func`, ideal clocks | no worse than -55 ps | -0.3 ps (hold -14.6 ps at FF) | `make place`, run r14, 43a58ef |
| Clock insertion, mean at SS | at most 200 ps | 266.6 ps after the tree, 278.5 ps on the filled routed database, 278.8 ps by sign-off | `make cts` and `make finish`, run r14, 43a58ef; whole `signoff run`, run r14f, a483361 |
| Port registers from the mean clock arrival | 55 ps | 23.1 ps after the tree (21.0 ps at SS, 23.1 ps at FF); the branch's 800 registers, listed as clocked apart for pin timing, up to 90.9 ps from the mean | `make cts`, run r14, 43a58ef |
| Crossbar registers' insertion at SS | 150 to 190 ps (plan, given up) | 182.1 to 201.4 ps after the tree, on their own branch | `make cts`, run r14, 43a58ef |
| Setup at SS after global route and repair | 0 | 0.0 ps | `make grt`, run r14, 43a58ef |
| Hold at FF after global route and repair | 0 | -8.7 ps (TNS -56.5 ps) | `make grt`, run r14, 43a58ef |
| Global route overflow | 0 | 0 (M3 at 61.0%) | `make grt`, run r14, 43a58ef |
| Setup and hold after routing, with OCV | 0 at SS, TT and FF | every slack item passed in `func` and `shift` at SS, TT and FF: setup 5.1 ps at SS, hold 0.4 ps at FF (25.2 ps at SS, 10.3 ps at TT); before the ECO the flow read -42.3 ps and -8.6 ps | whole `signoff run`, run r14f, a483361 |
| Memory of detailed routing | the machine's 47 GiB, no swap | on jemalloc, peak 43.7 GB (41.7 GiB) in the routing stage and 45.2 GB (43.1 GiB) in the ECO's route session; on the C library's allocator run r14's route peaked at 48.9 GB and run r14f's ECO at 48.9 GB | `make drt`, run r15; `make eco`, run r16, this commit |
| Detailed route | no violation, every net routed | 0 violations, 0 open nets, no antenna over its ratio, in the routing stage (1 h 7 min on 14 threads, peak 48.9 GB) and in the ECO's route of every net (1 h 3 min, peak 47.8 GB) | `make drt`, run r14, 43a58ef; `make eco`, run r14f, a483361 |
| DRC and LVS | clean | DRC and LVS pass (0 markers judged; 52,097 markers of 15 rules that stock blocks break too are not judged) | whole `signoff run`, run r14f, a483361 |
| Slew at every pin | 320 ps (the library limit) | none over the limit; clock slew at most 28.2 ps | whole `signoff run`, run r14f, a483361 |
| Static IR drop per rail | 2% | 1.63% (VDD, 11.4 mV), 1.24% (VSS) | whole `signoff run`, run r14f, a483361 |
| Power on the workload at TT | none set | 144.0 mW, 119.6 mW of it in the RAMs (estimate) | whole `signoff run`, run r14f, a483361 |
| Extraction correlation, per layer pair (M2-M3, M4-M5, M6-M7) | median 10%, 95th percentile 25% | medians -3.3%, -6.0%, -6.2%; 95th percentiles 24.7%, 29.6%, 30.5%, over 8,989, 7,277 and 2,291 nets (the 154 nets whose pins the ECO changed left out) | `make check-rc-correlation` of 0b89ae6, run r14f |
| Hand-off timing models against flat timing | 5 ps | 0.00 ps at SS, TT and FF, every port timed on both sides | `make check-handoff-timing`, run r14f, a483361 |
| SLVT share of instances | at most 32% | 12.88% of 163,622 standard cells | `make check-vt-share`, run r14f, a483361 |
| Stage margins, flow against sign-off | within 30 ps, never more optimistic | all four pass: after the tree setup 11.4 ps and hold 9.7 ps pessimistic, after the ECO setup 5.0 ps and hold 5.2 ps pessimistic | `make check-stage-margins`, run r14f, a483361 |
| Scan chains | 16, every flop, shift through each | 16 chains, each shifts a pattern through (16 of 16 passed) | `make check-scan-shift`, run r14f, a483361 |
| No control output unknown after reset | none | none: 0 unknown samples on 11 output groups over 700 cycles after reset | `make check-four-state`, run r14, 43a58ef |
| Signals of the RTL with an undriven bit | none | none in the 14 files of the RTL | `make check-rtl-undriven`, RTL a543993, in CI from the commit that added the check |
| Outline | 1.5:1 at 50% starting utilization, die area at most 41,854 um2 (fixed at the freeze) | 167.04 x 250.56 um die (41,854 um2), 51.00% | `make floorplan`, run r14, 43a58ef |

Status
------

* Closed: the specification, the plan, the review table, the RTL at full
  size, the reference model and the testbench (12 runs, all passing, with
  coverage and mutants in CI), and the flow from synthesis through the ECO
  to GDS as make stages, with the hand-off views, the project's own checks
  and `make signoff`.
* The RTL was frozen at 82918f1 and changed three times since, each time
  for a reason named in its commit (the plan's "RTL freeze"): each egress
  tracker registers its free mask before the matcher sees it (eae0d7c),
  each register that a beat reaches takes the beat as its last select
  (e1b62f5, held by `make check-beat-depth`), and each domain's logic takes
  its reset from a flip-flop without asynchronous clear, so that a reset
  asserted between two edges cannot split a register access across bits
  (a543993, held by `make check-reset-reach` and `make
  check-reset-reach-netlist`).
* Run r14f is the layout that every layout figure above comes from (*Full
  run r14*). Run r14's stages, from a clean checkout of 43a58ef, met setup
  at global route (0.0 ps at SS, hold -8.7 ps at FF) with no overflow, and
  detailed route ended with 0 violations; the filled database read setup
  -42.3 ps at SS and hold -8.6 ps at FF by the flow's extraction. The ECO of
  a483361 swapped flavours (2 for slew, 389 for setup, 92 slowed for hold),
  put in 180 hold buffers, routed every signal net again (0 violations,
  1 h 3 min, peak 47.8 GB) and then swapped 46 more cells on that route's
  own extraction, which took its setup from -11.4 to 5.1 ps and its hold
  from -1.6 to 0.2 ps. Sign-off read setup 5.1 ps at SS and hold 0.4 ps at
  FF, with DRC, LVS, IR drop, the electrical and clock checks passing.
  Run r16, this commit's ECO on run r15's filled database, made the same
  swaps and buffers, read the same timing after its route and at its end,
  and its sign-off wrote the same figures, with GDS and SPEF files that
  differ from run r14f's (*Full run r16*).
* Closed on runs r14e and r14f: the ECO's route. Routing only the nets it
  touched, the ECO's router stopped with DRT-1231 (a pin without an access
  point) on scan pins of flip-flops that the ECO had not touched, once in
  each of runs r8 and r9 and three times in run r14, whose last route came
  to rest at 1,209 violations. The ECO now takes the wires off every
  signal net and routes the die again from its global route (4fbc10e), and
  then judges flavour swaps once more on that route's extraction
  (a483361). Both runs' routes ended clean with no stop, and on this
  machine the route repeated exactly: run r14f's DEF equals, byte for
  byte, the one that the new step wrote from run r14e's database in a
  scratch folder.
* Open: the crossbar ports in `shift` (`sdc`). The shift constraints time
  them from the clock pin, as the plan times the crossbar interface, and
  the locked limits count every port in `shift` from the mean clock
  arrival, against which these budgets read [-0.2788, 3.721] ns on run
  r14f (min at most 0, max at least 4). The locked entry is taken to
  misstate the requirement here and is not changed; the rows stay open
  until it is settled.
* Open: the clock tree's mean insertion at SS, 266.6 ps after run r14's
  tree and 278.8 ps by sign-off on run r14f, against the plan's 200 ps, and
  the crossbar registers' window of 150 to 190 ps, which the plan gave up
  (182.1 to 201.4 ps after the tree). `make check-clock-report` fails on
  both (*Clock tree levels and stray registers*).
* Open: extraction correlation at the 95th percentile on M4-M5 (29.6%) and
  M6-M7 (30.5%) against 25% on run r14f (26.7% and 29.0% on run r8e),
  led on earlier runs by coupling that one capacitance per layer can't
  follow (*Extraction correlation fit*). The check now leaves out the nets
  whose pins the ECO changed (154 on run r14f), since their global route
  and their routed wire are of different nets; two of them had made it
  stop on run r14f (0b89ae6).
* Closed on run r14f: the stage margins. With the tree stage's setup margin
  of 0 (since 037a4ac) and hold margin of 10 ps, the tree stage reads
  11.4 ps (setup) and 9.7 ps (hold) more pessimistic than sign-off, and
  the ECO 5.0 and 5.2 ps, all inside the window of 0 to 30 ps.
* Open: three faults of the project's own checks in the whole run. Two
  cannot be judged while their checks fail without them: the clock
  report's (mean insertion and crossbar window) and the extraction
  correlation's (M4-M5 and M6-M7). The stage margins' fault needs the
  sign-off report that a whole run empties before its faults check; run
  after run r14f's whole run with `signoff run --only faults` and another
  `--out`, it passed (5 of 7 faults passed there), and its pending row
  stays for the whole run. The other four faults passed in both runs,
  and in run r16's whole run six of nine faults passed: those four and
  the two of the matcher's undriven bit.
* Closed on run r15: the memory of detailed routing. With the C library's
  allocator, run r14's route peaked at 48.9 GB (46.7 GiB) and run r14f's
  ECO at 48.9 GB, so the stage and the ECO refused to start on a machine of
  47 GiB without swap. Each worker of a routing pass holds what it
  allocated until its batch ends, and that allocator kept what each batch
  freed in its per-thread heaps (with large blocks mapped apart, 9.0 of
  the 25.9 GiB in those heaps were free a third of the way through the
  first pass). The routing stage's process now
  preloads jemalloc, which gives freed pages back: run r15's route, on a
  machine of 47 GiB with no swap, peaked at 43.7 GB (41.7 GiB), and its
  guard asked for 44 GiB (*Full run r15*), 45.5 GiB since run r16's ECO
  route peaked at 43.1 GiB (*Full run r16*). The route on jemalloc took the
  same passes as run r14's (52,183 and 10,001 violations after the first
  two).
* Closed on run r16: the ECO's memory. On jemalloc, run r15's ECO, then
  one session, stopped with a segmentation fault in the Tcl interpreter
  during its fourth round of flavour swaps, where runs r14, r14e and r14f
  had run the same rounds on the C library's allocator, whose route of
  every net needs more than a machine of 47 GiB without swap holds; the
  fault did not repeat in a second session on jemalloc and its cause was
  not found. The ECO now runs in three sessions: the flavour swaps, hold
  buffers and the global route of the changes on the C library's
  allocator (7.4 GiB on run r16), the detailed route of every signal net
  on jemalloc with the router's guard (43.1 GiB), and the extraction,
  the swaps on it and the stream on the C library's allocator again
  (6.5 GiB). On run r16, on a machine of 47 GiB without swap, each session
  passed its guard, the route ended with 0 violations, and the ECO read
  run r14f's timing after its route and at its end (*Full run r16*).
* Open: the detailed route repeats on one machine but was not the same on
  two. Run r14f's ECO route repeated run r14e's exactly, while run r13's
  routing stage, on another machine with the same inputs, took other
  passes than run r14's (*Full run r14*). Run r15's routing stage, on a
  third machine and on jemalloc, ended each pass with run r14's count
  (*Full run r15*). Run r16's ECO route, in a session of its own, took
  other first three passes than run r14f's in the session of the global
  route (41,835 violations after the first, against 52,423) and ended
  with the same counts from the fourth; its GDS and SPEF files differ
  from run r14f's, while its netlists, abstract, timing models and SDC
  files are the same (*Full run r16*). Whether the router's input or its course differed on
  run r13 was not found, so a rebuild on another machine may need its own
  ECO figures.
* One surviving mutant (u_credit.g_port[7].debit_valid stuck at 1) was read
  and is equivalent: with no grant to the port, the forced debit is a debit
  of zero on class 0, which leaves every counter and flag as it was and
  only keeps the port's clock gate open. The mutant check passes with it.
* `make ci` (`.ci/run`) took 46 minutes on a clean clone of 4fbc10e with an
  empty HOME, beside run r14e's ECO, and 37 minutes on a clean clone of
  43a58ef beside the first stages of run r14, against an aim of 20. Most
  of it is timing-driven global placement of about 150,000 cells.
* The cell count is 2.6 times the first estimate of 50,000. The
  specification's limits now plan 128,000 cells, the first synthesis count
  at `ITERATIONS` = 2; synthesis of the current RTL gives 133,107 (run r14;
  *First synthesis count*, and the plan's size section).
* Every run so far, with what it reached, is in `runs/runs.rst`, and the
  records in `runs/` tell what each decided.

Using the repository
--------------------

You need the tools of the design machine on `PATH`: `signoff` (the project's
sign-off command), `yosys` (with `read_slang`), `openroad`, `verilator`,
`iverilog` and `klayout`, and the OpenROAD flow scripts' ASAP7 platform under
`$FLOW_HOME` (read only, for the kit's LEF, Liberty and layer set-up).
Detailed routing, in its stage and in the ECO's route session, also needs
Debian's `libjemalloc2` (`/usr/lib/x86_64-linux-gnu/libjemalloc.so.2`) and
45.5 GiB of free memory and swap; the ECO's other two sessions need
16 GiB.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that continuous integration runs |
| `make bench` | the testbench runs on the RTL (Verilator) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow to detailed placement, one stage at a time, each with its own database |
| `make scan_stitch`, `make cts`, `make grt`, `make drt`, `make finish` | scan chains, clock tree, global and detailed routing, fill and GDS |
| `make eco`, `make handoff` | the timing ECO on the filled routed database, in three sessions (flavour swaps, slew and hold buffers and the global route of the changes; a new detailed route of every signal net on the router's allocator; flavour swaps on that route's own extraction), and the hand-off views in `build/handoff` |
| `make handoff-install` | copies the small hand-off views and the manifest of the large ones into `views/` for committing |
| `make cell-lists` | writes the cell lists in `flow/cells/` from the installed kit |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-scripts`, `make check-scripts-selftest` | the project's own checks, and each of them on its bad input |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the own checks (hours; not in CI) |

The test command is `make ci`. It runs the cell list check (`make
check-cell-lists`, which runs the generator again and compares its output
with the committed lists), the reset reach check on the RTL, the
four-state reset simulation of the RTL (`make check-four-state`, which
fails on an unknown at a control output after reset), the undriven bit
check of the RTL (`make check-rtl-undriven`, Verilator's lint, which fails
on any signal of the RTL with a bit that nothing drives), `signoff run signoff/sched.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks, the crossbar beat depth check on the synthesized netlist
(`make check-beat-depth`), `signoff run --early` on the placed database, and
the floorplan and scan check. These own checks also run on their bad inputs,
as does the layer direction check of the track set-up (`make
check-tracks-selftest`, on a technology with M6 turned vertical). Two flow
procedures have self-tests of their own in CI: the slew list that global
route and the ECO read (`make check-slew-parse-selftest`, on a report line
without its violation mark) and the ECO's layout comparison behind its
check "layout kept" (`make check-eco-layout-selftest`, on a placed database
with a cell of another size, a moved cell and a net with a pin taken off).

Each stage's database is remade only when the content of its inputs changes
(the stamps in `build/flow/stamps` hold their sha256, the settings, the tool
version and the thread count). A stage after placement stamps every setting
of both settings files except the `drt` and `eco` arrays of the stages after
it, so that a change of the router's or the ECO's settings remakes only
those stages; the memory that the router's guard asks for
(`drt(memory_gib)`) is in no stamp, since no stage reads it, while the
ECO's own figure (`eco(memory_gib)`) is in the ECO's stamp. The stages to placement run on `THREADS` (14)
and the later ones on `LATE_THREADS` (14), with detailed routing pinned to 14
threads in the flow settings, so that a run repeats exactly; one run has the
machine's 15 cores to itself. Detailed routing
of this design peaked at 43.7 GB (41.7 GiB, run r15) in the routing stage
and at 45.2 GB (43.1 GiB, run r16) in the ECO's route session, on
jemalloc, which both processes preload (Debian's `libjemalloc2`); each
refuses to start without that library or with less than 45.5 GiB of free
memory and swap together. The ECO's first and last sessions, which swap
flavours, run on the C library's allocator (7.4 and 6.5 GiB on run r16)
and ask for 16 GiB, so the whole flow runs on a machine of 47 GiB without
swap (see "Status").

The ECO keeps two settings that this layout does not use, outside the
build and CI: `eco(mode)` reroute (`flow/scripts/eco_reroute.tcl`), which
repairs with every move and was last run on run r7b's routed database at
cf454c2, where its route was stopped for memory; and `eco(route_scope)`
touched, which routes only the nets that the ECO touched and which run
r14's ECO ran at 43a58ef, where the router stopped three times with
DRT-1231 on untouched scan pins (*Full run r14*).

Build results go to `build/`, which is not part of the repository.

Documents
---------

* *Sousel-SCHED interface*: the specification of ports, formats, registers,
  pipeline, resets and behaviour where requests meet on one resource.
* *Sousel-SCHED block plan*: units, budgets, clocking, floorplan, scan,
  verification, sign-off and the RTL freeze.
* *Design review*: the review table and the test or run that covers each
  finding.
* *Integration notes*: what the logic around the block must do.
* The run table and the run records in `runs/`.

Sign-off
--------

The RTL is frozen at commit 82918f1, as the plan's section on the RTL freeze
says. From then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outline fixed at the freeze (die
167.04 um by 250.56 um) is a goal of the sign-off configuration.

The design is one flat level, `sched`, so there is no level below it.
`signoff run signoff/sched.toml` judges it against the specification's
limits in `signoff/sched.limits.toml`. Only SIGNOFF PASS counts as signed off.
Every check that fails today stands with its figure in `signoff/pending`,
and so does each miss of the project's own checks (`make check-scripts`),
under a key without a colon such as `clock_report.mean_insertion`.

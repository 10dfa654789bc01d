Sousel-SCHED
============

Sousel-SCHED (`sched`) is the packet-mode crossbar scheduler of a 16-port
PCIe 6.0 and CXL switch. It matches 16 ingress ports to 16 egress ports with
an iterative request, grant and accept matcher, holds each match until the
whole TLP has crossed the crossbar datapath, tracks header and data credits
per egress port and class, and is configured over a byte-wide register ring.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 descriptor RAMs,
through the project's own Yosys and OpenROAD Tcl flow.

![Run r8's ECO database by unit](runs/layout_r8_units.png)

The picture shows run r8's ECO database before its hold buffers (run r8e,
which sign-off judged last, adds 13 buffers and nothing else that shows)
(RTL 5541789, flow 15c7210, `make unit-picture
UNIT_DB=build/flow/7_eco.odb UNIT_PNG=runs/layout_r8_units.png`; taps and
fill left out): the outline, the 16 descriptor RAMs in four columns, the
cells coloured by unit and the pin groups of each edge. The egress trackers
fill the south band above the crossbar pins, the matcher the centre column
between the RAM columns, the credit tracker the north half and the register
file and ring node the north edge under their pins; each ingress unit lies
along its own edge beside its RAMs. `runs/layout_r7b_units.png` shows run
r7b's ECO database, `runs/layout_units.png` run r3's detailed placement and
`runs/layout_routed.png` M5 to M7 of the first routed database (RTL
8767c55).

The block is **not signed off**, and the current RTL has no finished
layout. The RTL last changed at a543993: each domain's logic now takes its
reset from a flip-flop without asynchronous clear, so that a reset asserted
between two edges cannot split a register access across bits (the plan's
"RTL freeze"). Every layout figure in the table below is of run r8 or of its
ECO database, run r8e, on RTL 5541789. Their tree, global route and ECO came
from scripts that have changed since: the tree stage's setup margin went
from 40 ps to 0 (037a4ac), global route repairs setup and hold once more
after its last slew repair (d875ba4), and the ECO's route releases pins and
starts again after DRT-1231 (d875ba4). `make signoff` on this commit
therefore builds another database, and no run has finished it. Runs r9 and
r10, on RTL 5541789, stopped in the ECO and in global route when their
sessions ended, and runs r11 to r14 of the current RTL are described in
*Full run r11* to *Full run r14* in `runs/`: none of them has reached
sign-off.

Run r8 rebuilt RTL 5541789 from the committed files on a new machine,
routed it without a violation, filled and streamed it, and gave it the
flow's timing ECO (*Global route without a nested incremental session*).
On that ECO database with its 13 hold buffers (run r8e) the whole sign-off
run passed DRC, LVS, equivalence, the RTL and gate-level benches, power, IR
drop, the grid, placement and crossing checks, the electrical checks and
every slack item in both modes (setup 3.3 ps at SS, hold 1.8 ps at FF), and
read SIGNOFF OPEN on the pending rows only: the crossbar ports in `shift`
and three faults of the project's own checks (*Hold buffers in the ECO on
run r8*). The hand-off views in `views/` are run r8e's. Sign-off's
`rebuilt` check held them equal to the views that `make handoff` built at
879a43e, but they are not views of the current RTL, and a build of this
commit gives other views. The RTL was frozen at 82918f1 and changed three
times since, each time for a reason named in its commit (see "RTL
freeze"): the crossbar beat reaches only its own egress tracker, as the
last select in front of each register, and the reset synchronizers'
change above.

Targets and results
-------------------

Figures below come from the runs named, on the commit given. "Open" means
the figure has not been measured on this commit yet.

| Target (specification) | Limit | Measured | Run and commit |
|---|---|---|---|
| Crossbar utilization, workload run | at least 100% | 100.00% | `signoff run --only bench`, 4edf21d |
| Rematch slack, iterations + 6 - rematch cycles | at least 0 | 2 + 6 - 8 = 0 | `signoff run --only bench`, 4edf21d |
| Release to new select, uncontended | N + 6 cycles (8) | 8 (9 at N = 3, 10 at N = 4) | `signoff run --only bench`, 4edf21d; `rematch` run built at N = 3 and 4 on eae0d7c |
| Matching iterations `ITERATIONS` | 2 to 4, nearest 50,000 cells | 2 | first synthesis, *First synthesis count* |
| Standard cells | 128,000 planned (the first synthesis count at `ITERATIONS` = 2; the estimate of 50,000 was corrected) | 133,107 after synthesis (133,384 at e1b62f5, 130,166 at eae0d7c, 128,094 for the frozen RTL) | `make synth`, run r11, RTL a543993 |
| Testbench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench`, 4edf21d |
| Asynchronous reset reaching logic that it does not clear | none (*Sousel-SCHED interface*, Resets) | none: 1,280 registers, clock gates and RAMs checked, 32 reached and cleared (123 failures on the RTL before a543993) | `make check-reset-reach`, 1e5048e |
| The same on the synthesized netlist | none | none: 13,225 flip-flops, clock gates and RAMs checked, 32 reached and cleared (3,629 bits on 83 lines fail on the netlist of the RTL before a543993) | `make check-reset-reach-netlist`, run r11's synthesis, RTL a543993 |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | `signoff run --only coverage`, 4edf21d |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff run --only mutants`, 4edf21d |
| Placed setup slack at SS, `func`, ideal clocks | no worse than -55 ps | 0.0 ps (hold -14.5 ps at FF) | `make place`, run r3, RTL 5541789, flow b68fbff |
| Clock insertion, mean at SS | at most 200 ps | 265.9 ps (243.7 ps in run r3, flow bfeaa28) | `make cts`, run r7b, RTL 5541789, flow bef2c9f |
| Port registers from the mean clock arrival | 55 ps | 29.5 ps; the branch's 800 registers, listed as clocked apart for pin timing, up to 80.8 ps ahead | `make cts`, run r7b, RTL 5541789, flow bef2c9f |
| Crossbar registers' insertion at SS | 150 to 190 ps (plan, given up) | 192.2 to 204.8 ps on their own branch | `make cts`, run r7b, RTL 5541789, flow bef2c9f |
| Setup at SS after global route and repair | 0 | -1.9 ps (TNS -1.9 ps); 0.1 ps in run r7b | `make grt`, run r8, RTL 5541789, flow 63478dc |
| Hold at FF after global route and repair | 0 | -13.5 ps (TNS -51.8 ps) behind `xb_beat_sent[13]`; 3.8 ps in run r7b | `make grt`, run r8, RTL 5541789, flow 63478dc |
| Global route overflow | 0 | 0 (M3 at 63.9%) | `make grt`, run r8, RTL 5541789, flow 63478dc |
| Setup and hold after routing, with OCV | 0 at SS, TT and FF | every slack item passed in `func` and `shift` at SS, TT and FF: setup 3.3 ps at SS, hold 1.8 ps at FF (run r8's ECO without buffers: hold -6.1 ps behind `xb_beat_sent[13]`; before the ECO -37.0 and -7.1 ps) | whole `signoff run`, run r8e ECO database, RTL 5541789, global route of 63478dc, ECO of 0b16dd0 |
| Detailed route | no violation, every net routed | 0 violations, 0 open nets (1 h 55 min, 47.4 GB on 8 threads; 3 h 57 min on run r7b's machine) | `make drt`, run r8, RTL 5541789, flow 63478dc |
| DRC and LVS | clean | DRC and LVS pass | whole `signoff run`, run r8e ECO database, RTL 5541789, global route of 63478dc, ECO of 0b16dd0 |
| Slew at every pin | 320 ps (the library limit) | none over the limit (60 pins over, worst 390.9 ps, on run r7b before the slew repair at global route) | whole `signoff run`, run r8 ECO database, RTL 5541789, flow 15c7210 |
| Static IR drop per rail | 2% | 1.18% (VDD), 1.22% (VSS) | whole `signoff run`, run r8 ECO database, RTL 5541789, flow 15c7210 |
| Power on the workload at TT | none set | 143.5 mW, 119.6 mW of it in the RAMs (estimate) | `signoff run --only power` from 130a22e, RTL 8767c55 |
| Extraction correlation, per layer pair (M2-M3, M4-M5, M6-M7) | median 10%, 95th percentile 25% | medians -3.9%, -7.0%, -7.1%; 95th percentiles 23.6%, 26.7%, 29.0% | `make check-rc-correlation`, run r8e (global route of 63478dc, ECO of 0b16dd0) |
| Hand-off timing models against flat timing | 5 ps | 0.00 ps at SS, TT and FF (115.3, 93.3 and 80.8 ps before) | `make check-handoff-timing`, run r8e ECO database, RTL 5541789, checks of 879a43e |
| SLVT share of instances | at most 32% | 14.49% of 166,361 standard cells | `make check-vt-share`, run r8 ECO database, flow 15c7210 |
| Stage margins, flow against sign-off | within 30 ps, never more optimistic | after the ECO (by hand, run r8e): setup 5.0 ps and hold 6.9 ps pessimistic; after the tree (run r8): hold 23.7 ps pessimistic, setup 56.8 ps pessimistic (its 40 ps margin is too large now that global route repairs). The check itself fails on run r8e: the tree stage's report was emptied by a stopped rerun | `make check-stage-margins`, run r8 ECO database, flow 15c7210; by hand on run r8e |
| Scan chains | 16, every flop, shift through each | 16 chains, each shifts a pattern through (16 of 16 passed) | `make check-scan-shift`, run r8e ECO database, RTL 5541789, checks of 879a43e |
| No control output unknown after reset | none | none in 700 cycles | `scripts/four_state_reset.sh`, 82918f1 |
| Outline | 1.5:1 at 50% starting utilization, die area at most 41,854 um2 (fixed at the freeze) | 167.04 x 250.56 um die (41,854 um2), 51.08% | `make floorplan`, run r3, RTL 5541789 |

Status
------

* Closed: the specification, the plan, the review table, the RTL at full
  size, the reference model and the testbench (12 runs, all passing, with
  coverage and mutants in CI), and the flow from synthesis to GDS as make
  stages, with the project's own checks and `make signoff`.
* The RTL was frozen at 82918f1 and changed twice after that, each time for
  a layout report (*Crossbar beat paths*). Each egress tracker now registers
  its free mask before the matcher sees it, and a pending match waits for
  the other trackers' registered matches only (eae0d7c). This spends the
  last spare cycle of the rematch bound (8 cycles at N = 2 against 8).
  Every register that a beat reaches now takes the beat as its last select,
  in a module that synthesis keeps apart until ABC has run (e1b62f5), and
  `make check-beat-depth` holds each beat to at most 5 cells. Run r3 of that
  RTL met setup after detailed placement, where run r2 of the first change
  alone missed by 95 ps.
* Done once, before the freeze: a routed database and GDS of the full
  design, and a whole sign-off run on it (*First routing pass*, *First whole
  sign-off run*).
* The current RTL's own layout, run r7b, met setup (0.1 ps) and hold
  (3.8 ps at FF) at global route with no overflow, and its detailed route
  ended with no violation and every net routed (3 h 57 min, 48.0 GB). On
  the filled database sign-off read setup -28.1 ps at SS, output hold in
  `shift` -20.6 ps at FF, and 82 pins over the slew limit; DRC, LVS, the
  gate-level bench, power and IR drop passed there. The shift constraints
  now time the crossbar ports from the clock pin, as func does (68f17f1),
  and the ECO stage, whose result sign-off now reads, swapped 212 cells'
  flavours (88fc20e): every slack item then passed (*Sign-off of run
  r7b*).
* Closed on run r8: slew. Run r7b's sign-off found 60 pins over the slew
  limit (worst 390.9 ps at SS), and three attempts on that database failed
  (*Sign-off of run r7b*). Global route now repairs slew and capacitance at
  a 20% margin before its timing repair and once more after it (63478dc);
  run r8's sign-off found no pin over the limit.
* Closed: the global-route stage on this machine's OpenROAD (26Q2). Its
  repair commands route their own moves, and a session that the stage
  opened around them made run r7c stop with GRT-0228; the stage now opens
  one only around legalization (*Global route without a nested incremental
  session*).
* Closed on run r8e: hold at FF. Run r8's ECO left -6.1 ps on 4 endpoints
  behind `xb_beat_sent[13]`, where one buffered stem serves the setup and
  the hold of 13 registers; global route's hold repair and the ECO's
  flavour swaps could not mend it. The ECO now puts hold buffers in front
  of the gate input on the worst path with the most setup slack and routes
  their nets. Two routes had stopped with DRT-1231 on a scan input that no
  buffer touches; that pin's net now loses its wires before the route, and
  the route ends clean (66 minutes, 49.0 GB with swap). The ECO also times
  the ports' hold at FF from the FF's own mean-arrival register, as
  sign-off does with one corner loaded: without that it read 4.8 ps on
  `ing_desc[634]` where sign-off read -2.4 ps. 13 buffers then left hold
  1.8 ps and setup 3.3 ps in sign-off (*Hold buffers in the ECO on run
  r8*). The stage's own final hold figure (-0.1 ps) keeps the port shift
  measured before the route and is 1.4 ps pessimistic against a fresh
  session (1.3 ps).
* Open: the crossbar ports in `shift`. The shift constraints time them from
  the clock pin, as the plan times the crossbar interface, and the locked
  limits count every port in `shift` from the mean clock arrival, so the
  `sdc` check fails on them. Timed from the mean arrival, 76 of the 80
  crossbar outputs would miss hold in `shift` by up to 18.4 ps, and 40 of
  them have too little func setup for a buffer to mend it. The locked entry
  is taken to misstate the requirement here and is not changed; the row
  stays open until it is settled.
* Closed at global route, open after it: the crossbar outputs and the beat
  window. The crossbar registers and the other registers behind each beat
  have a clock branch of their own from the pin since 5645628, which holds
  them within 25.4 ps, against up to 42 ps of tap error before (*Crossbar
  branch*). Since bef2c9f the branch is 85 ps ahead of the register mean,
  the crossbar registers sit beside their port buffers as the plan says,
  and the scan chains take the branch's registers last (f6f56a5). Run r7b
  of that flow met setup and hold at global route; the worst crossbar
  output kept 0.9 ps there. Runs r6c (branch 65 ps ahead, -64.6 ps) and r7
  (85 ps ahead, registers where placement left them, -58.7 ps after setup
  repair on `xb_sel[45]`) show what each change gave.
* Open: the clock tree's mean insertion, 243.7 ps at SS in run r3 and
  265.9 ps in run r7b against the plan's 200; why it rose with the branch's
  registers taken off the register tree was not found. Three attempts are
  recorded (*Clock tree levels and stray registers*): larger clusters (242.4 ps), a gated side in fewer stages
  (239.2 ps) and folded branch levels (231.2 ps); the last two were tree-only
  runs whose repair stopped on buffers removed through the database.
* Runs r7c and r8 rebuilt the layout from the committed files on new
  machines whose build folder started empty: every figure read up to the
  clock tree equals run r7b's (133,384 cells after synthesis; placed setup
  0.0 ps; tree setup -11.7 ps at SS and hold -18.0 ps at FF; mean insertion
  265.9 ps). Run r8 went on to global route, detailed route, fill, the ECO
  and the whole sign-off run; on its machine each stage took about half of
  run r7c's time (*Rebuild of run r7b on a new machine*, *Global route
  without a nested incremental session*).
* Run r9, the first `make signoff` from a clean checkout (037a4ac), never
  ended: its session stopped with the ECO's second route running, and the
  next session found a new machine with no build folder (*Full run from a
  clean checkout*). Up to the scan stitch its databases equal run r8's byte
  for byte; its tree repair read setup -11.1 ps at SS and hold -18.2 ps at
  FF, its detailed route ended with 0 violations (2 h 19 min, 47.4 GB), and
  its extracted routed database read setup -21.5 ps and hold -4.8 ps before
  the ECO. The figures in the table above stay run r8e's.
* Run r10 (flow 5ecf344), from an empty build folder on a machine that
  takes 1.3 to 2 times run r9's time per stage, tried a tree hold margin of
  0. Its tree read setup -11.1 ps and hold -36.5 ps at FF (-36.9 ps with
  the shift paths, against -19.8 ps with run r9's 10 ps), and global
  route's hold repair, which routes each buffer as it goes in, was still in
  its first round after almost three hours, so the run was stopped and the
  margin set back to 10 ps (3858075). Run r10b restarts from the scan
  stitch and cannot end within the session that started it (*Full run
  r10*).
* Run r11 is the first layout of the current RTL (a543993), by `make
  signoff` from an empty build folder on a machine of run r10's kind. Its
  tree stage met hold (1.1 ps at FF, 0.7 ps with the shift paths) and left
  setup at -6.3 ps at SS, where runs r9 and r10 left hold at -18.2 and
  -36.5 ps. Global route ended with no overflow, setup met and hold at
  -8.7 ps at FF, in 95 minutes. Detailed route was in its first pass when
  the session ended; at this machine's pace the whole run takes about 11
  hours, longer than a session (*Full run r11*).
* Run r12 (ea59720, then c52134c) lays out RTL a543993 again with every
  stage on 14 threads. Up to global route every figure equals run r11's
  and each stage's time is within 10% of it (global placement 2,577 s, the
  tree 3,014 s, global route 5,522 s): those stages spend most of their
  time in one to six threads, so about 3 h 55 min pass before detailed
  route on this machine kind whatever the thread count. Detailed route
  ended with 0 violations, every net routed and no antenna violation, in
  2 h 16 min on 14 threads at a peak of 49.0 GB with swap in use. The
  extracted routed database read setup -42.0 ps at SS (TNS -12.2 ns) and
  hold -7.8 ps at FF; the ECO's flavour swaps brought its setup paths
  within its margin and it kept 195 hold buffers, and its route was
  running when the session ended, so run r12 has no sign-off (*Full run
  r12*).
* Run r13 (a76e06a, and the ECO of 7334e8b) laid out RTL a543993 on a
  faster machine, with every figure up to detailed route equal to run
  r12's. Its first ECO failed its slew check on 20 far pins of two
  wire-bound nets; the ECO now buffers such a net's far pins (7334e8b), and
  the second ECO passed every check (setup 1.9 ps at SS, hold 1.3 ps at FF
  by its own extraction, 2 slew and 195 hold buffers). The machine was shut
  down while the hand-off views were written, so run r13 has no sign-off
  (*Full run r13*).
* Run r14 lays out RTL a543993 from a clean checkout of 43a58ef (the flow
  of 7334e8b). Up to global route every figure equals run r13's; its
  detailed route ended with 0 violations in six passes where run r13's
  took eight, and the extracted routed database read setup -42.3 ps at SS
  and hold -8.6 ps at FF. The ECO's flavour swaps left no pin over the
  slew limit and brought the setup paths within its margin, and it put in
  180 hold buffers. Its route of the whole die then stopped three times
  with DRT-1231, each time on a scan flip-flop's SI or SE pin that the ECO
  had not touched, and its fourth and last route ended with 1,209
  violations, 900 of them on clock nets, so the ECO failed and run r14 has
  no sign-off (*Full run r14*).
* Open: the ECO's route of the whole die. After a DRT-1231 stop it
  releases the named pin's net and routes again in the same session; run
  r8e (with its stop's pin named in `eco(release_pins)`) and run r13
  ended clean, run r14 stopped three times and its fourth
  route came to rest at 1,209 violations. The cause is not found.
* Closed: the RAM grid's via stacks have 8 cut rows since 9f1676c; run
  r7b's routed database has no DRC marker.
* Open: detailed routing needs more than 40 GB. It ran on 8 threads from
  a439122 to run r11 and runs on 14 since ea59720; it
  refuses to start below 50 GiB of free memory and swap, so a
  machine of 47 GiB needs a swap file (*First routing pass*, Memory guard).
  Run r7b's route reached 43.1 GB in its first pass (52,257 violations,
  60 minutes, 61% of them on M2) and 46.9 GB in its second (10,361 left
  after 76 minutes); run r8's, on a faster machine, 43.1 GB and 46.3 GB
  (51,933 and 10,101 violations) in 1 h 55 min. The second pass's markers lie mostly in the south band
  of the egress trackers and crossbar pins, the matcher's centre column and
  the north band; 4.6% lie at the RAMs (*Detailed route of run r7b*).
  An ECO's detailed route runs over the whole die as well: for 13 new
  buffers on run r8 it peaked at 47.8 GB with swap in use, about 20 minutes
  for each of its first two passes (*Hold buffers in the ECO on run r8*).
  A probe of the router's pin access alone on run r10's tree database
  peaked at 1.0 GB (21 min 30 s on 4 threads). In run r11 the router's own
  lines read 2.4 GB after pin access and 5.2 GB after track assignment,
  and then 13.9, 29.9 and 40.5 GB at 10, 30 and 80% of the first routing
  pass, so the memory is taken by the routing pass as it covers the die
  (*Full run r11*, Detailed route memory).
* Open: extraction correlation at the 95th percentile on M4-M5 (26.7%) and
  M6-M7 (29.0%) against 25% in run r8e (26.8% and 29.0% in run r8, 27.0% and 29.0% in run r7b, 30.1% and
  28.2% on the first routed database), led by coupling that one capacitance per layer can't follow
  (*Extraction correlation fit*, *Sign-off of run r7b*).
* Closed on run r8's ECO database: the hand-off views. The timing models
  now read within 0.01 ps of flat timing at SS, TT and FF, against 115.3 ps
  at SS before: each output has arcs of its longest and its shortest path,
  and the input arcs hold the block's own OCV (*Hand-off timing models
  measured in their own session*). The check measures the ports at the
  conditions that the models are measured at; away from them (30 ps edges,
  30 fF loads) the models read within 1.3 ps at SS, and TT and FF were not
  tried there. The views are committed in `views/` from run r8e's ECO
  database, which is not signed off (SIGNOFF OPEN).
* One surviving mutant (u_credit.g_port[7].debit_valid stuck at 1) was read
  and is equivalent: with no grant to the port, the forced debit is a debit of
  zero on class 0, which leaves every counter and flag as it was and only
  keeps the port's clock gate open. The mutant check passes with it.
* `make ci` (`.ci/run`) took 70 minutes on a clean clone of 4edf21d with an
  empty HOME, on a machine of 15 cores at 2.0 GHz with run r11 beside it,
  about 32 minutes on a faster machine alone (030a98f), and 37 minutes on a
  clean clone of 43a58ef beside the first stages of run r14, against an
  aim of 20. Most of it is timing-driven global placement of about 150,000
  cells; the bench, coverage and mutants took 11 minutes and the reset
  reach check and its self-test 2.
* The cell count is 2.6 times the first estimate of 50,000. The
  specification's limits now plan 128,000 cells, the first synthesis count
  at `ITERATIONS` = 2. Synthesis of the frozen RTL gave 128,094, of
  e1b62f5 133,384 and of the current RTL 133,107 (run r11; *First synthesis
  count*, and the plan's size section).

Using the repository
--------------------

You need the tools of the design machine on `PATH`: `signoff` (the project's
sign-off command), `yosys` (with `read_slang`), `openroad`, `verilator`,
`iverilog` and `klayout`, and the OpenROAD flow scripts' ASAP7 platform under
`$FLOW_HOME` (read only, for the kit's LEF, Liberty and layer set-up).

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that continuous integration runs |
| `make bench` | the testbench runs on the RTL (Verilator) |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow to detailed placement, one stage at a time, each with its own database |
| `make scan_stitch`, `make cts`, `make grt`, `make drt`, `make finish` | scan chains, clock tree, global and detailed routing, fill and GDS |
| `make eco`, `make handoff` | the timing ECO on the routed database, and the hand-off views in `build/handoff` |
| `make handoff-install` | copies the small hand-off views and the manifest of the large ones into `views/` for committing |
| `make cell-lists` | writes the cell lists in `flow/cells/` from the installed kit |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-scripts`, `make check-scripts-selftest` | the project's own checks, and each of them on its bad input |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the own checks (hours; not in CI) |

The test command is `make ci`. It runs the cell list check (`make
check-cell-lists`, which runs the generator again and compares its output
with the committed lists), `signoff run signoff/sched.toml --only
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
those stages. The stages to placement run on `THREADS` (14)
and the later ones on `LATE_THREADS` (14), with detailed routing pinned to 14
threads in the flow settings, so that a run repeats exactly; one run has the
machine's 15 cores to itself. Detailed routing
of this design needs more than 40 GB of memory and refuses to start with
less than 50 GiB of free memory and swap together, so a machine of 47 GiB
needs a swap file of about 16 GiB or more (see "Status").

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

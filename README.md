Sousel-SCHED
============

Sousel-SCHED (`sched`) is the packet-mode crossbar scheduler of a 16-port
PCIe 6.0 and CXL switch. It matches 16 ingress ports to 16 egress ports with
an iterative request, grant and accept matcher, holds each match until the
whole TLP has crossed the crossbar datapath, tracks header and data credits
per egress port and class, and is configured over a byte-wide register ring.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 descriptor RAMs,
through the project's own Yosys and OpenROAD Tcl flow.

![Placed layout](runs/layout_placed.png)

The picture is the detailed placement of RTL 8767c55 with the flow of
b0d533e (run "detailed placement 3" in `runs/runs.rst`): ingress units blue, egress trackers orange,
matcher green, credit tracker magenta, register file and ring node cyan, RAMs
yellow.

The block is **not signed off**. The design is placed within the placed
timing target; clock tree, routing and the full sign-off run are still open
(see "Status").

Targets and results
-------------------

Figures below come from the runs named, on the commit given. "Open" means
the figure has not been measured on this commit yet.

| Target (specification) | Limit | Measured | Run and commit |
|---|---|---|---|
| Crossbar utilization, workload run | at least 100% | 100.00% | `signoff run --only bench`, e428557 |
| Rematch slack, iterations + 6 - rematch cycles | at least 0 | 2 + 6 - 7 = 1 | `signoff run --only bench`, e428557 |
| Matching iterations `ITERATIONS` | 2 to 4, nearest 50,000 cells | 2 | first synthesis, `runs/synth_count.rst` |
| Standard cells | about 50,000 planned (locked ceiling 100,000) | 122,043 at N = 2 | `make synth`, aba825c |
| Testbench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench`, e428557 |
| Line and branch coverage | 90% | passed | `signoff run --only coverage`, e428557 |
| Mutants caught | 26 of 30, 14 of 20 in control | passed | `signoff run --only mutants`, e428557 |
| Placed setup slack at SS, `func`, ideal clocks | no worse than -55 ps | -46.3 ps (TNS -4.86 ns); hold at FF -14.6 ps before hold repair | `make place`, RTL 8767c55, flow b0d533e |
| Core clock after routing at SS with OCV | 1.111 ns, hold also at FF | open | not routed |
| Static IR drop per rail | 2% | open | not routed |
| SLVT share of instances | at most 32% | 16.4% after the scan swap | `scripts/vt_share.tcl` on `1_scan.odb` |
| Outline | 1.5:1 at 50% utilization | 164.2 x 246.2 um die, 50.0% | `make floorplan`, RTL 8767c55, flow b0d533e |
| Release to new select, uncontended | N + 6 cycles (8) | 7 | `signoff run --only bench`, e428557 |

Status
------

* Closed: the specification, the plan, the review table, the RTL of every
  unit at full size, the reference model and the testbench (12 runs, all
  passing, with coverage and mutants), and the flow through placement with
  its checks.
* Open: the clock tree, routing, GDS and a whole sign-off run. The worst
  placed paths are the crossbar inputs, timed before the clock tree without
  the capture insertion that their budget against the clock pin counts on.
  Scan chains are not stitched yet, and hold is not repaired before the
  tree. The clock tree, routing, finishing and ECO stages are
  written (`flow/scripts/cts.tcl` onwards) and have been tried on copies of
  earlier checkpoints only.
* `make ci` takes about 40 minutes on this machine against an aim of 20,
  most of it in timing-driven global placement (clean clone with an empty
  HOME, commit b0d533e).
* The cell count is 2.4 times the plan's estimate of 50,000, and above the
  100,000 that the specification's limits name as the ceiling; sign-off's
  size bar (1.5 times the limit) holds. The count by
  unit and the reasons are in `runs/synth_count.rst` and in the plan's size
  section. No function was added or cut to move it.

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
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow, one stage at a time, each with its own database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | every stage, then the whole `signoff run` (hours; not in CI) |

The test command is `make ci`. It runs `signoff run signoff/sched.toml --only
lock,design,bench,mutants`, the flow through global placement with its
checks, `signoff run --early` on the placed database, and the floorplan and
scan check together with its bad-input case.

Build results go to `build/`, which is not part of the repository.

Documents
---------

* `doc/interface.rst`: the specification of ports, formats, registers and
  behaviour, including what happens where requests meet on one resource.
* `doc/plan.rst`: the block plan, with units, budgets, clocking and floorplan.
* `doc/design_review.rst`: the review table and the test or run that covers
  each finding.
* `doc/integration.rst`: integration notes.
* `runs/`: the table of flow runs and a record of each run that decided
  something.

Sign-off
--------

The design is one flat level, `sched`, so there is no level below it.
`signoff run signoff/sched.toml` judges it against the specification's
limits in `signoff/sched.limits.toml`. Only SIGNOFF PASS counts as signed off.
Every check that fails today stands with its figure in `signoff/pending`.

Full run r10
============

Run r10 is the second run of the whole flow by `make signoff` from a clean
checkout with an empty build folder, on a new machine: run r9's machine and
build folder were gone at the start of this session (*Full run from a clean
checkout*, End of the run). It carries three changes against run r9:

- The tree stage's hold margin is 0 (it was 10 ps; d875ba4).
- Global route repairs setup, then hold, once more after its last slew
  repair (d875ba4; the code made into one procedure per step in 5ecf344).
  On run r9 that slew repair took setup from 0.2 to -23.0 ps at SS with no
  repair after it.
- The ECO's detailed route may start again up to three times after
  DRT-1231, each time with the named pin's net unrouted, and run r9's scan
  input is released from the start (d875ba4).

How it ran
----------

`git clone` of main at d875ba4 into a new folder, its `build` a link to an
empty folder under /var/cache, and `make signoff` with the committed thread
counts (8 for every stage), started at 22:48 UTC. The clone was brought to
5ecf344 at 23:25, during global placement; that commit changes only the
global route script's form. The machine has 15 cores, 47 GiB of memory and
a 24 GiB swap file made by hand; nothing else heavy ran beside the flow.
`scripts/stage_memory.sh` sampled each flow process's peak resident memory
every 20 s.

This machine is slower than run r9's: each stage took 1.3 to 2.0 times as
long for the same work.

Stage times and memory
----------------------

Stage time is each stage's own `.time` file; memory is the sampler's
largest VmHWM, in GB, as `scripts/stage_memory.sh --summary` prints it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (run r9)
     - Peak memory
   * - synthesis
     - 254 s (157 s)
     - 1.6 (yosys-abc), 0.7 (yosys)
   * - floorplan
     - 57 s (36 s)
     - 1.9
   * - scan swap
     - 37 s (25 s)
     - 0.7
   * - power grid
     - 144 s (86 s)
     - 2.3
   * - global placement
     - 2,329 s (1,146 s)
     - 3.1
   * - detailed placement and repair
     - 1,492 s (1,015 s)
     - 4.7
   * - scan stitch
     - 283 s (208 s)
     - 2.0
   * - clock tree and its repair
     - 3,377 s (1,998 s)
     - 3.2

Placement and tree
------------------

Placed setup at SS 0.0 ps, hold at FF -14.5 ps (432 endpoints), as runs r3,
r8 and r9. For comparison with later runs, `sha256sum` of the databases::

    be03261783bed6d798499e6fb72528ee8f1c68a757643cdfff59c09501d870c6  3_place.odb
    3716cc1671d47d4b416d908e5e2093d06e5b707ab46fc26618f556906784ea5a  3_stitch.odb
    cdf451a6a37bc8f440896ff929ebe5bf7394362b5ee4bc2977cf887ffc0f463f  4_cts.odb

The tree is run r9's: mean insertion 265.9 ps at SS, crossbar registers
192.2 to 204.8 ps, port registers within 29.6 ps of the mean, RAM clock pins
within 19.6 ps of their unit, the branch's 800 registers at 185.1 to
205.0 ps at SS. From the stage's report::

    Timing after repair
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss            -11.1          -57.4        -18.6          -71.1
      ff            143.7            0.0        -36.5        -1966.7
      hold WNS at FF with the shift paths -36.9 ps

Setup is run r9's worst figure (-11.1 ps), with less total (-57.4 against
-135.2 ps), since fewer hold buffers follow the setup repair. Hold is
worse: with a margin of 0 the repair kept 72 hold buffers and stopped with
RSZ-0066 at -36.9 ps on `u_egress_gen[14].u_egress.in_release[14]_reg/D`,
an egress tracker's register behind a crossbar beat input, where run r9's
repair with 10 ps left -18.2 ps. The change was made on the reasoning that
the tree's hold repair is bounded by the beat inputs and not by its
margin; this run shows that the margin moves the figure, and in the wrong
direction for the stage margin check: against run r8e's sign-off hold of
1.8 ps the tree now reads about 38.7 ps pessimistic, where run r9's would
have read 31.6 ps, both outside the window of 0 to 30 ps.

A probe on the tree database (placement parasitics, as the stage times
them) read the worst hold path. The eight worst hold endpoints at FF all lie
in egress tracker 14 (`in_release[14,4,0,3,2,8,5]` and `active_input[7]`,
-36.5 to -24.5 ps); the worst comes from `xb_beat_sent[14]`::

    xb_beat_sent[14] (in)                                     1.2
    hold29860, hold29855, hold29861 (BUFx2, R)               37.5
    _246480_ (BUFx12f, SL)                                    46.7
    hold29856 (BUFx8, R), fanout 29, 51.2 fF                  70.0
    _246582_ (NAND2x1) -> hold33420 (BUFx2) -> _246584_ (NAND2x2)  105.4 at D
    clock at the register: branch, 138.3 ps at FF; hold 141.9 ps required

The same register's worst setup path at SS (from
`u_regs.release_distance[2]_reg`, not the beat) keeps 23.8 ps, and one
BUFx2 costs about 28 ps at SS, so no hold buffer fits in front of the D
pin; what is left is the beat's own stem, whose 29 loads carry the setup
of the tracker's other registers. Why run r9's repair, with its 10 ps
margin, reached -18.2 ps was not read: run r9's database is gone. The probe
script is not part of the flow; it loads the database as the late stages
do, estimates placement parasitics and runs `report_checks` to and from the
pin named here.

Global route
------------

No overflow before repair. Before repair the stage read setup -113.9 ps at
SS and hold -49.4 ps at FF (-28.6 ps at SS), against run r9's -90.2 and
-45.1 ps. The stage's log is written through a pipe and its lines arrived
late; those that came out when the run was stopped give its first round:

- the slew repair: 43 slew violations, 58 buffers in 34 nets, 11 resized;
- the setup repair found 2,903 endpoints below the margin (-131.4 ps) and
  ended at -23.7 ps (TNS -133.9 ps, 42 endpoints) with 157 buffers, 2,095
  cells resized (1,849 of them by flavour), 124 pin swaps and 3 clones;
- the hold repair found 4,271 endpoints below its 10 ps margin, worst
  -55.2 ps on `u_ingress_gen[8].u_ingress.issue_need[5]_reg/SI`, and was
  still working when the run was stopped at 04:00 UTC, almost three hours
  after the stage's first repair began (01:08 UTC). Three stack samples at
  04:00 found it in `RepairHold::repairEndHold`, one of them inside
  `makeHoldDelay`, which updates the parasitics through the global router's
  `updateDirtyRoutes`: each hold buffer is routed as it goes in.

Run r9's whole global route stage took 51 minutes, and the tree that it
started from had left hold TNS at -380.1 ps where this run's tree left
-1,966.7 ps, so most of the hold work moved from the tree, which repairs
on placement parasitics, to global route, which routes every buffer. With
the first round's hold repair this far from its end, and detailed routing
about four and a half hours at this machine's pace behind it, the run was
stopped and the tree's hold margin set back to 10 ps (3858075).

Run r10b
--------

`make signoff` in the same folder at 3858075, started at 04:00 UTC. Since
the late settings changed, every stage from the scan stitch on runs again;
the stages before it are kept. The scan stitch gave run r10's database
byte for byte (same `sha256sum`, 318 s), and the tree stage started at
04:05 UTC. It cannot end within this session.

Pin access memory, a probe beside the run
-----------------------------------------

Detailed routing needs more than 40 GB on this design (*Full run from a
clean checkout*), and where that memory goes had not been measured. While
global route ran, a probe ran the router's pin access alone on this run's
tree database, on 4 threads, outside the flow::

    read_db 4_cts.odb
    source flow/tech/routing_layers.tcl   (after the flow's settings)
    set_thread_count 4
    pin_access -verbose 1

It read 168,783 instances and 163,779 nets, found 1,076 unique instances,
and built a region query whose largest layers are V1 (3,722,663 shapes,
the cuts of the M1 to M2 rail vias) and M1 (2,799,897). Pin access took
21 min 30 s and ended at 883 MB, with a peak of 984 MB by the router's own
line and 1,007,312 kB by `/usr/bin/time -v`::

    [INFO DRT-0267] cpu time = 01:25:57, elapsed time = 00:21:30, memory = 883.41 (MB), peak = 983.70 (MB)

No pin was left without an access point (no "No access point" line in the
log). Two things follow. The design's shapes and its pin access cost about
1 GB, so the router's 40 GB and more are spent after pin access, in track
assignment or the detailed routing passes; the next route's own memory
lines (DRT-0267 after each step) will show which. And the scan inputs that
stopped the ECO's route with DRT-1231 on runs r8 and r9 have access points
on the tree's database, so they lose them later, on the routed database
with the ECO's changes, which fits the pins' nets being routed again from
scratch as the stage's retry does.

Not yet run
-----------

Run r10's global route was stopped in its first round, and run r10b
starts again from the scan stitch, so detailed route, fill, the ECO, the
hand-off views, the whole sign-off run and the project's own checks have
not run on either. At this machine's pace the stages from the scan stitch
to global route take about two and a half hours with run r9's tree margins, and
detailed route alone about four and a half hours (run r9's 2 h 19 min,
times the 2.0 of global placement), so run r10b cannot end within this
session. If its build folder is kept, `make signoff` in a checkout of main
resumes from the first stage not done, as long as the late settings and
scripts are unchanged since 3858075. `views/` and `runs/signoff.csv` stay
run r8e's.

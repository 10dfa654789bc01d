Full run from a clean checkout (run r9)
=======================================

Run r9 is the first run of the whole flow by `make signoff` from a clean
checkout with an empty build folder: every stage from synthesis to GDS, the
ECO, the hand-off views, the whole sign-off run with `--record` and the
project's own checks. It carries two changes of 037a4ac against run r8e:

- The tree stage's setup margin is 0 (it was 40 ps). On run r8 the tree
  stage's setup with its margin read 56.8 ps more pessimistic than sign-off,
  outside the specification's window of 0 to 30 ps (Stage margins in the
  plan).
- The ECO aligns the ports' hold at FF again after its route, from the
  constraints' own min delays. Run r8e's ECO kept the shift measured before
  the route, and its final hold read -0.1 ps where a fresh session read
  1.3 ps. On run r8e's ECO database, a probe that ran the alignment twice
  read 1.31 ps both times.

How it ran
----------

`git clone` of main at 037a4ac into a new folder, its `build` a link to an
empty folder under /var/cache, and `make signoff` with the committed
thread counts (`THREADS` = 8 up to the scan stitch, `LATE_THREADS` = 8
from the tree on). The machine had 15 cores, 47 GiB of memory and a
24 GiB swap file made by hand, which the repository does not hold. The
run started at 15:24 UTC and nothing else ran on the machine during the
detailed route.
`scripts/stage_memory.sh` sampled each flow process's peak resident memory
(the kernel's VmHWM) every 20 s; the late stages also print their own peak.

Stage times and memory
----------------------

Stage time is each stage's own `.time` file; memory is the sampler's
largest VmHWM, in GiB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 157 s
     - 1.6 (yosys-abc), 0.7 (yosys)
   * - floorplan
     - 36 s
     - 1.5
   * - scan swap
     - 25 s
     - 0.7
   * - power grid
     - 86 s
     - 2.3
   * - global placement
     - 1,146 s
     - 3.1
   * - detailed placement and repair
     - 1,015 s
     - 4.9
   * - scan stitch
     - 208 s
     - 2.0
   * - clock tree and its repair
     - 1,998 s
     - 3.2
   * - global route and its repair
     - 3,037 s
     - 4.9
   * - detailed route
     - 8,365 s
     - 45.2 (47.4 GB by the stage)

The stages up to the scan stitch gave the same databases as run r8, byte
for byte (`cmp` of 3_gpl.odb and 3_stitch.odb against run r8's, and
`sha256sum` of the synthesized netlist), so the flow repeats exactly at
these thread counts on this machine. Detailed placement took 1,015 s
against run r8's 745 s for the same result.

Clock tree
----------

The tree is run r8's: mean insertion 265.9 ps at SS, crossbar registers
192.2 to 204.8 ps, port registers within 29.5 ps of the mean, RAM clock
pins within 19.6 ps of their unit, the branch's 800 registers at 185.1 to
205.0 ps at SS. Its repair, towards a setup margin of 0 in place of 40 ps,
left setup -11.1 ps at SS (TNS -135.2 ps) and hold -18.2 ps at FF (TNS
-380.1 ps; -19.8 ps with the shift paths), against run r8's -11.7 ps and
-18.0 ps. The repair is bounded by its move count (500) and not by the
margin, so the stage's figure moved by 0.6 ps while the margin it carries
fell by 40 ps. From the stage's report::

    Timing after repair
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss            -11.1         -135.2         12.8            0.0
      ff            143.7            0.0        -18.2         -380.1

Global route
------------

No overflow at any step (M3 the fullest at 63.6%). From the stage's
report, in ps::

    step                               setup WNS SS   hold WNS FF
    before repair                           -90.2         -45.1
    after repair round 1                    -17.6           2.5
    after repair round 2                      0.2           9.5
    after the last slew repair              -23.0           9.9

The last slew repair put 36 buffers on 21 nets and cost 23.2 ps of setup,
which no repair after it takes back at this stage (run r8: 1.8 ps). The
stage has no setup repair after its last slew repair. This is a weakness of
the stage, listed here; the ECO repairs setup on the routed database.

Detailed route
--------------

0 violations and every net routed, in 2 h 19 min at a peak of 47.4 GB
(run r8: 1 h 55 min, 47.4 GB). Violations after each pass, with the pass's
time::

    pass                        violations    time
    pin access                                 6 min 49 s
    1                               41,934    36 min 3 s     42.9 GB peak
    2                                9,865    45 min 33 s    46.3 GB peak
    3                                7,839    29 min 30 s
    4                                  300    14 min 13 s
    5 to 7                          35, 4, 0   4 min 45 s

The route's memory is as in run r8 and still misses the aim of 32 GB; the
machine's swap file is what lets it finish.

Fill, extraction and GDS
------------------------

The finish stage took 378 s at a peak of 5.8 GB. The flow's extraction of the
filled database read setup -21.5 ps at SS and hold -4.8 ps at FF (run r8:
-37.0 ps and -7.1 ps by the same stage).

The finish stage's own clock report on the routed database reads a mean
insertion of 277.9 ps at SS, crossbar registers at 198.3 to 213.8 ps, port
registers within 45.3 ps of the mean and RAM clock pins within 38.4 ps of
their unit (all its checks passed); after the tree the same figures were
265.9, 192.2 to 204.8, 29.5 and 19.6 ps.

ECO
---

From the stage's log, on the extracted routed database:

- 215 cells swapped to a faster flavour for setup in 10 rounds (797 paths
  below 5 ps at SS in the first round, 4 in the last), and 11 swapped to a
  slower one for hold; the worst hold was still -4.8 ps after the swaps.
- 35 hold buffers kept in three rounds (33, 2, 0), worst hold after them
  2.1 ps on the estimate; 64 nets touched, and the scan input named by
  `eco(release_pins)` (run r8's) routed afresh as well.
- The route's first two passes over the whole die took 23 min 25 s and
  22 min 45 s (345 and 313 violations, 47.8 GB peak with swap). In the
  third pass the router stopped with DRT-1231 on another scan input,
  `u_ingress_gen[2].u_ingress.head_slot[30]_reg/SI`, which no buffer
  touches. The stage's retry took that pin's net's wires off and started
  the route again, which costs another full route of the die.
- The second route's first pass took 24 min 8 s and left 658 violations
  (the first route's left 345). Its later passes had not ended when this
  session's time ran out (22:07 UTC), and the stage allows one retry only:
  a second DRT-1231 would stop it with an error.

Weakness, listed: `eco(release_pins)` names the pin that stopped run r8's
ECO, and on run r9 another scan input of the same kind stopped it. Each
such stop costs a route of the whole die (about 50 minutes here). The pins
that the router leaves without an access point on a routed database are
not known before the route; which property of these scan inputs causes it
was not found.

Not yet run
-----------

At the time of this record the ECO's second route is running (from about
21:16 UTC; its first pass ended at 22:06), and the hand-off views, the whole sign-off run and the
project's own checks come after it in the same `make signoff`. They cannot
end within this session. Their figures, and whether the stage margins after
the tree now lie inside the window, are not known yet. Run r8e's ECO
database stays the one that sign-off judged last, and `views/` and
`runs/signoff.csv` stay run r8e's until this run's sign-off has been read.
If the build folder is kept, `make signoff` in the same checkout resumes
from the first stage whose inputs changed or whose output is missing.

A weakness read from the figures so far: the stage margin check takes the
tree stage's hold with the shift paths, -19.8 ps at FF, which with the
tree's 10 ps hold margin reads -29.8 ps. Unless this run's sign-off hold
comes out below 0.2 ps (run r8e's was 1.8 ps), the post-tree hold will lie
more than 30 ps below sign-off's, outside the window. The hold repair at
the tree is bounded by the crossbar beat inputs and not by its margin, as
its figure (-18.2 ps against a 10 ps target) shows, so the margin adds
pessimism without moving the repair; lowering it takes another run from the
tree stage on.

End of the run
--------------

The session ended with the ECO's second route still running, and the next
session found a new machine: no build folder, no run log and no swap file.
Run r9's ECO database, hand-off views, sign-off and own checks therefore
have no figures, and the figures above are all that this run gave. Its
changes and the weaknesses listed here were carried into run r10 (d875ba4):
the tree stage's hold margin at 0, one more setup and hold repair after
global route's last slew repair, and an ECO route that may start again up
to three times after DRT-1231, with run r9's scan input released from the
start (*Full run r10*).

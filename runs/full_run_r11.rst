Full run r11
============

Run r11 is the first layout of RTL a543993, in which each domain's logic
takes its reset from a flip-flop without asynchronous clear, so that a reset
asserted between two edges can no longer split a register access across
bits. It is a `make signoff` from a clean checkout with an empty build
folder, on the flow scripts of run r10b (the tree stage's setup margin 0 and
hold margin 10 ps, global route's repair after its last slew repair, the
ECO's route retries). The machine was new again, with no build folder and
no swap file.

How it ran
----------

`git clone` of main at a543993 into a new folder, its `build` a link to an
empty folder under /var/cache, and `make signoff` with the committed thread
counts (8 for every stage), started at 16:17 UTC. The commits after
a543993 change documents, the reference model, the testbench and the own
checks, none of which a flow stage reads. The machine is of run r10's kind
(15 cores of 2.0 GHz, 47 GiB, a 24 GiB swap file made by hand).
`scripts/stage_memory.sh` sampled each flow process's peak memory every
20 s. Until global placement ended, synthesis runs of the reset reach check
and then a clean-checkout `make ci` (8 threads) ran beside the flow, so the
first stages' times are not clean figures.

Stage times
-----------

Each stage's time as `make` printed it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (run r10)
   * - synthesis
     - 369 s (254 s)
   * - floorplan
     - 91 s (57 s)
   * - scan swap
     - 58 s (37 s)
   * - power grid
     - 260 s (144 s)
   * - global placement
     - 2,575 s (2,329 s)
   * - detailed placement and repair
     - 1,596 s (1,492 s)
   * - scan stitch
     - 387 s (283 s)
   * - clock tree and repair
     - 3,295 s (3,377 s)
   * - global route and repair
     - 5,713 s (stopped after about 3 h)

Synthesis gave 133,107 cells (133,384 for RTL 5541789). The scan swap kept
42 flip-flops with an asynchronous clear (44 before): the logic's reset
flop of each synchronizer is now a scan flop, and the ring synchronizer has
a second port copy for `ring_out_valid`. Global placement ended at
-222.7 ps of setup (TNS -19,965.1 ps) at its density target of 0.60.

Placement and the tree
----------------------

Detailed placement left setup at -0.3 ps at SS on one endpoint (a RAM read
address behind the register file's class enables) and hold at -14.6 ps at
FF before the tree, with 152,720 cells (17,777.9 um2) at 56% utilization.
The stitch made 16 chains (15 of 868 or 869 flops on `clk`, 97 on
`ring_clk`).

The tree stage's repair, with run r10b's margins (setup 0, hold 10 ps),
ended well inside what runs r9 and r10 left::

    Timing after repair
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss             -6.3          -31.6         23.4            0.0
      ff            145.3            0.0          1.1            0.0
      hold WNS at FF with the shift paths 0.7 ps

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - Run r9 (RTL 5541789)
     - Run r10 (hold margin 0)
     - Run r11 (RTL a543993)
   * - setup WNS at SS
     - -11.1 ps
     - -11.1 ps
     - -6.3 ps (TNS -31.6 ps)
   * - hold WNS at FF
     - -18.2 ps (TNS -380.1 ps)
     - -36.5 ps (TNS -1,966.7 ps)
     - 1.1 ps (0.7 ps with the shift paths)
   * - mean insertion of `clk` at SS
     - 265.9 ps
     - 265.9 ps
     - 266.6 ps
   * - crossbar registers at SS
     - 192.2 to 204.8 ps
     - 192.2 to 204.8 ps
     - 182.1 to 201.4 ps

Why the egress trackers' beat paths, which held hold at -18.2 ps behind
`xb_beat_sent[14]` in run r9, now meet hold was not read: the RTL change
moves the core reset's source to a scan flop and the crossbar registers
about 10 ps earlier, and the placement differs from run r9's from global
placement on.

Global route
------------

Global route ended with no overflow (M3 at 61.0%, M2 at 49.6%), setup met
and hold at -8.7 ps at FF, which the ECO is left to mend::

    Timing at global route, after the last slew repair
      corner    setup WNS      setup TNS     hold WNS       hold TNS
      ss              0.0            0.0         23.0            0.0
      ff            129.2            0.0         -8.7          -56.5

Before repair it read setup -75.7 ps and hold -21.2 ps. The first setup
repair reached +0.004 ps (120 buffers, 864 cells resized), the hold repair
then took 1,239 endpoints from -27.2 to -8.7 ps and left setup at -1.8 ps,
and the second round closed setup. The last slew repair changed nothing
(9 pins over the stage's margin before and after it). The stage took
95 minutes at a peak of 5.1 GB.

Detailed route memory
---------------------

Detailed route started at 20:30 UTC with 67.8 GiB of memory and swap free.
Its own memory lines split the need between its steps: pin access ended at
2.4 GB (12 min 35 s), track assignment at 5.2 GB (1 min 18 s), and the first
routing pass then grew with its progress::

    pass 0     elapsed     memory
    10%        0:03:23     13.9 GB
    20%        0:07:33     24.9 GB
    30%        0:12:01     29.9 GB
    50%        0:23:28     32.4 GB
    70%        0:37:23     34.8 GB
    80%        0:43:34     40.5 GB

So the router's 40 GB and more are taken by the routing pass itself, not by
the design's shapes, pin access or track assignment, and they grow as the
pass covers the die. What the pass holds was not read.

State at the end of the session
-------------------------------

At the time of this record the run is in the first pass of detailed route. At this
machine's pace the whole run takes about 11 hours, more than a session, so
it cannot reach sign-off in the session that started it, and the session's
end stops the route. If the build folder
is kept, `make signoff` in a checkout whose flow files equal a543993's
resumes from the first stage not done.

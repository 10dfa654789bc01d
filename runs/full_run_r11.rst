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

Synthesis gave 133,107 cells (133,384 for RTL 5541789). The scan swap kept
42 flip-flops with an asynchronous clear (44 before): the logic's reset
flop of each synchronizer is now a scan flop, and the ring synchronizer has
a second port copy for `ring_out_valid`. Global placement ended at
-222.7 ps of setup (TNS -19,965.1 ps) at its density target of 0.60.

State at the end of the session
-------------------------------

At the time of this record the run is in detailed placement. At this
machine's pace the whole run takes about 11 hours, more than a session, so
it cannot reach sign-off in the session that started it. If the build folder
is kept, `make signoff` in a checkout whose flow files equal a543993's
resumes from the first stage not done.

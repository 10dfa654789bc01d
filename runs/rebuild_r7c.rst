Rebuild of run r7b on a new machine (run r7c)
=============================================

The machine that held run r7b's databases was replaced, and its build
folder with it. Run r7c rebuilt the layout from the committed files alone:
`make cts THREADS=8` and then `make grt THREADS=8` from a clean checkout of
ba849d5 (RTL 5541789) with an empty build folder, on a machine of 15 cores
and 47 GiB. The stages up to global route are those of run r7b (flow
bef2c9f); the shift constraints have changed since (68f17f1), and only the
sign-off stages read them.

Stage times
-----------

Each stage ran alone on the machine, 8 threads. Peak memory is given where
the stage's log records it (the stages before the scan stitch do not).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 352 s
     - not recorded
   * - floorplan
     - 79 s
     - not recorded
   * - scan swap
     - 51 s
     - not recorded
   * - power grid
     - 157 s
     - not recorded
   * - global placement
     - 2,483 s
     - not recorded
   * - detailed placement and repair
     - 1,243 s
     - not recorded
   * - scan stitch
     - 245 s
     - 2.1 GB
   * - clock tree and its repair
     - 4,364 s
     - 3.4 GB

Figures against run r7b
-----------------------

Every figure read so far equals run r7b's, so the flow repeats at a pinned
thread count on a new machine:

* synthesis: 133,384 cells;
* detailed placement: setup 0.0 ps at SS, hold -14.5 ps at FF (432
  endpoints), with ideal clocks;
* clock tree, before its repair: setup -122.8 ps at SS, hold -113.3 ps at
  FF; after it: setup -11.7 ps at SS, hold -18.0 ps at FF (-19.8 ps with the
  shift paths);
* clock insertion of `clk` at SS: mean 265.9 ps over 13,072 sinks, spread
  109.1 ps; crossbar registers 192.2 to 204.8 ps; port registers within
  28.3 ps of the mean; the branch's 800 registers up to 80.8 ps ahead.

Global route
------------

Two global routes started from this tree database side by side, 8 threads
each: the committed stage (run r7c) and, on a copy of the tree database in
a folder of its own, the same stage with a slew pass after its repair
rounds (run r7c-slew, *Slew pass after the repair rounds* below).

Both routed with no overflow (40.80% usage, 1,626,455 um) and read setup
-84.0 ps at SS and hold -32.8 ps at FF before repair (run r7b's record
gives -82.8 ps setup there). The first repair_design found 12 slew
violations and put 19 buffers on 12 nets. Both stages then stopped in the
first setup repair of round 1, at its first move, with the same error::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (184, 129) usage=65535 limit=3300

An edge's usage of 65535 is a count below zero. The flavour swap was the
first suspect, since the ECO found it crashing in the router's dirty-net
callback (*Sign-off of run r7b*), and both stages were started again with
`repair_timing -skip_vt_swap` (29e7f59). Both stopped again at the first
move of round 1's setup repair, with the same error on another edge::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (211, 427) usage=65535 limit=3300

so the flavour swap is not the cause, and the change was taken back. The
repair's first move on this machine's OpenROAD build (`26Q2`) breaks the
router's usage count while it follows the repair; why run r7b's global
route of the same scripts passed this point was not found, since that
machine's OpenROAD build was not recorded. Routing the repaired nets from
scratch after the repair, instead of following each move, is the next
thing to try. This machine therefore has no global-route database of the
current flow.

Slew pass after the repair rounds
---------------------------------

The repair rounds of the global route stage route the nets that they
repair again, and nothing read those nets' slew afterwards: run r7b's
global-route database read pins up to 461 ps by the estimate against the
320 ps limit, and sign-off 60 pins over the limit after the ECO
(*Sign-off of run r7b*). A slew repair at a 25% margin inside every round
stopped twice in the incremental route with GRT-0232. Run r7c-slew repairs
slew once, after the rounds, at a 10% margin, routes only the nets it
touched again, and checks the slew by the estimate at the stage's end.

Detailed routing was not started in this session: run r7b's took 3 h
57 min on 8 threads, more than the session had left after global route.

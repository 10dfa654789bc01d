First synthesis count
=====================

The whole block was synthesized for the first time at ``ITERATIONS`` = 3 to
take its cell count by unit, which sets the iteration count against the
plan's size estimate. The count was taken on an uncommitted working tree.

What was run
------------

``yosys -c flow/scripts/synth.tcl`` (Yosys 0.69) read every file in ``rtl/``
and mapped the flattened design for the SS corner at 1111 ps, with the LVT,
RVT and SLVT cells that the generated lists in ``flow/cells/`` leave. It took
3 min 51 s with 4 threads, of which ABC took about two minutes on one thread.
The netlist was then read into OpenROAD through
``flow/scripts/timing_setup.tcl`` in the ``func`` mode, and checked by
``signoff run signoff/sched.toml --early build/flow/synth/sched.v``.

Count by unit
-------------

Flip-flops and RAMs are counted by their instance names. Flattening renames
the logic cells, so each logic cell is counted in the unit of the first
register, RAM or port that its output reaches. The unit counts are therefore
approximate near the boundaries, while the total is exact.

=====================  =========  =======  ========  ==========
Unit                   Instances  Planned  Cells     Flip-flops
=====================  =========  =======  ========  ==========
Ingress units          16         17,000   43,558    6,720
Matcher                1          12,000   27,816    1,533
Credit tracker         1          8,000    33,178    1,856
Egress trackers        16         9,000    8,920     880
Register file, ring    2          3,000    11,918    1,482
Reset synchronizers    3                   15        6
Descriptor RAMs        16                  16
Top level                                  17
Hold buffers                      1,500    none yet
Total                             50,500   125,438   12,477
=====================  =========  =======  ========  ==========

The total holds 4,427 buffers, 2 tie cells, 19,544 inverters and 37 clock
gates. About 9,500 of the inverters follow a flip-flop, because ``DFFHQN``
and its scan twin ``SDFH`` have only an inverted output. The standard cells
take 13,921 um2, and 18,415 um2 with the 16 RAMs. SLVT cells are 18.8% of
the standard cells, LVT 11.5% and RVT 69.7%.

The count is 2.5 times the plan's estimate, and the credit tracker (4.1
times), the register file with the ring node (4.0 times) and the ingress
units (2.6 times) are furthest from it. At 50% utilization the standard
cells after the scan swap (about 14,800 um2) and the RAMs need a core of
about 38,600 um2, against the 24,000 um2 of the plan.

Timing before placement
-----------------------

The netlist was timed at SS in the ``func`` mode with ideal clocks. The kit
has no wire-load model, so nets carry only their pin loads.

==========================================================  ==========  =========
Paths                                                       Worst (ps)  Failing
==========================================================  ==========  =========
``xb_beat_sent`` through ``input_sending`` to egress units  -293.2      496
``xb_beat_sent`` to the matcher's busy flags                -46.9       32
``cr_*`` to the credit counters                             -122.4      1,704
Ports to the register file's error flags                    -164.1      16
Core reset through ``xb_sel_valid`` to its port             -54.0       16
Register to register (RAM read to a credit counter)         +267.5      0
One matcher iteration (703 ps)                              +351.9      0
Hold at FF (register to RAM write data)                     -16.7       2,225
==========================================================  ==========  =========

Every setup failure starts at an input port or ends at an output port. The
beat from one egress port reaches the select registers of every other egress
port through ``input_sending``, about 20 levels after its 720 ps input delay.
The credit return passes an adder and the debit subtractor after its 550 ps
input delay. ``xb_sel_valid`` is gated by the core reset, so the whole reset
buffer tree lies inside the crossbar output budget of 358 ps. The hold
failures are the RAM's 50 ps hold time, which hold repair covers.

Iteration count
---------------

The same RTL was synthesized at the other allowed iteration counts.

==========  ========  =========  ===============
Iterations  Matcher   Total      Cell area (um2)
==========  ========  =========  ===============
2           22,352    119,749    13,301
3           27,816    125,438    13,921
4           33,294    131,193    14,491
==========  ========  =========  ===============

Each iteration adds about 5,500 cells. By the plan's rule N = 2 comes
nearest 50,000 cells, but it removes only 4.5% of the block, so no allowed
value brings the count near the estimate that the outline was derived from.

Unchecked
---------

The ``shift`` mode was not timed here, and no figure above includes wires or
a clock tree. The early sign-off run passed its lock, sdc, constrained and
exceptions checks (SIGNOFF PARTIAL) and noted that ``rst_n`` and
``ring_rst_n`` are timed by ``set_max_delay`` alone.

Sousel-SCHED block plan
=======================

`sched` is the packet-mode crossbar scheduler of the 16-port PCIe 6.0 and CXL
switch. It matches 16 ingress ports to 16 egress ports, holds each match until
the whole TLP has crossed the crossbar datapath, and tells each ingress port
which descriptor to send next. A matching round starts in every cycle of the
900 MHz core clock and can make up to 16 matches. You find the ports, the
descriptor format, the registers, the pipeline and the reset behaviour in
*Sousel-SCHED interface*. This plan gives what you need to implement and
integrate the block, which is its units, budgets, clocking and floorplan.

The block is built flat as one level, `sched`, in ASAP7. It holds about
50,000 standard cells and 16 descriptor RAMs. The matcher's request and grant
wiring is all-to-all, and the read paths of the 16 RAMs converge on the egress
and credit trackers. A partition boundary would cut these paths, which is why
no level sits below `sched`.

The sizing parameter `ITERATIONS`, written N below, is the number of matching
iterations per round. It was planned at 3, may be set from 2 to 4, and is set to 2 (see
`Size estimate`_).


Units
-----

Each unit is one module in a file of its own name. The RAM, the clock gates
and the synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 52

   * - Unit
     - Module
     - Copies
     - Holds
   * - Ingress unit
     - `sched_ingress`
     - 16
     - two-entry skid buffer, occupancy bitmap of the 64 VOQs (head valid,
       next valid, head slot), RAM addresses, request vector, class choice
       with match cancel, grant register
   * - Descriptor RAM
     - `sched_desc_ram`
     - 16
     - `fakeregfile_128x64`, both clock pins on `clk`, write mask tied to
       ones
   * - Matcher
     - `sched_matcher`
     - 1
     - busy state of every port, N iteration stages, commit check with the
       commit history of the last N edges, grant and accept pointers
   * - Reservation unit
     - `sched_reservation`
     - 1, inside the matcher
     - watch pointer and wait count of each ingress port, the single
       reservation and its pointer
   * - Arbiter
     - `sched_rr_arbiter`
     - 32 per stage
     - combinational 16-input round-robin arbiter
   * - Credit tracker
     - `sched_credit`
     - 1
     - header and data counters of each egress port and class, eligibility
       flags, one return adder and one debit subtractor per egress port
   * - Egress tracker
     - `sched_egress`
     - 16
     - active match (ingress port, remaining beats, released flag), pending
       match with its length, release decision, select register
   * - Beat select
     - `sched_beat_select`
     - 1 in each egress tracker
     - the select by `xb_beat_sent` in front of every register that the beat
       reaches
   * - Register file
     - `sched_regs`
     - 1
     - configuration registers, error flags, event counters and the core
       half of the ring handshake, on `clk`
   * - Ring node
     - `sched_ring`
     - 1
     - byte framing and the ring half of the handshake, on `ring_clk`
   * - Wrappers
     - `sched_clock_gate`, `sched_sync`, `sched_reset_sync`
     - as needed
     - ICG cell with test enable, two-flop synchronizer, reset synchronizer

The reservation unit implements the waiting limit (*Sousel-SCHED interface*,
Waiting limit). Two steady flows can otherwise keep the other pairs of their
ports out of every request matrix. The unit counts how long each ingress
port's watched pair has been wanted without a commit, and it holds at most one
reservation, which removes the competing requests of that pair's two ports
from the request matrix until the pair commits or is no longer wanted.

The match cancel in the ingress unit ends a committed match for which no class
qualifies in cycle N+3 (*Sousel-SCHED interface*, Class choice and cancel).
Only a register write between the request and the class choice can cause it.
The cancel frees both ports in the matcher from cycle N+5 on, and no RAM
read, debit, grant or select follows.

Two outputs mark the end of each domain's reset. `core_ready` is the inverse
of the synchronized core reset and `ring_ready` that of the synchronized ring
reset. Each falls as soon as its reset is asserted and rises at the edge at
which the logic behind it leaves reset, so a sender that waits for it loses
nothing.

At the top, `u_core_reset` and `u_ring_reset` synchronize `rst_n` and
`ring_rst_n` to their own clocks, and `u_handshake_reset` synchronizes
`ring_rst_n` to `clk` for the core half of the handshake.


Pipeline and rematch latency
----------------------------

The cycle numbers are those of the Pipeline table in *Sousel-SCHED
interface*. Cycle 0 is the cycle in which an egress port's count reaches the
release distance.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 0
     - The egress tracker updates its counter, decides the release and forms
       the free mask, all in one cycle. The free mask (the released ingress
       port and the egress port) is registered beside the tracker.
   * - 1
     - The registered free masks of the 16 trackers are merged and clear the
       matcher's busy flags.
   * - 2
     - Ingress units present their wants from registers. The matcher masks
       them with the free ports and the reservation and registers the request
       matrix.
   * - 3 to N+2
     - One iteration per cycle, grant then accept. Rounds in flight do not
       mask each other. The commit check at the end of cycle N+2 rejects a
       match whose port is busy or was committed at one of the last N edges.
   * - N+3
     - The ingress unit chooses the class or cancels, presents the RAM read
       address and updates the VOQ's occupancy.
   * - N+4
     - RAM read data, registered beside the RAM in the ingress unit. The
       ingress unit registers the grant.
   * - N+5
     - `ing_gnt_valid` is shown. The credit tracker debits, `PACKET_COUNT`
       counts and the egress tracker takes the pending match and length.
   * - N+6
     - `xb_sel` and `xb_sel_valid` show the match once both its ports have
       finished their previous packets.

The rematch latency, from the release to the first cycle of the new select on
an uncontended output, is N+6 cycles. This equals the specification's bound at
every N, so no spare cycle remains, and any further stage between the release
and the select breaks the bound.

=====  ========  =====  =====
N      Latency   Bound  Spare
=====  ========  =====  =====
2      8         8      0
3      9         9      0
4      10        10     0
=====  ========  =====  =====

Both spare cycles of the bound are spent where placed timing needed them.
The first is the register after the RAM read data. Global placement of the
full design showed the read data of the outer RAMs reaching the credit
tracker's debit arithmetic 351 ps late, and the register moves that wire into
a cycle of its own (run record *Placement of the first netlists*). The same
record shows the cancel, whose eligibility comes from the credit tracker,
crossing the die twice before the matcher's busy flags, so a cancel frees its
ports one cycle later, from N+5 on.

The second is the register on the free mask. Global routing of the frozen RTL
missed setup by 147 ps on paths from `xb_beat_sent` into the matcher's busy
flags and into the activation of other egress trackers (run record *Clock
tree at the RTL freeze*), and the routed database missed hold at FF by 70 ps
on the same inputs (run record *First whole sign-off run*). The beat pins are
spread along the south edge, so a beat's shortest path, into its own
tracker, and its longest, across the band to the matcher or to another
tracker, shared their first wire, and hold buffers on that wire pushed the
long paths further over setup. With the free mask registered and the holder
check taken from registers (see `Crossbar outputs`_), every path of a beat
ends in its own tracker.

Back-to-back packets need a release distance of at least the latency less
one. A distance of N+5 serves the latency of N+6, and a packet of N+6 beats
is then released at its first beat. Both figures are the least that works,
with no margin.

The debit at N+5 reaches the counter at the end of that cycle and the
eligibility flags in cycle N+7. The earliest cycle in which the same output can
be free again in a request matrix is N+8 (a packet that becomes active at the
end of N+5 releases in N+6, and the registered release clears the busy flag
at the end of N+7). The eligibility flags are therefore one cycle early. No
stage may be added between the RAM read and the debit unless the select and
the release move by the same cycle, because the select at N+6 would then come
before the debit.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode `func`
     - Mode `shift`
     - Relation
   * - `clk`
     - `clk`
     - 1.111 ns (900 MHz)
     - 10 ns
     - core clock
   * - `ring_clk`
     - `ring_clk`
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to `clk`

.. list-table::
   :header-rows: 1

   * - Mode
     - `scan_en`
     - Setup
     - Hold
   * - `func`
     - 0 by case analysis
     - SS (0.63 V, 100 C) with 5% OCV
     - SS and FF
   * - `shift`
     - 1 by case analysis
     - SS with 5% OCV
     - SS and FF

The uncertainty is 33 ps for setup and 8 ps for hold in both modes. Power and
static IR drop are taken at TT (0.7 V).

Each domain has an active-low reset, `rst_n` for `clk` and `ring_rst_n` for
`ring_clk`. Its reset synchronizer releases the reset through two flip-flops.
A third rank, taken from the second flip-flop, holds the output copies of
the reset, which gate the ready and valid outputs beside their pins, and one
copy for the domain's logic, so that all of them leave reset at the same
edge, three edges after the reset input rises. The two flip-flops and the
output copies are cleared asynchronously, so the ready and valid outputs fall
as soon as the reset input falls. The logic's copy has no asynchronous
clear and samples the second flip-flop at every edge. The logic therefore
takes the reset at the first edge after the input falls, or at the
second if that flip-flop resolves late. This keeps a reset that falls between
two edges from reaching some bits of a register, or a clock gate enable,
before an edge and the rest after it, so a register access is decided at one
edge (*Sousel-SCHED interface*, A reset and a register access).

For the same reason, an output copy reaches no flip-flop that its reset does
not clear. Besides its output, it reaches only the valid flags of a skid
buffer (through `ing_ready`), which the reset clears, and the data registers
of the skid buffer load whenever a descriptor is offered and the buffer has
room. Synthesis keeps the copies apart, since they share one input. Every
other flip-flop takes the reset as a synchronous one, because no ASAP7 scan
flip-flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs gated by its reset
   * - `clk`
     - `core_ready`, `ing_ready`, `ing_gnt_valid`, `xb_sel_valid`
   * - `ring_clk`
     - `ring_ready`, `ring_out_valid`

Both clocks must run while a reset is asserted, for at least 16 cycles of
each. The core half of the ring handshake is cleared only by the ring reset,
through `u_handshake_reset`. What each reset does on its own is specified in
*Sousel-SCHED interface*, Resets.


Timing budgets
--------------

The figures below are at SS with RVT cells from the kit's Liberty, a clock
slew of about 40 ps and the 5% OCV derate on cells and nets. They set the
structure of the design. The placed and routed figures are measured later and
recorded with the runs (see `Sign-off`_).

Register to register
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ps
     - Left
   * - Period at 900 MHz
     -
     - 1111
   * - Setup uncertainty
     - 33
     - 1078
   * - OCV on about 100 ps of clock tree that launch and capture do not share
       (5% early plus 5% late)
     - 10
     - 1068
   * - Clock-to-Q, `SDFHx1` into 2 fF (97 ps, derated)
     - 102
     - 966
   * - Setup of the capturing `SDFH` at 40 to 80 ps data slew
     - 40
     - 926

About 926 ps is left as timed, which is 926 / 1.05 = 882 ps of library delay
for logic and wire. One iteration (request mask, 16-input grant arbiter,
16-input accept arbiter, commit or mask update) is planned at 650 ps, or 683 ps
with the derate. That leaves 243 ps for the grant and accept wires in the
centre and for the fan-out of the stage registers. Two iterations would need
1,300 ps, so each iteration is a whole stage, and the stage registers of the
matcher sit together in the centre of the die.

Crossbar outputs
~~~~~~~~~~~~~~~~

The crossbar budget is taken from the clock pin, so the clock insertion delay
is part of it. `xb_sel` and `xb_sel_valid` must leave the block within
1111 - 720 = 391 ps of the edge at the `clk` pin. After 33 ps of uncertainty
358 ps remain, and they must hold 1.05 times the sum of insertion, clock-to-Q
and output buffer, so that sum is at most 358 / 1.05 = 341 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - `SDFHx1`
     - `SDFHx4` at the pin
   * - Clock-to-Q into 2 fF
     - 97 ps
     - 82 ps
   * - `BUFx4` into the 10 fF port load
     - 71 ps
     - 62 ps
   * - Sum
     - 168 ps
     - 144 ps
   * - Insertion left (341 ps less the sum)
     - 172 ps
     - 197 ps

With `SDFHx1` registers, a mean insertion of 200 ps and port registers up to
55 ps later than the mean would give 358 - 1.05 x (255 + 168) = -86 ps. The
`xb_sel` and `xb_sel_valid` registers are therefore `SDFHx4` flip-flops placed
at their pins, each driving its own `BUFx4`, which allows about 200 ps of
insertion. On the planned branches at 150 to 190 ps they keep 49 to 7 ps of
slack.

`xb_beat_sent` arrives 720 ps after the edge at the pin and is captured one
cycle later, plus the capture register's insertion. With that register at
150 ps, (1111 - 720 - 33 + 0.95 x 150 - 40) / 1.05 = 438 ps is left for the
input buffer, the wire and the logic. The pulse stays inside its own egress
tracker. It drives only the counter's next-state multiplexer, the release
compare, the select activation and the select-valid drop of that tracker, and
the 17 registers that hold its free mask for the matcher. The decrement and
the compares are computed from register outputs one cycle ahead. Another
tracker's pending match waits for this tracker's registered match to clear,
which happens in the cycle after the last beat, so no beat reaches another
tracker's activation and an ingress port that moves between egress ports
idles for one cycle.

The tracker computes the next value of each of the 49 registers that the beat
reaches twice from registers, once for a beat and once for an idle cycle,
clears both with the reset, and lets `sched_beat_select` pick one with the
beat. ABC does not know
that the beat arrives late, and it folded plain multiplexers into the compare
logic, up to 12 gates deep behind the beat. Synthesis therefore maps each
`sched_beat_select` as a module of its own and flattens it only after ABC.
The depth check (`make check-beat-depth`) holds the synthesized netlist to at
most 2 gates and 5 cells (the select and its fan-out buffers) from each
`xb_beat_sent` pin to a register, and to the registers of the pin's own
tracker.

RAM read path
~~~~~~~~~~~~~

The RAM has only a typical view (218 ps read, 50 ps setup and hold), which is
timed with a 10% derate. The figures in this table are estimates for that
reason.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ps
     - Left
   * - Period less setup uncertainty
     -
     - 1078
   * - OCV between the RAM clock pin and the capturing register
     - 10
     - 1068
   * - RAM read, 218 ps with the 10% derate
     - 240
     - 828
   * - Wire and repeaters from the farthest RAM, about 190 um (150 ps,
       derated)
     - 158
     - 670
   * - Fan-out of the 24 inward bits to the 16 egress trackers and the credit
       tracker
     - 152
     - 518
   * - Setup
     - 40
     - 478

The read data reaches the egress and credit multiplexers 550 ps after the
edge. That leaves 478 ps as timed for the 16-input multiplexer and the load,
or the debit with its saturation. A register on the read data is the fallback
if the placed paths miss, subject to the rule at the end of `Pipeline and
rematch latency`_.

The RAM's 50 ps hold, taken as 55 ps with the derate, plus 8 ps of
uncertainty, exceeds the 39 ps clock-to-Q of an `SDFHx1` at FF by 24 ps. Each
of the 1,280 RAM inputs (read and write enables, two addresses of 7 bits, 64
bits of write data, for 16 RAMs) therefore needs one or two `HB1xp67` hold
buffers of about 19 ps at FF. The estimate counts 1,500.

Port budgets
~~~~~~~~~~~~

Port registers must sit within 5% of the period (55 ps) of the mean clock
arrival. The other budgets count from that mean, and each port has a driver of
`BUFx4_ASAP7_75t_R` and a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Interface
     - Outside
     - Left inside at SS, library delay
   * - Ingress and grant, west and east
     - 500 ps
     - inputs (1111 - 500 - 33 - 55 - 40) / 1.05 = 460 ps, outputs
       (1111 - 500 - 33 - 55) / 1.05 = 498 ps
   * - Crossbar, south
     - 720 ps from the pin (in `shift`, 40% of the period, also from the pin)
     - see `Crossbar outputs`_
   * - Credit return, north
     - 550 ps
     - inputs (1111 - 550 - 33 - 55 - 40) / 1.05 = 412 ps
   * - `core_ready`, north
     - 40% of the period
     - (1111 - 444 - 33 - 55) / 1.05 = 551 ps
   * - Register ring, north
     - 550 ps on `ring_clk`
     - more than 9 ns of the 10 ns period
   * - Scan, north
     - 40% of the period in `shift`
     - 6 ns of the 10 ns period


Clock tree
----------

The `clk` tree has its root near the `clk` pin on the south edge. Its mean
insertion is at most 200 ps at SS, which follows from the crossbar budget, and
every port register stays within 55 ps of the mean. Clock buffers are LVT or
SLVT and count towards the SLVT share. Clock wires run on M5 to M7. Port
registers are not clock-gated.

The plan first hung the `xb_sel` and `xb_sel_valid` registers on the earliest
branches, at 150 to 190 ps. The first tree (see the run record *First clock
tree*) showed that these registers also capture the activation that the
beats select, and that this input path is the tighter of the two: an earlier
clock takes from the beat's setup budget what it gives the outputs. The
crossbar registers, the reset copies behind `xb_sel_valid` and the crossbar
output buffers are therefore SLVT.

The crossbar registers and every other register that a beat reaches (800 in
all) are clocked by a branch of their own. The branch starts at the `clk`
pin beside the register tree's root and is built by a second run of the
tree builder on these registers alone, so they are balanced among
themselves and the register tree keeps its own balance. Buffers at the
branch head then bring the branch's mean to its target, 85 ps ahead of the
register mean. Every register behind one beat pin is then clocked alike, so
one hold delay on the beat's stem serves all of them, and the outputs gain
what the branch is ahead. These registers lie up to 90.9 ps from the mean
after the tree (run r14), beyond the port register window, and are listed in the sign-off
configuration as clocked apart for pin timing (see the run record
*Crossbar branch*).

Before the tree is built, the tree stage moves each crossbar register, and
the gates between it and its port buffer, beside that buffer, as planned
above; placement had left them up to 58.7 um away. The loads that each
moved cell leaves in the egress logic take a buffer of their own beside it.
The scan chains take the branch's registers last, so that no chain steps
from the branch into the register tree.

The clock pins of the RAMs are hung on the register tree after it is built.
Each RAM has two clock pins of 25 fF, together the load of about 110 `SDFHx1`
clock pins. Each pair gets its own buffer, tapped where the arrival equals
that of the registers of its ingress unit. This keeps 32 heavy pins with a
typical-only view out of the tree's balance, and it keeps the hold buffering
on the RAM inputs to the figure above.

The sign-off limit on clock-pin slew at TT is 60 ps. `ring_clk` drives only
the ring node and its synchronizers, on a small tree in the north band.


Floorplan
---------

Outline
~~~~~~~

The die is a rectangle with height to width of 1.5 to 1. It is sized for 50%
utilization at the start of placement, counting the standard cells after scan
insertion and the RAMs over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - Scan flip-flops, about 12,300 at 0.3645 um2 (`SDFHx1`)
     - 4,480 um2
   * - Other cells, about 40,200 at an average of 0.08 um2
     - 3,220 um2
   * - RAMs, 16 at 8.36 um by 33.6 um
     - 4,490 um2
   * - Core at 50%
     - 24,400 um2
   * - Width and height at 1.5 to 1
     - 128 um by 191 um

The tall side carries the west and east edges, because each holds 952 pins
and the two columns of four RAMs fit along it (4 x 33.6 = 134.4 um). The
outline is fixed at RTL freeze from the measured cell area.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West and east sides
     - On each side, two columns of four RAMs. Each RAM's pin edge faces its
       own ingress unit, which sits between that edge and its port's pin
       band. The outer column stands off the die edge by a channel for the
       outer ingress units, and a second channel between the columns holds
       the inner ones.
   * - Centre
     - Matcher stage registers, arbiters and the reservation unit, between
       the two inner RAM columns.
   * - South band
     - The 16 egress trackers and select registers, beside the crossbar
       pins, and the clock root.
   * - North band
     - Credit tracker beside the credit-return pins, register file, ring node
       and scan ports.

Global placement starts every unit in its area and then leaves it free. It
spreads the initial placement by wire length unit by unit over the centre
column (from the south, the egress trackers, the matcher and the credit
tracker, which reaches into the north band), a strip along the north edge
(register file and ring node) and the channel on each RAM's pin side, and
the density-driven placement begins from there with a strong initial density
penalty. Regions that held these units packed them at 75 to 80%, because the
placer pads every cell, and nearly tripled the wire length (run record *Unit
placement by data flow*).

On the west side, RAM row r (r = 0 to 3 from the south) holds port 2r in the
outer column and port 2r+1 in the inner column. The east side holds ports
8+2r and 9+2r in the same way. The RAM's pins lie on one long edge, which is
west in the LEF, so the west RAMs are placed R0 and the east RAMs MY.

Each channel is sized from one ingress unit. A unit has about 420 flip-flops
(skid buffer 142, occupancy 192, class pointers 32, grant register 47, issue
7) and 640 other cells, plus its share of the hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Estimate
   * - 420 flip-flops at 0.3645 um2
     - 153 um2
   * - 640 other cells at 0.08 um2
     - 51 um2
   * - 94 hold buffers at 0.058 um2
     - 5 um2
   * - Cell area of one unit
     - 209 um2
   * - Area at 55% local utilization
     - 380 um2
   * - Width over the RAM's 33.6 um
     - 11.3 um
   * - Width with a 1.5 um strip kept free along the RAM's pin edge
     - about 13 um

The RAM has 210 signal pins on that edge, one every 0.16 um, so the strip
keeps M3 and M4 free for pin access. The sides take 2 x (13 + 8.36) = 42.7 um
each, which leaves about 42 um of width for the centre. The centre holds the
matcher at about 28% utilization, which leaves room for its all-to-all wires.

The bands share the 191 - 134.4 = 56.6 um of height left by the RAM columns.
The north band holds about twice the cell area of the south band (about
1,850 um2 against 880 um2), so the columns are placed to give it about 38 um
and the south band about 18 um, both near 38% utilization.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 60 12 16

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ingress and grant of ports 0 to 7, each port in a band beside its RAM
       row
     - 952
     - M4, M6
   * - East
     - the same for ports 8 to 15
     - 952
     - M4, M6
   * - South
     - `clk` and `rst_n` near the centre, crossbar ports
     - 98
     - M5
   * - North
     - credit return, register ring with `ring_ready`, `core_ready` at the
       east end beside the ring pins, scan ports
     - 295
     - M5

Each RAM row's 33.6 um of edge carries the 2 x 119 pins of its two ports. The
outer port's pins are on M4 and the inner port's on M6, each spread over the
row at about 0.28 um. The inner port's nets then stay on the layer that
crosses the outer RAM.

Tracks over the RAMs
~~~~~~~~~~~~~~~~~~~~

Over a RAM, M1 to M4 are blocked and M5 and M7 run vertically, so a horizontal
net can cross a RAM only on M6. The M8 straps of the power grid must cover no
more than 10% of the height over the RAMs, because the via stacks from M5 to
M8 under them block M6.

Each ingress unit has 57 inward nets that head for the centre: request 16,
commit 5, cancel 5, issue 7, and the 24 bits of length and credit need from its
RAM. The handle goes only back to its own unit. The other 75 nets of a unit
(eligibility flags 64, class enables 4, credit waits 4, full-VOQ wait, reset,
scan enable) come from the north band and run vertically in the channels.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Per RAM row
     - Tracks
     - Share of usable
   * - M6 tracks over 33.6 um at 0.064 um pitch
     - 525
     -
   * - Blocked under the M8 straps, at most 10%
     - 52
     -
   * - Usable at 70% of the rest
     - 331
     - 100%
   * - Outer RAM: 119 port nets of the inner unit and 57 inward nets of the
       outer unit
     - 176
     - 53%
   * - Inner RAM: 57 inward nets of each unit
     - 114
     - 34%
   * - Worst case, every net of both units across one RAM
     - 264
     - 80%

Macros are placed by a script that computes their sites and orientation from
the outline and the port order, not by the macro placer. Pins are placed by a
script that finds the ports by name, puts each interface on its edge and each
ingress port in its band.


Power grid
----------

The grid has these layers:

* M1 and M2 followpins on the standard-cell rows
* M5 straps over the RAMs, crossing their horizontal M4 supply pins
* sparse vertical M7 straps
* horizontal M8 and vertical M9 straps
* block power pins on M9

The M5 straps reach the M8 straps through via stacks of at most 8 cut rows.
M6 runs horizontally, and the ASAP7 design rule manual (M6 rules, M6.W.2)
limits its vertical width to 640 nm, so the M6 pad of a stack can be no
taller than that. Eight rows at 80 nm give a pad of 614 nm, which also keeps
the M6 tracks blocked under an M8 strap to about 10 of the 18 that it
covers.

Signal routing stops at M7. The static drop must stay within 2% of the supply
on each rail, which is 14 mV at TT (0.7 V). The block is flat with no level
below it, so this 2% is its whole share. Each RAM is taken at 2.5 mW, an
estimate, because its view is typical-only and its power figures are
placeholders. The 16 RAMs then draw 40 mW, or 57 mA at 0.7 V, about 3.6 mA
each. The power of the standard cells
comes from the workload run on the final netlist and is measured later.


Scan and clock gating
---------------------

Every flip-flop except those with an asynchronous clear, which are the two
synchronizing flip-flops and the output copies of each reset synchronizer, is
a scan flip-flop (`SDFH`). They form 16 chains, `scan_in[k]` to
`scan_out[k]`, stitched by placement after global placement. Chains 0 to 14
are on `clk` and hold about 810 flip-flops each. Chain 15 is on `ring_clk` and
holds the ring node's flip-flops, about 150, so no chain crosses a domain. No
chain starts or ends on the first stage of a synchronizer. In the RTL,
`scan_out` is tied low and `scan_in` is unused.

Each clock gate is an ICG cell behind `sched_clock_gate`, and its test enable
is `scan_en`. Clock gates are planned for each occupancy bank of an ingress
unit, each egress port's group of credit counters, each group of event
counters and the configuration registers.


Size estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells at N = 3
     - Flip-flops
   * - Ingress units (16)
     - 17,000
     - 6,700
   * - Matcher, 4,000 per iteration
     - 12,000
     - 1,350
   * - Reservation unit and cancel
     - 2,000
     - 240
   * - Credit tracker (64 counters of 12 and 16 bits, one return adder and
       one debit subtractor per egress port)
     - 8,000
     - 1,860
   * - Egress trackers and read-data multiplexers (16)
     - 9,000
     - 560
   * - Register file, ring node, counters
     - 3,000
     - 1,550
   * - Hold buffers on the 1,280 RAM inputs
     - 1,500
     -
   * - Total
     - 52,500
     - 12,260

The credit tracker shares its arithmetic, because an egress port returns
credits of one class per cycle and a held output takes at most one grant. The
reservation unit is counted from its contents: 16 wait counts of 10 bits with
their compares against `WAIT_LIMIT`, 16 watch pointers with a 16-input select
each, one round-robin choice and the request mask. The register file row is
the least certain, because its 36 event counters alone hold 1,152
flip-flops and need a 32-bit incrementer each.

`ITERATIONS` is set from 2 to 4 after the first synthesis, to the value whose
count comes nearest 50,000 cells. On this estimate the totals are 48,500 at
N = 2, 52,500 at N = 3 and 56,500 at N = 4, which favours N = 2. The measured
count decides.

.. admonition:: First synthesis

   The first synthesis of the full RTL (run record *First synthesis count*)
   gave 125,438 cells at N = 3, against the estimate of 52,500. The ingress
   units (43,558), the credit tracker (33,178), the matcher (27,816) and the
   register file with the ring node (11,918) are each two to four times their
   rows above. The flip-flop count (12,477) matches the estimate, so the
   difference lies in the logic per flip-flop. ASAP7 has no multiplexer or
   enable flip-flop, every hold and select costs logic, and about 9,500
   inverters follow flip-flops whose scan twin has only an inverted output.

   `ITERATIONS` is set to 2, which gives 119,749 cells and is the allowed
   value nearest 50,000 (131,193 at N = 4). No function was added or removed
   to move the count. The outline follows from the measured area, not from
   this estimate.


Verification
------------

The specification and a cycle-level reference model come before the RTL. The
self-checking testbench is written from the specification, apart from the RTL,
and checks every output against the model. Each run is selected with
`+test=NAME` and ends with `BENCH PASS` or `BENCH FAIL`.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - `workload`
     - A fixed permutation of uncontended flows with packets of N+6 beats or
       more at release distance N+5. Prints `FIGURE xbar_utilization_pct`
       (share of cycles in which each output sends a beat, from every
       output's first grant on), `FIGURE rematch_cycles` (from a phase at
       release distance 0, last beat to the first cycle of the new select) and `FIGURE iterations`
       (read from `CAPABILITY`). Its activity gives the power.
   * - `rematch`
     - A freed, uncontended output is selected again within N+6 cycles while
       other ports contend.
   * - `contention`
     - 1-beat packets from several inputs to one output, with credits at the
       threshold.
   * - `credits`
     - Thresholds, a return and a debit on one counter in one cycle,
       saturation, the overflow and underflow flags, `CREDIT_STALL_COUNT`.
   * - `voq_full`
     - A descriptor to a full VOQ: the stall of every class of the port,
       `ERR_VOQ_FULL` and `VOQ_FULL_STALL_COUNT`.
   * - `core_reset`
     - `rst_n` alone at random phases in mid-traffic and during a ring access
       at each handshake phase, with transfers in the first cycle of
       `core_ready`. The bench's ingress and egress models follow the
       neighbours' restart rules.
   * - `ring_reset`
     - `ring_rst_n` alone in mid-traffic and mid-frame, with a ring access in
       the first cycle of `ring_ready`.
   * - `registers`
     - Reset values, every register's access, write-one-to-clear and counter
       clearing, unmapped and read-only addresses, frames for other nodes.
   * - `idle_beat`
     - `xb_beat_sent` on an output that is not selected, and `ERR_IDLE_BEAT`.
   * - `long_distance`
     - A release distance longer than the packets, and mixed lengths back to
       back at distance N+5.
   * - `waiting`
     - Two staggered steady flows that starve the crossed pairs without the
       waiting limit, and a class disabled or a threshold raised between the
       request and the class choice.
   * - `random`
     - Random traffic, lengths, classes, credits and register writes
       (`+test=random +seed=1`).

These assertions hold in every run:

* No credit counter goes below zero.
* Each descriptor is granted once.
* Each select stays valid for exactly its packet's beats.
* No two outputs select one input.
* Every grant's packet is sent.
* No transfer completes on an edge at which its domain is in reset.
* No descriptor targets a full VOQ (all runs except `voq_full`).

The bench does not override parameters. A script of the project therefore
builds the design at `ITERATIONS` 2, 3 and 4 and runs `contention` and
`rematch` at each.

The project's own scripts cover what the sign-off command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Script
     - Checks
     - Limit
   * - Scan shift simulation
     - shifts a pattern through every chain of the scan-inserted netlist in
       mode `shift`
     - each pattern comes out intact
   * - Reset simulation (Icarus, four-state)
     - applies both resets to the netlist
     - no control output unknown after reset
   * - Undriven bits (Verilator lint, CI)
     - every signal of the RTL, read from the top with the RAM model and
       the clock gate cell
     - no bit without a driver
   * - Utilization, clock skew and insertion report
     - utilization per region, mean insertion, insertion of the crossbar
       registers and of every port register
     - mean at most 200 ps, crossbar registers at 150 to 190 ps, port
       registers within 55 ps of the mean
   * - SLVT share
     - SLVT instances over all instances
     - at most 32%
   * - Extraction correlation
     - wire capacitance from global routing against extraction, nets with
       over 20 um of routed wire, per layer pair, with the fitted layer RC
       table
     - median within 10%, 95th percentile within 25%
   * - Stage margins
     - post-CTS and post-route worst slack, margins included, against
       sign-off's
     - within 30 ps and never more optimistic
   * - Floorplan and scan targets (CI)
     - utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers
     - as in this plan


RTL freeze
----------

The RTL is frozen at commit 82918f1. The last changes before it came from the
first clock tree: the credit tracker's limit flags are registered ahead of the
error group's clock gate, and each reset copy is released from the
synchronizer's last stage. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Three changes have been made since the freeze. In the first, the free mask
of each egress tracker is registered before the matcher sees it, and the
holder check of a pending match uses registered matches only, because global
routing of the frozen RTL missed setup and hold on the beat paths (see
`Pipeline and rematch latency`_). Its review is in *Design review*, Review of
the registered release. The outline was kept. Synthesis of the changed RTL
gave 130,166 cells and 14,536 um2 of standard cells without the RAMs, 111 um2
more than the frozen RTL, which at the same scan-swap ratio is an estimated
49.9% of the fixed core area.

A second change keeps the beat as the last select in front of each register
that it reaches, because global placement of the first change (RTL eae0d7c)
missed setup by 438 ps on paths that entered 12 cells ahead of those
registers (see `Crossbar outputs`_). It computes each next value twice and
does not change the function. Synthesis of e1b62f5 gave 133,384 cells and
14,916 um2 of standard cells without the RAMs, 380 um2 more than the first
change. At 50% utilization this netlist would ask for a die of 168.48 um by
252.72 um (42,578 um2), over the die area goal of 41,854 um2. The floorplan
therefore keeps the outline fixed at the freeze, and the utilization at the
floorplan rises to 51.08% (run r3, `make floorplan`, RTL 5541789).

The third change lets each reset reach its domain's logic only at a clock
edge, because a reset that falls shortly before the edge that carries out a
register access could otherwise reach some bits of the register, or of the
read data, after that edge and the rest before it (see `Clocks, resets and
modes`_). It moves no transfer or access by a cycle. Synthesis of a543993
gave 133,107 cells and 14,975.9 um2 of standard cells without the RAMs, and
the utilization at the floorplan is 51.00% (run r14, `make synth` and `make
floorplan`).

The outline is fixed from the frozen RTL's synthesized cell area of
14,425 um2, 15,369 um2 after the scan swap, plus 4,494 um2 of RAMs, at 50%
utilization and 1.5 to 1: a core of 162.72 um by 246.24 um and a die of
167.04 um by 250.56 um (41,854 um2). The die area is a goal of the sign-off
configuration.


As built
--------

Run r14 laid out the current RTL (a543993) from a clean checkout of 43a58ef
with an empty build folder, through every stage to the filled and streamed
routed database, and the ECO of a483361 ran on that database (run r14f).
The hand-off views, the whole sign-off run and the project's own checks ran
on run r14f's ECO database (*Full run r14*). The flow scripts of a483361
differ from those of 43a58ef only in the ECO. The figures below are of run
r14 up to the filled database and of run r14f after it. Run r14f's ECO
database is the one that the hand-off views come from, and it is not
signed off (see `Sign-off`_).

.. figure:: ../runs/layout_r14f_units.png
   :width: 70%

   Run r14f's ECO database by unit, with the RAMs and the pin groups of each
   edge (taps and fill left out).

Outline and units
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Runs r14 and r14f
   * - Die, height to width 1.5 to 1
     - 167.04 um by 250.56 um (41,853.5 um2)
   * - Core
     - 162.72 um by 246.24 um (40,068.2 um2 by the floorplan stage;
       40,063.7 um2 as sign-off measures it)
   * - Utilization at the floorplan
     - 51.00%
   * - Cells after synthesis
     - 133,107 (14,975.9 um2 of standard cells, 15,940.2 um2 after the
       scan swap, and 4,494.3 um2 of RAMs)
   * - Standard cells in the ECO database
     - 163,622, of which 12.88% are SLVT
   * - Cell area, as sign-off measures it
     - 18,947.5 um2

Global placement seeds every unit in its area and then leaves it free (see
`Regions`_). In the ECO database the egress trackers fill the south of the
die between the RAM columns, above the crossbar pins, and the matcher holds
the centre column between the inner RAM columns above them. The credit tracker takes the north half above the
matcher, the register file and the ring node lie along the north edge under
their pins, and each ingress unit lies along its own edge beside its RAMs.

RAM sites
~~~~~~~~~

The 16 RAMs stand in two columns of four on each side. On the west side,
RAM row r (r = 0 to 3 from the south) holds the RAM of port 2r in the outer
column and that of port 2r+1 in the inner column, and the east side holds
ports 8+2r and 9+2r in the same way. The west RAMs are placed R0 and the
east RAMs MY, so that each RAM's pin edge faces its own ingress channel.
Each RAM has a keep-out of 1.08 um beside it and 0.54 um above and below it,
and each channel is sized for one ingress unit with a hold buffer on every
RAM input at 55% local utilization (*Flow settings of sched*, Floorplan).

The floorplan stage of run r14 computed these sites and printed them in its
report:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run r14
   * - Channel width beside each RAM column
     - 16.416 um
   * - Row pitch of the RAM rows
     - 40.080 um
   * - South band (crossbar pins and egress trackers)
     - 25.920 um
   * - North band (register file, ring node, credit return)
     - 66.480 um
   * - RAM inputs with a hold buffer planned
     - 144
   * - One ingress unit with its buffers
     - 353.9 um2

Sign-off's macro checks passed on run r14f.

Pin placement
~~~~~~~~~~~~~

The pins below are read from the hand-off abstract of run r14f's ECO
database (*Integration notes*, Hand-off views), which sign-off's `rebuilt`
check held equal to the abstract that `make handoff` built. Positions are
the pin's coordinate along its edge, from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 16 30

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place along the edge
   * - West
     - ingress and grant of ports 0 to 7
     - 952
     - M4 480, M6 472
     - 20.6 um to 180.8 um
   * - East
     - ingress and grant of ports 8 to 15
     - 952
     - M4 480, M6 472
     - 20.6 um to 180.8 um
   * - South
     - `clk`, `rst_n`, crossbar ports
     - 98
     - M5 49, M7 49
     - crossbar 56.3 um to 110.7 um, `clk` at 83.54 um
   * - North
     - scan, credit return, register ring, `ring_ready`, `core_ready`
     - 295
     - M5 148, M7 147
     - scan 4.6 um to 21.8 um, credit return 22.3 um to 150.6 um, ring
       151.2 um to 161.9 um, `core_ready` at 162.4 um

Each ingress port has its 119 pins in one half of its RAM row's band. The
port of the outer column takes the southern half and the port of the inner
column the northern half, so ports 0 and 8 run from 20.6 um to 40.5 um and
ports 7 and 15 from 160.9 um to 180.8 um. Within a port the pins alternate
between M4 and M6 (60 and 59), 0.168 um apart on average.

On the south edge the crossbar ports of egress ports 0 to 7 lie west of
`clk` and those of ports 8 to 15 east of it. `clk` is on M7 at the centre of
the edge and `rst_n` on M5 beside it (85.0 um). The supply pins `VDD` and
`VSS` are on M9.

Grid and IR drop
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 22 34

   * - Layer
     - Direction
     - Width
     - Pitch (offset)
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row
     - followpins on the standard-cell rows
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - over the RAMs only, across their M4 supply bars
   * - M7
     - vertical
     - 0.288 um
     - 5.4 um (2.7 um)
     - core straps, joined to the M2 rails
   * - M8
     - horizontal
     - 1.152 um
     - 10.8 um (2.7 um)
     - core mesh
   * - M9
     - vertical
     - 1.152 um
     - 10.8 um (5.4 um)
     - core mesh and the block power pins

The widths and pitches are those of the flow settings (*Flow settings of
sched*, Power grid). The RAM grid joins its M5 straps to M8 through via
stacks of at most 8 cut rows, which keep the M6 pad of each stack at
614 nm (*RAM grid via stacks*).

Sign-off's static IR drop on run r14f, with the workload's activity at TT
and each rail ideal at its 15 pin shapes on M9: 1.63% on VDD (11.4 mV) and
1.24% on VSS, against 2% per rail.

Clock distribution
~~~~~~~~~~~~~~~~~~

The `clk` tree has its root buffer (`BUFx24_ASAP7_75t_SL`) at the `clk` pin
on the south edge. The tree builder forms clusters of up to 20 registers
within 20 um and builds the register tree from `BUFx4` to `BUFx16f` SLVT
buffers. The clock gates (`ICGx4_ASAP7_75t_SL`) sit on a side of their own,
which the builder balances against the ungated registers. A register more
than 30 um from its leaf driver gets a buffer of its own. Each RAM's pair of
clock pins hangs on its own `BUFx6f_ASAP7_75t_SL` tap of the register tree.
The crossbar registers and every other register that a beat reaches (800 in
all) are clocked by a branch of their own from the `clk` pin, with a
`BUFx16f_ASAP7_75t_SL` head and a chain of `BUFx2_ASAP7_75t_SL` delay
buffers that sets the branch mean 85 ps ahead of the register mean (see
`Clock tree`_). Clock wires run on M5 to M7. The delay per level of run
r14's tree was not traced.

Insertion and skew of `clk` at SS, after the tree by the tree stage's clock
report and after routing by the fill stage's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the tree
     - After routing, extracted
   * - Mean insertion
     - 266.6 ps
     - 278.5 ps
   * - Port registers from the mean, worse of SS and FF (limit 55 ps)
     - 23.1 ps
     - 30.9 ps
   * - Crossbar registers
     - 182.1 ps to 201.4 ps
     - 187.9 ps to 210.3 ps
   * - Branch registers
     - 175.7 ps to 203.0 ps, mean 190.9 ps
     - not read
   * - Branch registers from the mean, at most
     - 90.9 ps
     - 101.3 ps
   * - RAM clock pins from their unit's registers, at most
     - 15.8 ps
     - 28.1 ps

Sign-off on run r14f's ECO database read the mean arrival of `clk` at
278.8 ps at SS (224.4 ps at TT and 197.4 ps at FF), `ring_clk` at 65.5 ps,
port skew 31.0 ps and clock slew 28.2 ps at most, with the 800 branch
registers listed as not held to the mean arrival.

Scan chains
~~~~~~~~~~~

Run r14's scan stitch put 13,131 scan flip-flops in 16 chains. Chains 0 to
14 are on `clk` and chain 15 on `ring_clk`. The flops of each clock are cut
into strips across the die, one a chain, and each strip is walked in four
serpentine bands, so that every chain starts and ends at the north edge
beside its scan ports. Each chain takes its crossbar branch registers last
(784 in all), so no chain steps from the branch into the register tree.
`scan_en` reaches the flops through `BUFx4_ASAP7_75t_R` buffers of at most
24 pins each.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - `clk`
     - 869 in 14 chains, 868 in one
   * - 15
     - `ring_clk`
     - 97

`make check-scan-shift` shifted a pattern through each of the 16 chains of run r14f's ECO database (16 of 16 passed).

Routing and the ECO
~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M5 to M7, with a quarter of
every layer's tracks held back in global routing. Global route ended
without overflow, with M3 the fullest layer at 61.0%. Detailed routing
ended with no violation, every net routed and no antenna over its ratio,
after 1 h 7 min of routing (4,361 s for the stage) at a peak of 48.9 GB on
14 threads. The ECO swapped the flavour of 2 drivers for slew, 389 cells
for setup and 92 for hold, put in 180 hold buffers, took the wires off
every signal net and routed the die again from its global route (0
violations, 1 h 3 min, peak 47.8 GB), then swapped 46 more cells on that
route's own extraction; no other cell changed size or place. Sign-off
counted 1,331,978 um of wire and 1,839,494 vias on the ECO database.

The router holds what each worker of a pass allocated until the worker's
batch ends, so its memory follows the share of the die in one batch. On
the C library's allocator the freed memory stayed in its heaps and the
route grew to 48.9 GB (run r14); the routing stage's process now
preloads jemalloc, on which run r15's route peaked at 43.7 GB (41.7 GiB),
taking the same passes as run r14's.
The ECO, in one session, stopped with a segmentation fault on jemalloc
in its flavour swaps (run r15), so it runs in three sessions: the swaps
and hold buffers on the C library's allocator, the detailed route of
every net on jemalloc with the router's guard, and the swaps on the
route's extraction on the C library's allocator again. On run r16 they
peaked at 7.4, 43.1 and 6.5 GiB, and the guard of detailed routing asks
for 45.5 GiB free.

What changed from the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 24 32 26

   * - Item
     - Plan
     - As built (runs r14 and r14f)
     - Record
   * - Size and outline
     - 52,500 cells, a core of about 128 um by 191 um
     - 133,107 cells after synthesis, die 167.04 um by 250.56 um, fixed at
       the freeze
     - *First synthesis count*
   * - Utilization at the floorplan
     - 50%
     - 51.00% with the outline of the freeze, after the RTL changes since
       it
     - *Crossbar beat paths*
   * - Credit tracker
     - north band, beside the credit-return pins
     - the north half of the die above the matcher, with every unit seeded
       in its area and then free
     - *Unit placement by data flow*
   * - Ingress pins
     - outer port on M4, inner port on M6, each over the whole row at about
       0.28 um
     - each port in one half of its row's band, alternating M4 and M6 at
       0.168 um
     - none
   * - North and south pins
     - M5
     - alternating M5 and M7, `clk` on M7
     - none
   * - M7 straps
     - sparse
     - 0.288 um every 5.4 um, since a pitch of 10.8 um dropped 2.3% on rail
       ends beside the RAMs in the placed estimate (*Flow settings of
       sched*, Power grid)
     - none
   * - Mean insertion at SS
     - at most 200 ps
     - 266.6 ps after the tree, 278.5 ps after routing (open)
     - *Clock tree levels and stray registers*
   * - Crossbar registers
     - earliest branches of the tree, 150 to 190 ps
     - a branch of their own with the 704 other registers behind the beats,
       85 ps ahead of the register mean, 182.1 to 201.4 ps after the tree
     - *First clock tree*, *Crossbar beat paths*, *Crossbar branch*
   * - Port register window
     - every port register within 55 ps of the mean
     - the 800 branch registers clocked apart, up to 90.9 ps from the mean
       after the tree and 101.3 ps after routing, the others within
       23.1 ps after the tree and 30.9 ps after routing
     - *Crossbar branch*
   * - Scan chains
     - about 810 flops per chain on `clk`, about 150 on `ring_clk`
     - 868 or 869 flops on `clk` and 97 on `ring_clk`, each chain ending on
       its branch registers
     - *Crossbar branch*

No run record gives the reason for the changes marked "none". The pin
changes come from the pin placement script, whose edges and bands the
floorplan check in CI holds, and the M7 pitch comes from the flow settings.

Sign-off
--------

The level `sched` is signed off by `signoff run signoff/sched.toml`, which
includes the locked limits of the level. The block is flat, with no level
below it, so no check of a lower level or of flat timing across a hierarchy
applies. The design is signed off when one clean run of `make signoff` gives
`SIGNOFF PASS` and the scripts above pass. Until then each miss stands in the
pending list with its figure.

CI runs `signoff run --only lock,design,bench`, with mutants from the first
landing whose testbench passes, the flow through global placement, `signoff
run --early` on the placed database, and the floorplan and scan target check.

.. list-table::
   :header-rows: 1
   :widths: 36 28 20 16

   * - Target
     - Limit
     - Checked by
     - Status
   * - Setup at SS with OCV, hold at SS and FF
     - 900 MHz, 33 and 8 ps uncertainty
     - sign-off
     - in the README's targets
   * - Port budgets and port-register skew
     - as in `Port budgets`_
     - sign-off
     - in the README's targets
   * - Throughput of the workload
     - 100% utilization
     - sign-off goal
     - in the README's targets
   * - Rematch latency
     - at most N+6 cycles
     - sign-off goal
     - in the README's targets
   * - Static IR drop
     - 2% per rail
     - sign-off
     - in the README's targets
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - sign-off
     - in the README's targets
   * - Outline and utilization
     - 1.5 to 1, 50%
     - own check
     - in the README's targets
   * - SLVT share
     - at most 32%
     - own script
     - in the README's targets
   * - Extraction correlation
     - 10% median, 25% at the 95th percentile
     - own script
     - in the README's targets
   * - Stage margins
     - 30 ps of sign-off, never more optimistic
     - own script
     - in the README's targets

Stage margins
~~~~~~~~~~~~~

Each repair step carries a setup and a hold margin, so that the slack that
the flow sees at that stage, less the margin, is close to what sign-off will
find and never better. The margins stand in the flow settings by stage. They
are set from the last routed run that went through a whole sign-off run, by
comparing the stage's worst slack with sign-off's worst slack over both
modes and both corners.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Stage
     - Setup margin
     - Hold margin
     - Derivation
   * - Detailed placement (`place`)
     - 0 ps
     - none
     - Placement repairs timing for setup only, with ideal clocks, and is
       not compared with sign-off. No derivation of its margin is recorded.
   * - Clock tree (`cts`)
     - 0 ps (40 ps up to run r8e)
     - 10 ps (0 ps in run r10 only)
     - On the first routed pass (RTL 8767c55), with margins of 0 and 10 ps,
       the stage's slack was 37.1 ps (setup) and 39.1 ps (hold) better than
       sign-off's. Global route did not repair timing then, and routing
       took setup from -280.0 to -317.1 ps, mostly in clock wires that grew
       (a leaf wire of the register tree went from 28.7 to 69.4 ps at FF).
       The setup margin of 40 ps was set to cover that loss. Global route
       and the ECO now repair, and on run r8 the stage's setup stood 16.8 ps
       below sign-off's before the margin, so the margin is 0 from 037a4ac
       on: the offset alone lies near the middle of the window of 0 to
       30 ps. A hold margin of 50 ps made 21,468 endpoints fail in run r3.
       With 10 ps the stage's worst hold was the crossbar beat inputs'
       (-18.2 ps at FF on run r9, -19.8 ps with the shift paths), and
       sign-off's hold after the ECO lies near 0 (1.8 ps on run r8e), so
       the stage read about 31.6 ps pessimistic, outside the window. The
       hold margin was set to 0 from d875ba4 on, on the reasoning that the
       repair was bounded by those inputs and not by the margin. Run r10
       measured otherwise: with 0 ps the repair kept 72 hold buffers and
       left -36.5 ps at FF (-36.9 ps with the shift paths, TNS -1,966.7 ps,
       worst at an egress tracker's `in_release` register behind a beat
       input), about 38.7 ps pessimistic against run r8e's sign-off, and
       global route, whose hold repair routes each buffer as it goes, spent
       more than three hours in its first round. The margin is 10 ps again
       from the commit after run r10's record; neither value lands in the
       window (*Full run r10*).
   * - Global route and the routed database (`grt`)
     - 0 ps
     - 10 ps
     - On the first routed pass the extracted slack of the routed database
       equalled sign-off's in setup and was 10 ps below it in hold with
       these margins. On run r7b's filled database the flow's extracted
       setup and sign-off's were both -28.1 ps at SS (*Sign-off of run
       r7b*). Design repair at this stage also keeps 20% of the slew and
       capacitance limits in hand, because run r7b's sign-off counted 60
       pins over the slew limit on nets that global route had left clean.
       Run r8's sign-off found none.
   * - ECO (`eco`)
     - 5 ps
     - 5 ps
     - The ECO repairs on its own extraction of the routed database, whose
       setup equalled sign-off's on run r7b. The 5 ps cover the estimate of
       the wires that an ECO adds until they are routed. Hold buffers go in
       only below 2 ps, and the ports' hold at FF is timed from the FF's own
       mean-arrival register, as sign-off times it with one corner loaded.
       The swaps run once more, with the same margins, on the extraction
       of the ECO's own route of every net, which on run r14f took setup
       from -11.4 to 5.1 ps and hold from -1.6 to 0.2 ps.

Sign-off's worst slack on run r14f's ECO database is 5.1 ps of setup at SS
and 0.4 ps of hold at FF, the hold in both `func` and `shift`. The flow's
stages time `func` only, and the tree stage adds the shift paths to its
hold. Setup in `shift` at each stage is not recorded apart from sign-off's
worst figure (5,383.0 ps at SS). `make check-stage-margins` compares each
stage's worst slack, less its margin, with sign-off's, and with `--eco` it
takes the post-route figure from the ECO stage's report instead of the
finished database's. On run r14f it gave these results, all four inside
the window.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 12 22 16

   * - Comparison
     - Flow at the stage
     - Margin
     - Sign-off
     - Flow less margin against sign-off
     - Result
   * - After the tree, setup
     - -6.3 ps at SS
     - 0 ps
     - 5.1 ps
     - 11.4 ps pessimistic
     - passes
   * - After the tree, hold
     - 0.7 ps at FF with the shift paths
     - 10 ps
     - 0.4 ps
     - 9.7 ps pessimistic
     - passes
   * - After the ECO, setup
     - 5.1 ps at SS
     - 5 ps
     - 5.1 ps
     - 5.0 ps pessimistic
     - passes
   * - After the ECO, hold
     - 0.2 ps at FF
     - 5 ps
     - 0.4 ps
     - 5.2 ps pessimistic
     - passes

On run r8, with the tree's setup margin of 40 ps, the first row failed at
56.8 ps pessimistic; the margin is 0 since 037a4ac, and run r14f is the
first run with it to reach sign-off.

The filled routed database before the ECO read -42.3 ps of setup at SS and
-8.6 ps of hold at FF by the flow's own extraction. Sign-off did not judge
that database, so the global route margins were not compared on it.

Extraction correlation
~~~~~~~~~~~~~~~~~~~~~~

The check compares the flow's wire capacitance estimate at global route with
OpenRCX extraction of the routed layout, per layer pair, on the nets with
more than 20 um of routed wire. The estimate of a net is its global route
length on each layer times the layer RC table's capacitance for that layer.
The table was fitted by least squares over the 16,420 nets of the first
routed database (RTL 8767c55) that have more than 20 um of wire, and every
stage reads it through the timing set-up (*Extraction correlation fit*).
On that database the fit moved the figures as follows, on the same nets.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Pair
     - Nets
     - Median, old table
     - Median, fitted
     - 95th percentile, old table
     - 95th percentile, fitted
   * - M2-M3
     - 8,317
     - -8.1%
     - -3.6%
     - 22.6%
     - 22.6%
   * - M4-M5
     - 6,088
     - -6.9%
     - -5.8%
     - 29.9%
     - 30.1%
   * - M6-M7
     - 2,015
     - -3.5%
     - -5.1%
     - 35.0%
     - 28.2%

Runs r7b and r8 ran with the fitted table, and their figures with the old
table are not recorded. Run r8's check compares the global route of 63478dc
with the ECO database of 15c7210.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pair
     - Run r7b nets
     - Run r7b median
     - Run r7b 95th percentile
     - Run r8 nets
     - Run r8 median
     - Run r8 95th percentile
   * - M2-M3
     - 9,133
     - -3.8%
     - 23.8%
     - not recorded
     - -3.9%
     - 23.6%
   * - M4-M5
     - 7,415
     - -6.8%
     - 27.0%
     - 7,505
     - -7.0%
     - 26.8%
   * - M6-M7
     - 2,434
     - -6.8%
     - 29.0%
     - 2,433
     - -7.1%
     - 29.0%

Every median is within its limit. At the 95th percentile M2-M3 passes, and
M4-M5 (26.8%) and M6-M7 (29.0%) miss the 25% limit in run r8, as they did on
the first routed database and in run r7b. The check splits the error of each
net beyond 25% into the global route length, the layers of the guides and
the capacitance per um. On M4 to M7 the capacitance per um leads the tail in
both directions, while the guides' length and layers match the wires to
within 2% on the first routed database. Run r8's split is not recorded.

On run r14f (`make check-rc-correlation` of 0b89ae6, run r14's global route
against the ECO database) the medians were -3.3%, -6.0% and -6.2% and the
95th percentiles 24.7% (M2-M3, 8,989 nets), 29.6% (M4-M5, 7,277 nets) and
30.5% (M6-M7, 2,291 nets), so M4-M5 and M6-M7 miss again. The check left
out the 154 nets whose pins the ECO changed, since their global route and
their routed wire are of different nets. The capacitance per um led again:
463 of 464 high and 117 of 117 low nets on M4-M5 (factors 1.32 and 0.72),
114 of 115 high and 201 of 201 low on M6-M7 (1.28 and 0.73).

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Pair
     - Side
     - First routed database, old table
     - Run r7b, fitted table
   * - M4-M5
     - high
     - 408 of 409 nets, factor 1.33
     - 342 of 349 nets, factor 1.32
   * - M4-M5
     - low
     - 105 of 105 nets, factor 0.72
     - 147 of 147 nets, factor 0.73
   * - M6-M7
     - high
     - 161 of 162 nets, factor 1.31
     - 88 of 88 nets, factor 1.28
   * - M6-M7
     - low
     - 167 of 167 nets, factor 0.70
     - 183 of 183 nets, factor 0.73

Each cell gives the nets in which the capacitance per um leads, and the
median of that factor (the table's capacitance per um of the routed wires
over the extracted one). The extracted capacitance
per um follows how full the neighbouring tracks are. Wires in the dense
middle of the die extract higher than the table, and wires near the die
edges, over the RAMs, on the port nets and on clock nets with a wider
spacing rule extract lower. One capacitance per layer cannot follow this. A
fit outside the check with a term in the routing cells' usage reached 95th
percentiles of 16.5%, 21.4% and 23.1% on the first routed database, but
`estimate_parasitics -global_routing` takes one value per layer. Such an
estimate therefore needs a change in OpenROAD or parasitics that the flow
writes from the guides, and neither has been made. The two rows stay in the
pending list.

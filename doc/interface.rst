Sousel-SCHED interface
======================

This document specifies what you see at the ports and in the registers of
`sched`, the crossbar scheduler of the switch. It is written so that you can
verify the block from it alone. Timing budgets, floorplan and clocking are in
the plan (*Sousel-SCHED block plan*).

All cycle numbers count rising edges of `clk`. "In cycle t" means the value
that a register shows between edge t and edge t+1, and a transfer "in cycle t"
completes at edge t+1. `N` is the parameter `ITERATIONS` (default 2, allowed
2 to 4), which the capability register returns.


Ports
-----

Bus ports are packed per port: port `k` of a bus that is `W` bits wide per
port occupies bits `[W*k+W-1 : W*k]`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - `clk`
     - in
     - 1
     -
     - core clock, 900 MHz
   * - `rst_n`
     - in
     - 1
     - async
     - core reset, active low
   * - `core_ready`
     - out
     - 1
     - `clk`
     - high while the core is out of reset and takes transfers
   * - `ing_valid`
     - in
     - 16
     - `clk`
     - descriptor valid, per ingress port
   * - `ing_ready`
     - out
     - 16
     - `clk`
     - descriptor ready, per ingress port
   * - `ing_queue`
     - in
     - 16 x 6
     - `clk`
     - queue index `{egress[3:0], class[1:0]}`
   * - `ing_desc`
     - in
     - 16 x 64
     - `clk`
     - descriptor (see below)
   * - `ing_gnt_valid`
     - out
     - 16
     - `clk`
     - grant, one cycle per granted descriptor
   * - `ing_gnt_queue`
     - out
     - 16 x 6
     - `clk`
     - queue index of the granted descriptor
   * - `ing_gnt_handle`
     - out
     - 16 x 40
     - `clk`
     - buffer handle of the granted descriptor
   * - `xb_sel`
     - out
     - 16 x 4
     - `clk`
     - ingress port selected by each egress port
   * - `xb_sel_valid`
     - out
     - 16
     - `clk`
     - the select of that egress port is in use
   * - `xb_beat_sent`
     - in
     - 16
     - `clk`
     - the egress port sent one beat in this cycle
   * - `cr_valid`
     - in
     - 16
     - `clk`
     - credit return valid, per egress port
   * - `cr_class`
     - in
     - 16 x 2
     - `clk`
     - class of the returned credits
   * - `cr_hdr`
     - in
     - 16 x 4
     - `clk`
     - header credits returned
   * - `cr_data`
     - in
     - 16 x 8
     - `clk`
     - data credits returned
   * - `ring_clk`
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to `clk`
   * - `ring_rst_n`
     - in
     - 1
     - async
     - ring reset, active low
   * - `ring_ready`
     - out
     - 1
     - `ring_clk`
     - high while the ring node is out of reset and takes bytes
   * - `ring_in_valid`
     - in
     - 1
     - `ring_clk`
     - ring byte valid, from the previous node
   * - `ring_in_data`
     - in
     - 8
     - `ring_clk`
     - ring byte
   * - `ring_out_valid`
     - out
     - 1
     - `ring_clk`
     - ring byte valid, to the next node
   * - `ring_out_data`
     - out
     - 8
     - `ring_clk`
     - ring byte
   * - `scan_en`
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - `scan_in`
     - in
     - 16
     -
     - scan chain inputs
   * - `scan_out`
     - out
     - 16
     -
     - scan chain outputs

Every output is driven by a register, except that `ing_ready`,
`ing_gnt_valid`, `xb_sel_valid` and `core_ready` are also forced low while the
core is in reset, and `ring_out_valid` and `ring_ready` while the ring node is
in reset (see `Resets`_). In the RTL, `scan_out` is tied low and `scan_in` is
unused. The scan chains are stitched during implementation.


Descriptors and queues
----------------------

A queue index is `{egress[3:0], class[1:0]}`. Classes are numbered as follows.

======  ===================
Class   Traffic
======  ===================
0       posted
1       non-posted
2       completion
3       CXL.mem
======  ===================

Each ingress port has 64 virtual output queues (VOQs), one for each queue
index. The descriptor is 64 bits wide.

======  ===============  ==================================================
Bits    Field            Meaning
======  ===============  ==================================================
7:0     length           beats of 64 bytes, 1 to 255
11:8    header credits   header credits that the TLP consumes, 0 to 15
23:12   data credits     data credits (16 bytes each), 0 to 4095
63:24   handle           buffer handle, returned with the grant
======  ===============  ==================================================

A length of 0 must not be used, and the block's behaviour for it is not
defined.

Slot rule
~~~~~~~~~

Each VOQ holds at most two descriptors, the head and the next one. An ingress
port starts with two slots for each of its VOQs, uses one with every
descriptor that it presents to that VOQ, and regains one with every grant of
that queue. A conforming port therefore never presents a descriptor to a full
VOQ. Within a VOQ descriptors are granted in the order in which they were
presented. The order between VOQs is chosen by the scheduler, so an ingress
port presents a descriptor only when the ordering rules of PCIe and CXL let
it pass every descriptor that it presented before and that has not been
granted yet.

If a port breaks the slot rule, the descriptor waits in the skid buffer until
a grant frees a slot of its VOQ. `ing_ready` of that port stays low while the
skid buffer is full, which blocks every class of the port, and the port's bit
of `ERR_VOQ_FULL` is set.


Ingress descriptor interface
----------------------------

A descriptor is transferred in every cycle in which `ing_valid[k]` and
`ing_ready[k]` are both high. `ing_valid` must not depend on `ing_ready`.
Each ingress unit holds a two-entry skid buffer, and `ing_ready[k]` in cycle t
is high when that buffer holds fewer than two descriptors at the start of
cycle t and the core is out of reset.

The oldest descriptor in the skid buffer is written into the descriptor RAM in
the cycle after it was accepted, or later, in the first cycle in which its VOQ
has a free slot at the start of the cycle. At the end of that cycle the VOQ's
occupancy is updated and the descriptor leaves the skid buffer. One
descriptor per port is written per cycle, so a port that presents one
descriptor every cycle to VOQs with free slots sees `ing_ready` stay high.

A descriptor written at the end of cycle t is taken into the request matrix
from cycle t+1 on.


Grant interface
---------------

`ing_gnt_valid[k]` is high for exactly one cycle for each granted descriptor,
with the queue index and the handle of that descriptor. There is no ready
signal: every ingress port must take a grant in the cycle in which it is
shown.

A grant only queues a packet. It tells the ingress port which descriptor it
will send next, and nothing moves until the crossbar selects that ingress port
for the granted egress port. The beats of a packet then move in the cycles in
which `xb_sel_valid[o]` is high with `xb_sel[o] == k`. A grant can be shown
several cycles before that select, while the ingress port is still sending its
previous packet to another egress port. Every ingress port must therefore
store one grant beyond the packet that it is sending. An ingress port never
has more than one such stored grant, because it is held from the commit of a
match until that match releases it (see `Matching`_).

Grants of one ingress port are shown in the order in which their packets are
selected.


Crossbar interface
------------------

`xb_sel[o]` and `xb_sel_valid[o]` are registers. While `xb_sel_valid[o]` is
high, egress port `o` is connected to ingress port `xb_sel[o]`, and the
datapath sends the beats of exactly one packet over that connection. In each
cycle in which it sends a beat, it raises `xb_beat_sent[o]`. The select stays
valid up to and including the cycle of the packet's last beat, and in the
next cycle it either shows the next packet or falls.

Two egress ports never select one ingress port in the same cycle.

A pulse of `xb_beat_sent[o]` in a cycle in which `xb_sel_valid[o]` is low is
ignored, and sets the port's bit of `ERR_IDLE_BEAT` at the end of the next
cycle. The beat arrives late in its cycle, so the flag is registered once on
the way.


Credit return interface
-----------------------

In each cycle in which `cr_valid[o]` is high and `core_ready` is high,
`cr_hdr[o]` header credits and `cr_data[o]` data credits of class
`cr_class[o]` are taken, and they are added to egress port `o`'s counters at
the end of the next cycle. An egress port returns credits of one class per
cycle, at most 15 header and 255 data credits. A return taken in cycle t
therefore makes its class eligible from cycle t+3 on (see `Credits`_).

The counters of each egress port and class are 12 bits (header) and 16 bits
(data) wide and start at zero after a core reset. The egress port must
therefore return its whole allotment after every core reset (see
`Neighbours after a core reset`_).

A return that would take a counter past its largest value (4095 or 65535)
leaves the counter at that value and sets the port's bit of
`ERR_CREDIT_OVERFLOW`.


Register ring interface
-----------------------

The ring is a chain of nodes, one byte wide, clocked by `ring_clk`. A byte is
transferred in every cycle in which `ring_in_valid` is high and `ring_ready`
is high. A node forwards every frame that is not addressed to it, one
`ring_clk` cycle later and unchanged.

Frame format
~~~~~~~~~~~~

A frame is seven bytes on seven consecutive cycles.

====  ==================  ===============================================
Byte  Field               Meaning
====  ==================  ===============================================
0     node                address of the node, 8'h01 for `sched`
1     command             bit 0 write, bit 1 response, bit 2 error,
                          bits 7:3 zero
2     register            word address of the register
3     data[7:0]           write data, or the read data in a response
4     data[15:8]
5     data[23:16]
6     data[31:24]
====  ==================  ===============================================

The node counts the bytes of each frame. The first valid byte after a reset,
after the seventh byte of a frame, or after a cycle with `ring_in_valid` low
is byte 0 of a new frame. A cycle with `ring_in_valid` low in the middle of a
frame ends that frame. The bytes of it that were forwarded stay forwarded, and
a request that was cut short is not carried out.

A frame whose byte 0 equals the node address is taken off the ring and is not
forwarded. If its response bit is clear, it is a request. When all seven
bytes have arrived and no access is in flight, the node carries out the
access. A request that arrives while an access is in flight is dropped
without a response. A frame with the response bit set and this node's address
is dropped.

When the access has completed, the node sends a response frame: byte 0 is
the node address, byte 1 is the command with the response bit set and the
error bit set for an unmapped address or a write to a read-only register,
byte 2 is the register address, and bytes 3 to 6 carry the register's value
for a read or the write data for a write. The response starts in the first
cycle in which the node is not forwarding a byte, and its seven bytes follow
on consecutive cycles. Bytes that arrive for forwarding while the node is
sending its response are discarded. The master on the ring keeps one access
in flight at a time, so this does not happen on a conforming ring.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

The access crosses into the `clk` domain through a four-phase request and
acknowledge handshake, with a two-flop synchronizer on each side.

#. At the `ring_clk` edge that takes in byte 6 of a request, the ring node
   raises its request and holds the address, data and direction stable.
#. The request reaches the `clk` domain through two flip-flops. In the first
   cycle in which the synchronized request is high, the acknowledge is low and
   the core is out of reset, the access is carried out at the end of that
   cycle: a write takes effect at that edge, so the new value is used from the
   next cycle on, and a read returns the register's value in that cycle. The
   acknowledge rises at the same edge.
#. The acknowledge reaches the ring domain through two flip-flops. When the
   ring node sees it high, it takes the read data, lowers its request and
   starts the response. The first response byte is driven from the third
   `ring_clk` edge after the acknowledge rises, or after the bytes that the
   node is forwarding then.
#. The core lowers the acknowledge when it sees the request low. The node
   takes no new request until it sees the acknowledge low.


Registers
---------

Registers are 32 bits wide and addressed by word. Bits not listed read as
zero and ignore writes. A read of an unmapped address returns zero with the
error bit set. A write to an unmapped address or to a read-only register
changes nothing and sets the error bit of the response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - `CAPABILITY`
     - RO
     - see fields
     - [3:0] `ITERATIONS`, [15:8] ports (16), [23:16] classes (4)
   * - 0x01
     - `CLASS_ENABLE`
     - RW
     - 0x0000000F
     - [3:0] one enable per class
   * - 0x02
     - `RELEASE_DISTANCE`
     - RW
     - 0x00000000
     - [7:0] release distance in beats
   * - 0x03
     - `WAIT_LIMIT`
     - RW
     - 0x00000100
     - [9:0] cycles that a queue pair may wait before it is reserved
   * - 0x04 + c
     - `HDR_THRESHOLD[c]`
     - RW
     - 0x0000000F
     - [11:0] header credit threshold of class c
   * - 0x08 + c
     - `DATA_THRESHOLD[c]`
     - RW
     - 0x00000FFF
     - [15:0] data credit threshold of class c
   * - 0x10
     - `ERR_IDLE_BEAT`
     - RW1C
     - 0
     - [15:0] per egress port: `xb_beat_sent` while not selected
   * - 0x11
     - `ERR_CREDIT_OVERFLOW`
     - RW1C
     - 0
     - [15:0] per egress port: a return past the counter's range
   * - 0x12
     - `ERR_CREDIT_UNDERFLOW`
     - RW1C
     - 0
     - [15:0] per egress port: a debit larger than the credits
   * - 0x13
     - `ERR_VOQ_FULL`
     - RW1C
     - 0
     - [15:0] per ingress port: a descriptor to a full VOQ
   * - 0x20 + o
     - `PACKET_COUNT[o]`
     - RW
     - 0
     - [31:0] grants to egress port o
   * - 0x30 + c
     - `CREDIT_STALL_COUNT[c]`
     - RW
     - 0
     - [31:0] cycles in which class c waited for credits
   * - 0x40 + k
     - `VOQ_FULL_STALL_COUNT[k]`
     - RW
     - 0
     - [31:0] cycles in which ingress port k waited on a full VOQ
   * - 0x80 + 4o + c
     - `CREDITS[o][c]`
     - RO
     - 0
     - [15:0] data credits, [27:16] header credits of egress port o,
       class c

The error registers are sticky. Writing a one to a bit clears it, and an event
in the same cycle as the clearing write keeps the bit set. Each counter
counts up by one in every cycle of its event and wraps at 2^32. A write of
any value to a counter clears it, and an event in the same cycle is lost.

`CREDIT_STALL_COUNT[c]` counts the cycles in which at least one ingress port
holds a head descriptor of class `c`, with class `c` enabled, for an egress
port whose class `c` is not eligible (see `Credits`_).
`VOQ_FULL_STALL_COUNT[k]` counts the cycles in which the oldest descriptor of
ingress port `k`'s skid buffer waits because its VOQ is full.
`PACKET_COUNT[o]` counts once for every grant to egress port `o`, in the cycle
in which the grant's credits are debited. The two stall counters, and the bits
of `ERR_VOQ_FULL`, take each stall cycle one cycle later, because the stall is
registered beside its ingress unit before it travels to the register file.
`ERR_CREDIT_OVERFLOW` and `ERR_CREDIT_UNDERFLOW` likewise take each limit event
one cycle later, because the flags are registered in the credit tracker.

The thresholds reset to the largest need that a descriptor can carry, so
nothing can drive a counter below zero before software programs them.
`RELEASE_DISTANCE` resets to 0, which releases each output on its last beat.


Scheduling
----------

Normal operation
~~~~~~~~~~~~~~~~

An ingress port `i` *wants* egress port `o` in a cycle when at least one class
`c` of its VOQ `{o, c}` has a head descriptor, is enabled in `CLASS_ENABLE`
and is eligible for credits at `o`. The scheduler matches ingress ports to
egress ports with an iterative request, grant and accept matcher. A new round
starts in every cycle, and each round can make up to 16 matches. Each match
then chooses a class, reads the head descriptor, debits the credits, grants
the descriptor to the ingress port and, once the egress port and the ingress
port are both free of earlier packets, selects the ingress port at the
crossbar for the packet's beats.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which the egress port's remaining-beat count reaches
the release distance (see `Release`_). For a descriptor that is written into
an empty VOQ of two free ports, cycle 1 is the cycle of the write.

===========  ================================================================
Cycle        Work
===========  ================================================================
0            The egress port counts the beat and decides the release, which
             is registered beside the egress port at the end of the cycle.
1            The registered release frees the egress port and its ingress
             port at the end of the cycle.
2            The request matrix is formed from the wants and the free ports
             and registered at the end of the cycle.
3 to N+2     One iteration each: grant, then accept. The matches of the
             round commit at the end of cycle N+2.
N+3          The ingress port chooses the class and reads the head
             descriptor. The VOQ's occupancy is updated.
N+4          The RAM returns the descriptor, which is registered beside the
             RAM.
N+5          `ing_gnt_valid` is shown for one cycle. The credits are
             debited, `PACKET_COUNT` counts, and the egress port takes the
             match as its pending match.
N+6          `xb_sel` and `xb_sel_valid` show the match if the egress port
             and the ingress port have both finished their previous
             packets.
===========  ================================================================

From a release on an egress port to the first cycle of the next select on it,
with no contention, the latency is N+6 cycles. From the last beat of a packet
(release distance 0) to the next select it is the same.

Matching
~~~~~~~~

The request matrix of a round, formed in cycle t, has a request from `i` to
`o` when `i` wants `o` in cycle t, both ports are free in cycle t, and the
reservation (see `Waiting limit`_) does not exclude the pair. A port is free
when it has no committed match that has not yet been released.

Each iteration of the round does two steps on the ports that the round has
not matched yet, with the pointers as they stand in the cycle of that
iteration:

#. Grant: each egress port with requests grants the first requesting ingress
   port at or after its grant pointer.
#. Accept: each ingress port with grants accepts the first granting egress
   port at or after its accept pointer.

At the end of the last iteration the round's matches are checked. A match
commits only if both its ports are free and neither was committed at any of
the last N edges before it. A match that fails the check is dropped, and its
ports are requested again by later rounds. When a match that was accepted in
the first iteration commits, the egress port's grant pointer moves to one past
the ingress port and the ingress port's accept pointer moves to one past the
egress port. Pointers reset to 0.

A committed match holds both its ports until it is released. It is pending
from its commit until it becomes active, and each egress port and each
ingress port has at most one pending match.

Class choice and cancel
~~~~~~~~~~~~~~~~~~~~~~~

In cycle N+3 the ingress port chooses, for its committed egress port `o`, the
first class at or after its class pointer for `o` that has a head descriptor,
is enabled and is eligible, and moves that pointer to one past the chosen
class. Class pointers reset to 0.

Software can disable a class or raise a threshold between the request and the
class choice. If no class qualifies in cycle N+3, the match is cancelled: both
its ports are free from cycle N+5 on, and no descriptor is read, no credit is
debited and no grant or select is shown for it. Only software can
cause a cancel, because only grants take descriptors or credits.

Select and release
~~~~~~~~~~~~~~~~~~

A pending match becomes active at the end of a cycle in which its egress
port's active packet is sending its last beat, or has none, and its ingress
port is not selected by another egress port in that cycle. An ingress port
that moves from one egress port to another is therefore idle for one cycle
after its last beat on the first. The egress
port's remaining-beat count is then loaded with the packet's length, and
`xb_sel` and `xb_sel_valid` show the match from the next cycle on. Every beat
counts the active packet down, and the select falls after the last beat unless
the next match becomes active at the same edge.

.. _Release:

An active match releases its egress port and its ingress port in the first
cycle in which its remaining count, after that cycle's beat, is at most
`RELEASE_DISTANCE`. The release is registered once, and both ports are free
from the second cycle after that one. A packet no longer than the distance
releases them in its first active cycle. A pending match is never released.

With a distance of at least N+5, back-to-back packets of an uncontended pair
follow each other on the crossbar with no idle cycle, provided that every
packet is at least N+6 beats long.

Credits
~~~~~~~

Class `c` of egress port `o` is eligible in cycle t when its header counter
was at least `HDR_THRESHOLD[c]` and its data counter at least
`DATA_THRESHOLD[c]`, both counters and thresholds as they stood in cycle t-1.
Software sets each threshold to the largest need of any TLP of the class, so
a grant never drives a counter below zero. A debit larger than the counter
leaves it at zero and sets the port's bit of `ERR_CREDIT_UNDERFLOW`.

A return and a debit that reach one counter in the same cycle (the return
taken in the cycle before) both take effect: the counter becomes its value
plus the return minus the debit, limited once, as above.

Waiting limit
~~~~~~~~~~~~~

Two steady flows can keep the other pairs of their ports from ever appearing
in a request matrix, so each ingress port watches one of its pairs at a time.
Ingress port `i` has a watch pointer `w[i]` (reset 0) and a wait count
(reset 0). In each cycle:

* if `i` does not want `w[i]`, the pointer moves to the next egress port and
  the count clears;
* else if the match `(i, w[i])` commits at the end of the cycle, the pointer
  moves to the next egress port and the count clears;
* else the count goes up by one, stopping at 1023.

The pair `(i, w[i])` is overdue when `i` wants `w[i]` and the count is at
least `WAIT_LIMIT`. The scheduler keeps at most one reservation. With none
held, it reserves, at the end of the cycle, the overdue pair of the first
ingress port at or after its reservation pointer, and moves that pointer to
one past that port. While a pair `(i, o)` is reserved, no other ingress port
requests `o`, and `i` requests no other egress port. The reservation ends at
the edge at which the match `(i, o)` commits, or at the end of a cycle in
which `i` does not want `o`. A pair reserved at the edge at which it commits
stays reserved until its next commit, or until `i` no longer wants `o`. Every
wanted pair is therefore served within a bounded time while its queue stays
eligible.

Collisions
~~~~~~~~~~

These are the outcomes where two requests meet on one resource.

* Two ingress ports on one egress port: the grant step picks one, by the
  round-robin order above. The other is requested again in later rounds.
* A debit and a return on one credit counter in one cycle: both apply (see
  `Credits`_).
* A descriptor write and a grant on one VOQ in one cycle: the write is
  checked against the occupancy at the start of the cycle. Into a VOQ with a
  head and no next descriptor the write fills the next slot, and the grant
  makes it the head. Into a full VOQ the write waits.
* A write to a full VOQ: see `Slot rule`_.
* A register write and an event on one error bit or counter: see
  `Registers`_.
* A register access and a reset of either domain, whether the access
  arrives during the reset or the reset is asserted as the access is carried
  out: see `Resets`_.
* A release and a commit on one port in one cycle cannot happen, because a
  port that is released at an edge was not free before it.


Resets
------

Each domain has its own active-low reset input, which is synchronized to the
domain's clock. The ready and valid outputs of the domain fall as soon as the
input falls. The domain's logic takes the reset at the first edge of its
clock after the input falls, or at the second if the synchronizer resolves
late. The logic and its ready and valid outputs leave reset at the same edge,
three edges after the input rises. Hold each reset for at least 16 cycles of
both clocks, with both clocks running. Outside a reset either clock may stop.
Its domain keeps its state, and a register access waits until both run.

The end of a reset is the first cycle in which `core_ready` (for `rst_n`) or
`ring_ready` (for `ring_rst_n`) is high. No port of a domain takes a transfer
on an edge at which its domain is in reset, and every port takes transfers
from the first cycle in which its domain's ready output is high.

`rst_n` alone
~~~~~~~~~~~~~

`core_ready`, `ing_ready`, `ing_gnt_valid` and `xb_sel_valid` fall as soon as
`rst_n` falls. The reset clears every match, the skid buffers, the occupancy
bitmaps, the credit counters, the pointers and every register and counter of
the register map to its reset value. `xb_beat_sent` and `cr_valid` are
ignored until `core_ready` rises. The core half of the register handshake is
not cleared: an access that reaches it while the core is in reset waits, and
is carried out once, on the reset values, after the reset ends.

`ring_rst_n` alone
~~~~~~~~~~~~~~~~~~

`ring_ready` and `ring_out_valid` fall as soon as `ring_rst_n` falls. The
reset clears the ring node and both halves of the register handshake (the
core half through a copy of the reset synchronized to `clk`). An access in
flight gets no response. Traffic continues, and the registers keep their
values.

A reset and a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a reset is asserted during the cycle that would carry out an access, or
at the edge that begins that cycle, the access is carried out in full at the
end of that cycle or not at all. A register therefore never holds part of a
write, and a response never carries part of a value.

* With `rst_n`, an access that was carried out is answered, and one that was
  not waits and is carried out once after the reset.
* With `ring_rst_n`, a write that was carried out stays and gets no response,
  and an access that was not carried out is lost.

Neighbours after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After `rst_n` the scheduler holds no descriptor and no credit. The ports next
to it restart as follows.

* Each ingress port takes back two slots for every VOQ, drops the grants that
  it had stored, and presents again, in their original order, every
  descriptor whose packet had not started to cross the crossbar before the
  reset. That includes the descriptors of dropped grants.
* A packet that was crossing when the reset was asserted is cut off, because
  its select falls at once. The egress port discards the partial TLP, and the
  ingress port presents its descriptor again as above.
* Each egress port returns the credits that are free in its buffers when
  `core_ready` rises, and the rest as its buffers drain. It never returns a
  credit for a TLP that is still in its buffer.
* No sender may start before `core_ready` is high. Credits and descriptors
  sent in the first cycle with `core_ready` high are taken.

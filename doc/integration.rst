Integration notes
=================

You place `sched` as one hard block, and one copy serves the whole switch.
Instantiate it with no parameter override. The views are built for the value
of `ITERATIONS` set at the first synthesis, which the `CAPABILITY` register
returns. The port list, the formats and the register map are in
*Sousel-SCHED interface*. These notes say what the logic around the block must
do.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Functional
     - Scan shift
   * - `clk`
     - south, near the centre
     - 900 MHz
     - 100 MHz
   * - `ring_clk`
     - north
     - 100 MHz
     - 100 MHz

The two clocks are asynchronous to each other, and the block crosses between
them only through its own synchronizers. Both must run whenever either reset
is asserted.


Resets and the ready outputs
----------------------------

Each domain has its own active-low reset, `rst_n` for `clk` and `ring_rst_n`
for `ring_clk`. You may assert either one at any time, alone or with the
other, and you must hold it for at least 16 cycles of both clocks with both
clocks running.

When a reset is asserted, the outputs of its domain that carry a handshake
fall at once, before the next edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outputs that fall at once
   * - `rst_n`
     - `core_ready`, `ing_ready`, `ing_gnt_valid`, `xb_sel_valid`
   * - `ring_rst_n`
     - `ring_ready`, `ring_out_valid`

After you release a reset, the block leaves it three edges of that domain's
clock later, and `core_ready` or `ring_ready` rises at that edge. Your senders
must wait for it. A transfer in the first cycle with the ready output high is
taken. `xb_beat_sent` and `cr_valid` are ignored while `core_ready` is low,
and ring bytes are ignored while `ring_ready` is low.

A core reset returns every register to its reset value, so software must
program the block again before traffic can flow as intended.

* The thresholds reset to the largest need of any descriptor (15 header and
  4,095 data credits), so a class becomes eligible only after its egress port
  has returned that many credits. Lower them to the largest need of your TLPs.
* `RELEASE_DISTANCE` resets to 0, which leaves N+5 idle cycles between the
  packets of an uncontended flow. Set it to N+5 for back-to-back packets of
  N+6 beats or more.
* `CLASS_ENABLE` resets to all classes and `WAIT_LIMIT` to 256 cycles.

A ring reset alone keeps every register and lets traffic continue. An access
in flight when it is asserted gets no response, although a write may already
have been carried out (*Sousel-SCHED interface*, A reset and a register
access). Your ring master must therefore be able to give up on that access
and send it again.

A core reset alone does not clear the core half of the ring handshake. An
access that arrives during the reset waits and is carried out once, on the
reset values, after the reset ends.


Neighbours after a core reset
-----------------------------

After `rst_n` the block holds no descriptor and no credit. The ingress and
egress ports around it must restart by the rules in *Sousel-SCHED interface*,
Neighbours after a core reset. Otherwise slots and credits no longer agree
with the block, and TLPs are lost.


Ingress ports
-------------

Each ingress port has 64 VOQs, one per egress port and class. A VOQ holds at
most two descriptors, so a port starts with two slots per VOQ, uses one with
each descriptor that it presents to that VOQ, and regains one with each grant
of that queue. A port that follows this slot rule never sees `ing_ready` fall
for a full VOQ. If a port breaks the rule, its skid buffer fills, `ing_ready`
stays low for every class of that port until a grant frees a slot, and
`ERR_VOQ_FULL` records the fault.

`ing_valid` must not depend on `ing_ready`.

The block keeps no ordering between classes of its own. Within a VOQ,
descriptors are granted in the order in which they were presented. Between
VOQs the block chooses the order, so the ingress port must present a
descriptor only when the PCIe and CXL ordering rules let it pass every
descriptor that it presented earlier and that has not been granted yet.


Grants and the crossbar
-----------------------

`ing_gnt_valid` is high for one cycle per granted descriptor, with its queue
and handle. There is no ready, so the ingress port must take the grant in the
cycle in which it is shown.

A grant only queues a packet. The beats move in the cycles in which
`xb_sel_valid[o]` is high with `xb_sel[o]` equal to the ingress port, and the
datapath raises `xb_beat_sent[o]` in each cycle in which it sends one. A grant
is shown in the first cycle of its select at the latest, and it can be shown
several cycles earlier, while the port still sends its previous packet. Each
ingress port must therefore store one grant beyond the packet that it is
sending. It never needs to store more. Grants of one port come in the order in
which their packets are selected.

The select stays valid up to and including the cycle of the packet's last
beat. A pulse of `xb_beat_sent` on an output that is not selected is ignored
and sets `ERR_IDLE_BEAT`.

Each egress port returns credits of one class per cycle, at most 15 header and
255 data credits, on `cr_valid`, `cr_class`, `cr_hdr` and `cr_data`.


Register ring
-------------

The block is node 8'h01 on the byte-wide ring. It forwards frames for other
nodes one `ring_clk` cycle later and answers each request addressed to it with
one response frame. The ring master must keep one access in flight at a time
on the whole ring. Bytes that reach the node while it sends a response are
discarded, which cannot happen when the master follows this rule. A request
that reaches the node while an access is in flight is dropped without a
response.


Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - `scan_en`
     - Clocks
   * - `func`
     - 0
     - `clk` 900 MHz, `ring_clk` 100 MHz
   * - `shift`
     - 1
     - both 100 MHz

The block has 16 chains, from `scan_in[k]` to `scan_out[k]`, with their pins
on the north edge. Chains 0 to 14 are on `clk` and chain 15 on `ring_clk`.
`scan_en` also enables every clock gate. Tie `scan_en` to 0 in functional
operation. The chain lengths come from the scan-inserted netlist.


Port budgets
------------

The block meets these budgets at SS with a `BUFx4_ASAP7_75t_R` driving each
input and 10 fF on each output. Your logic may take the outside time on each
side. Inputs must arrive no later than that time after the clock reference,
and outputs are valid at the period less that time. Hold is met with an
outside delay of zero on every port.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 10 14 16

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside time
     - Reference
   * - Ingress descriptor
     - `ing_valid`, `ing_ready`, `ing_queue`, `ing_desc`
     - west (ports 0 to 7), east (8 to 15)
     - `clk`
     - 500 ps
     - mean clock arrival
   * - Grant
     - `ing_gnt_valid`, `ing_gnt_queue`, `ing_gnt_handle`
     - same bands
     - `clk`
     - 500 ps
     - mean clock arrival
   * - Crossbar
     - `xb_sel`, `xb_sel_valid`, `xb_beat_sent`
     - south
     - `clk`
     - 720 ps
     - edge at the `clk` pin
   * - Core ready
     - `core_ready`
     - north, at the east end beside the ring pins
     - `clk`
     - 40% of the period (444 ps)
     - mean clock arrival
   * - Credit return
     - `cr_valid`, `cr_class`, `cr_hdr`, `cr_data`
     - north
     - `clk`
     - 550 ps
     - mean clock arrival
   * - Register ring
     - `ring_in_valid`, `ring_in_data`, `ring_out_valid`, `ring_out_data`,
       `ring_ready`
     - north
     - `ring_clk`
     - 550 ps
     - mean clock arrival
   * - Scan
     - `scan_en`, `scan_in`, `scan_out`
     - north
     - both, in `shift`
     - 40% of the period (4 ns)
     - mean clock arrival
   * - Resets
     - `rst_n` (south), `ring_rst_n` (north)
     -
     -
     - asynchronous
     - synchronized inside

Each ingress port's 119 pins lie in a band beside its own RAM, two ports to
each RAM row. The crossbar budget counts from the `clk` pin, so the block's
clock insertion is inside it; in `shift` the crossbar ports take 40% of the
period (4 ns), also from the `clk` pin, and the other ports 40% from the mean
arrival. The other budgets count from the mean arrival
of the block's clock tree, which is planned at no more than 200 ps at SS and
is part of the Liberty model.


Physical interface
------------------

The block is a rectangle with height to width of 1.5 to 1. Its signals are
routed on M1 to M7. Above them, M8 and M9 carry only its power straps, and its
power pins are on M9. The static drop inside the block is held to 2% per rail. That is the
block's own share, and the drop of your grid up to its M9 pins adds to it.


Hand-off views
--------------

`make handoff` builds the views from the final database into
`build/handoff/` (`HANDOFF_SOURCE=7_eco` takes the ECO's database instead).
One OpenROAD session writes the netlists, the abstract and the parasitics,
one session for each mode writes its constraints, and one session for each
corner writes its timing model, so that every model holds the timing of its
own corner alone. Until the block is signed off, the views come from the best
routed database, and the README says so.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - `sched.gds`
     - layout with fill, as streamed by KLayout with the platform's layer
       set-up. The descriptor RAMs are empty cells, which you replace with
       their own layout.
   * - `sched.lef`
     - abstract: the outline, every pin with its shapes and layer as placed,
       obstructions on each layer where the block has metal, and `VDD` and
       `VSS` on M9
   * - `sched_ss.lib`, `sched_tt.lib`, `sched_ff.lib`
     - timing model of each corner: setup and hold of each input, the
       longest and the shortest clock-to-output of each output, the
       capacitance of the clock pins and the clock insertion (minimum and
       maximum clock tree path) of `clk` and `ring_clk`
   * - `sched.v`, `sched_power.v`
     - netlist without fill and tap cells, without and with `VDD` and `VSS`
   * - `sched_ss.spef`, `sched_tt.spef`, `sched_ff.spef`
     - parasitics from OpenRCX with the platform's rules. The rules hold one
       corner, so the three files are equal.
   * - `sched_func.sdc`, `sched_shift.sdc`
     - the constraints of each mode as OpenSTA writes them after the clock
       tree, with the extracted parasitics. Each port delay names as its
       reference pin the register nearest the mean clock arrival at SS, TT
       and FF. The files source nothing and name no path.

`make handoff-install` copies the abstract, the timing models, the two SDC
files and `manifest.sha256` into `views/`, where they are committed. The
manifest gives the sha256 of the GDS, the netlists and the SPEF files of the
same build. Sign-off holds each committed view equal to the one just built.

The timing models are written from the `func` constraints. The session
that writes a model times every port of the routed block itself, with zero
port delay against the port's clock and no uncertainty, and the model's
arcs are set to what it measures. Apply your own derates and uncertainty to
the block's cell, as to any other.

* Each output has two clock-to-output arcs, of its longest and of its
  shortest path, without derates, so that your cell derate scales them as
  it does any cell delay. They lie in the values `longest` and `shortest` of
  the cell's mode `path`. Select no mode, so that setup takes the longest
  path and hold the shortest. The two differ most on the ready and valid
  outputs that a reset copy gates (`ing_ready[9]` at SS: 581 against
  459 ps).
* The setup and hold arcs of the inputs hold the block's own derates (5%,
  and 10% on the RAMs) on its data and clock paths, since a cell delay
  derate does not reach a constraint arc. Set no check derate on the block.
* The arcs follow the transition at the clock pin and at each data input,
  and the load on each output. They are measured with ideal edges and the
  specification's 10 fF, and again with 40 ps edges and 40 fF, and are
  linear in between and beyond.

At SS, with 30 ps edges on every input and clock and 30 fF on every output,
the models read within 1.4 ps of flat timing.

Two checks read the views. `make check-handoff-lef` compares the abstract
with the routed database: the size, the pin names, directions and shapes,
each signal pin reached by its own net's wire and each supply pin on a strap
of its own net, every signal pin on the die edge, the supply pins on M9, and
the obstructed layers against the layers that hold metal.
`make check-handoff-timing` times every port with zero delay against its
clock, once through the model and once through the routed database with its
SPEF, at each corner, with the same derates and uncertainty on both sides.
Each port's setup and hold slack through the model must lie within 5 ps of
the flat slack, which is below the hold uncertainty of 8 ps.

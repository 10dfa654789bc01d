Hand-off timing models measured in their own session
=====================================================

The timing check of the hand-off views failed on run r8's ECO database at
every corner (115.3 ps at SS, 93.3 at TT, 80.8 at FF, all on the hold of
`ing_ready[9]`). The three models were rebuilt from a copy of that database
and its views with the changed `flow/scripts/handoff_liberty.tcl`, one
session a corner on 2 to 4 threads, and the check and its self-test were run
on them (`<copy>` being the copy and `<out>` a folder of its own)::

    env FLOW_DIR=<copy> HANDOFF_SOURCE=7_eco HANDOFF_CORNER=ss \
        openroad -no_init -no_splash -exit -threads 2 flow/scripts/handoff_liberty.tcl
    THREADS=4 scripts/handoff_timing.sh <copy>/handoff <copy>/7_eco.odb <out> 5
    make check-handoff-timing-selftest HANDOFF_VIEWS=<copy>/handoff \
        HANDOFF_DB=<copy>/7_eco.odb CHECKS=<out> CHECKS_THREADS=4

The views in `build/handoff` were not rebuilt by this run.

Causes
------

The flat side of the check was right. Its loads are set after the SPEF is
read, but reading the SPEF once more gave the same slack on every port
tried, and its paths are the routed block's. Each difference came from the
model.

* Inputs, every group (20 to 28 ps at SS in setup and hold, 34.2 ps on
  `xb_beat_sent`). `write_timing_model` takes the derates out while it
  writes, so each setup and hold arc is the underated margin. A cell delay
  derate at the next level scales the clock-to-output arcs but never a
  constraint arc, so the block's own 5% on its data and clock paths was
  lost. `ing_desc[0]` at SS had a setup arc of -38.7 ps. Flat timing gave
  1093.0 ps of slack and the model 1116.7 ps.
* Output hold (115.3 ps on `ing_ready`, 89.0 on `ing_gnt_valid`, 8 to 28 on
  the rest). Each output had one clock-to-output arc, of its longest path.
  At SS the longest path to `ing_ready[9]` starts at
  `u_ingress_gen[9].u_ingress.skid_valid1_reg` (638.3 ps at the pin) and the
  shortest at the reset copy `u_core_reset.port_released[26]_reg` (435.9
  ps), while the model gave 551.2 ps for both.
* Output setup (up to 4.3 ps). The arc's table follows the output driver and
  leaves out the wire from the driver to the pin, 6.6 ps on `xb_sel[0]`.
* Away from the check's conditions, `write_timing_model` gives no arc a
  dependence on the edge at the clock pin or at a data input. A 30 ps edge
  at `clk` delays the block's insertion by 7 ps at SS.

Fix
---

The session that writes a model now times every port itself, with zero port
delay against the port's clock and no uncertainty, and sets the model's arcs
to what it measures.

* Each input's setup and hold arc, rise and fall, is the period less the
  setup slack, or the negated hold slack, with the constraints' derates
  applied.
* Each output gets two clock-to-output groups, of the longest and of the
  shortest path, without derates. The measured delays at 10 fF and 40 fF
  replace the table's at those loads, and their difference is added
  linearly in the load. The groups lie in the values `longest` and
  `shortest` of a cell mode `path`, which is never selected.
* Every port is measured again with 40 ps edges at the clock pins, and the
  inputs with 40 ps edges at the data pins. The clock-to-output arcs become
  tables of the clock pin's transition and the load, and the setup and hold
  arcs tables of the clock and data pins' transitions, linear in each.

Two behaviours of OpenSTA decided the form. A second group between the same
pins with no condition is dropped, and the first is kept. A group with
`when : "!scan_en"` was kept, but with `scan_en` held at 0 the timer then
turned off the unconditional group, and setup read the shortest path
(147.2 ps optimistic on `ing_ready[9]`). Groups in two mode values are both
used. The ports are measured before `write_timing_model`, because after it
the same session timed `xb_sel[19]` at 288.4 ps against 297.1. A load set
after the SPEF is read reaches the extracted wires only once the SPEF is
read again, so the second load is followed by a second read.

Each model session now takes 205 to 280 s and 2.5 to 2.9 GB, against 91 to
110 s and 2.3 GB, on a machine that another 8-thread run shared. A second
build of the SS model was equal to the first.

Results
-------

.. list-table:: Largest difference, model slack minus flat slack, ps
   :header-rows: 1

   * - Corner
     - Before, setup
     - Before, hold
     - After
   * - SS
     - 38.5 (`ing_valid`)
     - 115.3 (`ing_ready[9]`)
     - 0.001
   * - TT
     - 29.6 (`ing_valid`)
     - 93.3 (`ing_ready[9]`)
     - 0.001
   * - FF
     - 24.3 (`ing_valid`)
     - 80.8 (`ing_ready[9]`)
     - 0.001

.. list-table:: Largest difference at SS by group before the fix, ps (after, every group reads 0.00 at every corner)
   :header-rows: 1

   * - Group
     - Setup
     - Hold
   * - `ing_desc`, `ing_queue`
     - 28.2
     - 26.9
   * - `ing_valid`
     - 38.5
     - 25.7
   * - `cr_class`, `cr_data`, `cr_hdr`, `cr_valid`
     - 23.0
     - 20.2
   * - `xb_beat_sent`
     - 34.2
     - 28.6
   * - `ring_in_data`, `ring_in_valid`
     - 28.6
     - 8.5
   * - `scan_in`
     - 21.6
     - 20.9
   * - `ing_ready`
     - 1.8
     - 115.3
   * - `ing_gnt_valid`
     - 1.3
     - 89.0
   * - `ing_gnt_queue`, `ing_gnt_handle`
     - 4.3
     - 28.4
   * - `xb_sel`, `xb_sel_valid`
     - 3.3
     - 26.4
   * - `scan_out`, `core_ready`
     - 0.6
     - 22.1
   * - `ring_out_data`, `ring_out_valid`, `ring_ready`
     - 1.5
     - 15.5

The check passed at all three corners, and the self-test, with both groups
of `xb_sel[0]` left out of the SS model, failed as it should:

.. code-block:: text

    PASS handoff_timing.ss largest difference -0.00 ps (ring_out_data[7] setup), limit 5 ps
    PASS handoff_timing.tt largest difference -0.00 ps (ring_out_data[6] setup), limit 5 ps
    PASS handoff_timing.ff largest difference -0.00 ps (ring_in_data[6] setup), limit 5 ps
      seen: FAIL handoff_timing.ss_arcs 2 ports timed on one side only, first {xb_sel[0] setup} {xb_sel[0] hold}
    PASS handoff_timing.selftest failed on handoff_timing.ss_arcs with tests/cases/handoff_timing_dropped_arcs.tcl

The check times the ports at the conditions that the model is measured at,
so it now shows mainly that the arcs were written as measured. Away from
them, the same comparison was run at SS with a copy of the check's script
whose loads or edges were changed.

.. list-table:: Largest difference away from the measured conditions, SS, ps
   :header-rows: 1

   * - Conditions
     - Measured at 10 fF
     - At 10 and 40 fF
     - At 10 and 40 fF, and with 40 ps edges
   * - outputs at 30 fF
     - 5.8 (`xb_sel_valid`)
     - 1.5 (`ing_gnt_handle`)
     - 1.5
   * - 30 ps edges at `clk` and `ring_clk`
     - not run
     - 7.6 (`scan_in[15]` hold)
     - 0.5 (`xb_sel`)
   * - 30 ps edges at every input, outputs at 30 fF
     - 12.0 (`xb_sel_valid`)
     - 7.8 (`ing_ready[13]`)
     - 1.3 (`ing_gnt_handle`)

Not done
--------

* The setup arcs of `rst_n` and `ring_rst_n` are left as
  `write_timing_model` writes them, without derates. They have no input
  delay and the check does not compare them.
* The clock tree path arcs of `clk` and `ring_clk` are unchanged, and the
  output transition tables are the output driver's.
* TT and FF were not compared away from the measured conditions.

Built by make
-------------

Afterwards `make -j3 handoff -o build/flow/7_eco.odb LATE_THREADS=2` built
every view from run r8's ECO database with the changed script (each model
session 169 to 170 s at 2.9 GB), and
`make -f scripts/checks.mk check-handoff-timing check-handoff-lef
CHECKS_THREADS=2` passed on those views with the same three figures
(-0.00 ps at SS, TT and FF) and every comparison of the abstract.

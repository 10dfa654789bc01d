Hand-off views of the first routed database
===========================================

The hand-off scripts and checks of db2f0b8 were run on a copy of the first
routed database (RTL 8767c55, see *First routing pass*), on 2 threads, and
the timing check's self-test as it is committed with this record::

    make handoff LATE_FLOW=build/flow_late/a -o build/flow_late/a/6_final.odb \
        -o build/flow_late/a/6_final.gds THREADS=2 LATE_THREADS=2
    make check-handoff-lef check-handoff-lef-selftest \
        check-handoff-timing check-handoff-timing-selftest \
        HANDOFF_VIEWS=build/flow_late/a/handoff \
        HANDOFF_DB=build/flow_late/a/6_final.odb CHECKS_THREADS=2

These views test the scripts only. They are not committed, because the
views that integration receives must come from the signed-off database.

Sessions
--------

.. list-table::
   :header-rows: 1

   * - Session
     - Writes
     - Time s
     - Peak memory GB
   * - `handoff`
     - netlists, abstract, extraction and three SPEF files
     - 103
     - 1.5
   * - `handoff_sdc`, `func`
     - `sched_func.sdc`, `sched_model.sdc`
     - 124
     - 4.4
   * - `handoff_liberty`, SS, TT, FF
     - one model each
     - 91, 91, 110
     - 2.3 each
   * - `handoff_sdc`, `shift`
     - `sched_shift.sdc`
     - 143
     - 4.4

The first version read the SPEF once for each of the three corners in the
SDC session and peaked at 6.0 GB. The corners' SPEF files are equal, since
the kit's extraction rules hold one corner, so one read now serves all three.
After one read, `report_net` gave the same wire capacitance at SS and at FF,
and no driver was left unannotated. The reference register of the `clk` port
budgets moved from `u_regs.packet_count[324]_reg` to
`u_regs.packet_count[109]_reg`, another register near the mean.

The `[[rebuilt]]` entries were tried once on a copy of these views in
`views/`, which was removed afterwards. All six views compared equal. With
the timing group of `xb_sel[0]` left out of the SS model, that model was
reported as differing.

Abstract
--------

`write_abstract_lef` also lists the cells' implant layers (LVTN to SLVTP,
about 160,000 rectangles) as obstructions. They are dropped, which leaves
1.1 MB. Every check of `make check-handoff-lef` passed:

.. code-block:: text

    PASS handoff_lef.size LEF 164160 by 246240 nm, die 164160 by 246240 nm
    PASS handoff_lef.pin_shapes 2326 shapes, 0 pins differ
    PASS handoff_lef.pin_nets 0 pin shapes not on their own net
    PASS handoff_lef.supply_pins supply pins on M9
    PASS handoff_lef.obstruction_layers obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9, metal on M1 M2 M3 M4 M5 M6 M7 M8 M9

.. list-table:: Share of the die that each layer's obstructions cover
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - M9
   * - Share
     - 92.6%
     - 93.9%
     - 95.5%
     - 87.8%
     - 86.0%
     - 58.3%
     - 52.8%
     - 19.8%
     - 20.0%

On M8 and M9 the obstructions are the straps, and on M9 they coincide with
the supply pins. The self-test swapped the names of `xb_sel[0]` and
`xb_sel[1]` in the abstract, and the check failed on `pin_shapes` and
`pin_nets` as expected.

The SDC session stops when the written file sources a file or names a path
of this machine. Its pattern was run on `constraints/sched_func.sdc` and
`constraints/sched_shift.sdc`, and found the `source` line of each. It found
nothing in the written files.

Timing models
-------------

Each model has setup and hold arcs for the 1,417 data inputs (setup arcs for
the two resets too), clock-to-output arcs for the 875 outputs, and the clock
pins below.

.. list-table:: Clock pins of the models
   :header-rows: 1

   * - Corner
     - `clk` capacitance fF
     - `clk` insertion ps, min to max (rise)
     - `ring_clk` capacitance fF
     - `ring_clk` insertion ps, min to max (rise)
   * - SS
     - 5.00
     - 200.1 to 308.2
     - 2.56
     - 120.1 to 145.8
   * - TT
     - 5.39
     - 166.1 to 255.0
     - 2.76
     - 105.5 to 128.9
   * - FF
     - 5.99
     - 148.2 to 234.1
     - 3.06
     - 99.5 to 121.6

The clock-to-output delay of `xb_sel[0]` into 2.88 fF is 320.8 ps at SS,
249.1 ps at TT and 210.1 ps at FF, so each model holds its own corner.

Model against flat timing
-------------------------

The first comparison applied the derates and the uncertainty to the flat
block only. The model then read up to 81 ps more setup slack and 440 ps more
hold slack than the flat block. A model written once more in the same
session with a late derate of 1.5, an early derate of 0.5 and 300 ps of setup
uncertainty had exactly the same arcs, so `write_timing_model` leaves both
out. The check now applies them on both sides, as the top will do.

.. list-table:: Largest difference, model slack minus flat slack, ps
   :header-rows: 1

   * - Corner
     - Setup, inputs (port)
     - Setup, outputs (port group)
     - Hold, inputs
     - Hold, outputs (port)
   * - SS
     - 48.2 (`xb_beat_sent`)
     - 10.6 (`ing_gnt_valid`)
     - 37.3 (`xb_beat_sent`)
     - 390.0 (`ing_gnt_valid[4]`)
   * - TT
     - 34.7
     - 12.9
     - 28.2
     - 320.1
   * - FF
     - 27.5
     - 14.2
     - 23.3
     - 280.2

Every difference is optimistic, and the check fails at every corner against
its limit of 5 ps. Two causes remain.

* The setup and hold arcs of an input are single values, and the cell delay
  derate does not scale them, so the 5% on the block's own data and clock
  paths is missing. The difference grows with those paths. At SS it is 20 to
  37 ps on the other inputs and 48 ps on `xb_beat_sent`, whose paths pass
  through chains of hold buffers.
* A clock-to-output arc holds the longest path only. At SS the longest path
  to `ing_gnt_valid[4]` starts at the merged reset copy
  `u_core_reset.port_stable[0]_reg` (908.1 ps at the pin, through five
  placement buffers), while the shortest starts at
  `u_ingress_gen[4].u_ingress.grant_valid_reg` (417.0 ps). The model gives
  the top the first for both. The frozen RTL keeps the reset copies apart
  (see the pending list), which shortens the long path but leaves two paths
  of different length.

The self-test left the timing group of `xb_sel[0]` out of the SS model, and
the check failed on `handoff_timing.ss_arcs`, which passes on the built
views. A first self-test scaled every clock-to-output table of the SS model
by 1.1. It raised the largest difference from 390.0 to 470.7 ps, but it
could not show a failure of its own, since the check fails on these views
already.

Not done
--------

* The views are not committed, and the `[[rebuilt]]` entries stay open on
  the pending list until the signed-off database has been through
  `make handoff`.
* The abstract is compared with the database and not with the GDS.
* No timing model is written for the `shift` mode.
* The model's two limits are not fixed. The integration notes tell the top
  to time hold flat.

Technology set-up in flow/tech
==============================

The set-up that every stage takes from the kit now lives in scripts of its
own in ``flow/tech/``, which the stages source. Before, the floorplan sourced
the platform's track script itself, seven stages each set their routing
layers, and three stages each named the extraction rules. The values were
kept as they were, and the floorplan stage was run before and after the
move to show that its result is unchanged.

.. list-table::
   :header-rows: 1

   * - Script
     - Sets
     - Sourced by
   * - ``flow/tech/tracks.tcl``
     - layer directions (checked) and routing tracks
     - floorplan
   * - ``flow/tech/routing_layers.tcl``
     - signals on M2 to M7, clocks on M5 to M7
     - global placement, placement, scan stitching, clock tree, global and
       detailed routing, ECO
   * - ``flow/tech/layer_rc.tcl``
     - layer, via and wire RC from the fitted table
     - every stage, through the timing set-up
   * - ``flow/tech/extraction.tcl``
     - OpenRCX rules and process corner
     - finish, ECO, hand-off views

The routed stages read their layer ranges from the same settings as the
placement stages (``route(signal_layers)`` and ``route(clock_layers)``). The
separate ``grt(signal_layers)`` and ``grt(clock_layers)`` held the same
ranges and were removed. The cell lists were written again by ``make
cell-lists``. Their first line now names that command, and the reasons of
two families were reworded, while the cells listed stayed the same (281 for
synthesis, 257 for layout).

What was run
------------

``make floorplan THREADS=1`` was run at 81271ce from an empty ``build/``,
and again on the working tree with the change. In the second run both
stages ran again because their inputs had changed (the cell lists' comment
lines for synthesis). Synthesis took 166 s and 170 s, the floorplan stage
42 s and 37 s. The sha256 sums below are cut to 16 digits. The track grids were read from each
database, and each was written as DEF.

.. list-table::
   :header-rows: 1

   * - Result
     - 81271ce
     - With flow/tech
   * - Synthesized netlist, sha256
     - c25e8a829ef2e651
     - c25e8a829ef2e651
   * - Floorplan report, sha256
     - 24b59668a023479d
     - 24b59668a023479d
   * - Floorplan database, sha256
     - 4713bebc191a7b03
     - 4713bebc191a7b03
   * - TRACKS statements in the DEF
     - 32 on 10 layers
     - the same 32
   * - DEF apart from its header
     - reference
     - no difference
   * - Die and utilization at floorplan
     - 167.040 x 250.560 um, 51.08 %
     - 167.040 x 250.560 um, 51.08 %

The stage log differs only by the new line of the track set-up::

    tracks: 10 layers with tracks, directions as planned

Not run
-------

No stage after the floorplan was run, because the machine was shared with
another run. ``routing_layers.tcl`` and ``extraction.tcl`` were only sourced
in a session on the new floorplan database, where they set the layers and
extracted a block without wires (RCX-0107, nothing extracted). The later
stages will rerun on the next ``make``, because their settings digests
changed with the removed ``grt`` entries.

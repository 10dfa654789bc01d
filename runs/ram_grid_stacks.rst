RAM grid via stacks
===================

The whole sign-off run on the first routed database (see *First whole
sign-off run*) found 26 markers of M6.W.2 and one of V7.M7.EN.1 in the
windows that it checks. Each M6.W.2 marker is 54 nm wide and 1.094 um tall,
centred on an M8 strap where a RAM grid M5 strap crosses it::

    M6.W.2 49.545 106.913 49.599 108.007
    M6.W.2 51.705 106.913 51.759 108.007
    M6.W.2 117.153 177.113 117.207 178.207
    V7.M7.EN.1 117.164 177.084 117.196 177.116

Cause
-----

The markers are not confined to one row. They lie on eleven M8 straps over
three of the four RAM columns, because the sign-off run checks a sample of the die's
10 um windows and found only the stacks in those windows. The RAM grid joins
its M5 straps (120 nm wide) to the core's M8 straps (1.152 um) with one
stack of vias, and pdngen fills the whole crossing with cuts at the 80 nm
row pitch: 14 rows of V5 and V6 and 15 of V7. The M6 pad of each stack is
therefore 1.094 um tall. M6 is a horizontal layer, and the design rule
manual limits its vertical width to 640 nm (M6.W.2), so every one of the
414 stacks breaks the rule. The same stacks end their V7 column flush with
the M8 edge, 29 nm beyond the M7 of the V6 column, and the V7.M7.EN.1 marker sits on
such an end cut.

Fix
---

The M5 to M8 connection of the RAM grid now has at most 8 cut rows
(`pdn(ram_stack_rows)`, passed to `add_pdn_connect -max_rows`). Eight rows at
80 nm with 11 nm of enclosure give an M6 pad of 614 nm, the largest count
under the limit. The V5, V6 and V7 columns now have the same 8 rows, so each
V7 cut has 11 nm of the V6 pad's M7 above and below it, and M8 covers the
column by 280 nm at each end.

Check
-----

The floorplan, scan and pdn stages were run on 2 threads from this commit's
RTL. The power grid with the RAMs was streamed from the pdn database to GDS
with the platform's layer map (standard cells removed, the RAMs' LEF pins
drawn on their metal layers), clipped to each RAM with 1.5 um around it,
and checked with the deck of the whole sign-off run. The clipping and the
pin abstracts give markers of their own (for example V1.W.1 and M4.W.5),
which are the same before and after. The fewer cuts also remove markers of
V5.M6.AUX.2 and V7.M8.AUX.2, which are counted per cut and which stock
blocks also break.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (14 rows)
     - After (8 rows)
   * - M5 to M8 stacks
     - 414
     - 414
   * - M6 pad height
     - 1.094 um
     - 0.614 um
   * - Cuts per stack (V5, V6, V7)
     - 14, 14, 15
     - 8, 8, 8
   * - M6.W.2 markers
     - 414
     - 0
   * - V7.M7.EN.1 markers
     - 0
     - 0
   * - Markers of every rule
     - 44,118
     - 38,322

The V7.M7.EN.1 marker of the routed database did not appear on the grid
alone, before or after, so its flush end cut is the only cause found. The
pdn stage's own checks pass after the change::

    PASS supply pins connected        0 open
    PASS power grid VDD               connected
    PASS power grid VSS               connected

The stack's resistance rises from 2.0 to 3.5 ohm with the flow's per-cut
values (V5 11.8 ohm, V6 and V7 8.2 ohm). A RAM draws about 4 mA at 2.5 mW
through about 13 stacks on each supply, so the added drop is about 0.5 mV,
or 0.07% of the supply. This is an estimate against the 1.49% of the first
routed database. Static IR drop was not run, since it needs a routed
database and its power figure.

Not checked
-----------

Detailed routing, the whole die's DRC and the sign-off run were not run on
the new grid. The deck was run only on the RAM clips.

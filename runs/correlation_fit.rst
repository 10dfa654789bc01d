Extraction correlation fit
==========================

The extraction correlation check compares the flow's wire capacitance
estimate at global route with OpenRCX on the routed layout. It was run on the
first routing pass (RTL 8767c55, see *First routing pass*), with the global
route of `5_1_grt.odb` and the extraction of `6_final.odb`, on 2 threads::

    make -f scripts/checks.mk check-rc-correlation FLOW=<pass A> CHECKS=<out>

At 223bd86, the check reproduced the figures of *First whole sign-off run*.
The medians passed and every 95th percentile failed::

    pair      nets   median %    p95 |%|
    M2-M3     9523       -6.3       53.8
    M4-M5     6161       -6.9       30.0
    M6-M7     2036       -3.4       35.2

The estimate of each net is exactly its global route length on each layer
times the table's capacitance for that layer. The error of a net can
therefore be split into three factors: global route length over routed
length, the table's mean capacitance per um on the guides' layers over that
on the wires' layers, and the table's capacitance of the routed wires over
the extraction. The check now prints this split for the nets beyond 25%.

Cause
-----

The two tails have different causes.

On M2-M3, the tail came from length. Of the 1,016 nets beyond 25%, 968 were
estimated high, and the length factor led in 914. These nets have
many pins in a few routing cells (median 14 pins, 24.4 um of guides against
15.9 um of wire). Scan enable buffers, clock leaf nets and nets with 8 or
more sinks make up most of them. A typical case is `scan_enable_0_508`. It
has 13 pins in a box of 1.8 um by 3.5 um and 20.2 um of guides (11.2 um on
M2 and 9.0 um on M3), but only 6.5 um of wire, so its estimate is 229% over
the extraction. The check chose its nets by their global route length, so
1,335 nets with less than 20 um of wire were judged (1,235 of them on M2-M3),
with a median error of +36%. They were in the sample exactly because their estimate
was high. A global route made afresh from `4_cts.odb` in one session gave
the same length on every layer of every one of the 157,977 nets as the
stored guides. The flow's own estimate at global route therefore has the same
overshoot, which belongs to the router's route and not to the check's
reading of it.

On M4-M5 and M6-M7, the tail comes from capacitance per um. In every net
beyond 25% but one or two, that factor leads. The guides' length and layers
match the wires to within 2%::

    pair   side    nets  clock   length   layers     C/um   nets led by length, layers, C/um
    M4-M5  high     409     39     1.02     1.00     1.33   1, 0, 408
    M4-M5  low      105      0     1.01     1.00     0.72   0, 0, 105
    M6-M7  high     162     20     1.02     1.00     1.31   1, 0, 161
    M6-M7  low      167      2     1.01     1.00     0.70   0, 0, 167

The extracted capacitance per um follows how full the neighbouring tracks
are. Wires in the middle of the die, where routing is densest, extract
higher than the table. Wires near the die edges, over the RAMs, on the port
nets and on the clock nets with a wider spacing rule extract lower. With the
old table, every one of those clock nets was estimated 18% to 72% high. The old table also had the M6 and
M7 capacitances the wrong way round (0.176 and 0.147 fF/um, against fitted
values of 0.157 and 0.172).

Fix
---

The check now judges nets by their routed wire length, which it measures on
the routed database that it extracts. It still prints the old sample for
comparison, without judging it. The layer RC table was fitted by least
squares on the relative error over the 16,420 nets that have more than 20 um
of wire. The fit is not centred afterwards, because centring each pair's
median at zero moved the M4-M5 95th percentile from 30% to 38%. The check
writes the table, and `make -f scripts/checks.mk layer-rc-table` installs it
as the flow's table, which every stage reads through the timing set-up. The
installed table's header names the run and the command that made it.

======  ===========  ===========  ===========  ===========
Layer   R before     R fitted     C before     C fitted
======  ===========  ===========  ===========  ===========
M2      0.04623      0.04851      0.1845       0.1778
M3      0.03633      0.03719      0.1540       0.1700
M4      0.02031      0.02105      0.1894       0.1973
M5      0.01930      0.01886      0.1716       0.1693
M6      0.01186      0.01367      0.1761       0.1570
M7      0.01253      0.01242      0.1470       0.1721
======  ===========  ===========  ===========  ===========

R is in kohm per um and C in fF per um. M1 carries no route and keeps its
value, and so do M8, M9 and the vias. The placement estimate's signal wire
moves from 0.0323 to 0.0332 kohm/um and from 0.1733 to 0.1744 fF/um. The
clock wire (the mean of M5 to M7) moves from 0.01456 to 0.01499 kohm/um and
from 0.1649 to 0.1661 fF/um.

The before column is the check at 2e3d8d4 with the old table. The after
column is the check at 435f3f8 with the fitted table, which recomputes the
estimate from the global route rather than scaling the old one. That run
wrote the installed table again, with the same values.

======  =============  ==============  ================  =================
Pair    Median before  Median after    95th pct before   95th pct after
======  =============  ==============  ================  =================
M2-M3   -8.1% (8,317)  -3.6%           22.6%             22.6%
M4-M5   -6.9% (6,088)  -5.8%           29.9%             30.1%
M6-M7   -3.5% (2,015)  -5.1%           35.0%             28.2%
======  =============  ==============  ================  =================

With the old sample and the old table (223bd86), the figures were 53.8%,
30.0% and 35.2%. Nets per bin of signed error, before::

    pair      < -40 -40..-30 -30..-20 -20..-10   -10..0    0..10   10..20   20..30   30..40   40..50    >= 50
    M2-M3         0        4      485     3048     2722     1239      504      182       81       32       20
    M4-M5         0        4      515     1912     1726      923      473      240      133       79       83
    M6-M7         4       74      214      399      503      377      216      113       71       31       13

and after::

    pair      < -40 -40..-30 -30..-20 -20..-10   -10..0    0..10   10..20   20..30   30..40   40..50    >= 50
    M2-M3         0        1      162     2042     3013     1895      749      278      107       43       27
    M4-M5         0       12      484     1728     1774     1022      515      259      145       73       76
    M6-M7         0        9      197      517      557      347      219      102       41       17        9

M2-M3 now passes. M4-M5 (30.1%) and M6-M7 (28.2%) still fail, and they stay
on the pending list. The check's self-test, with every capacitance of the
fitted table scaled by 1.5, still makes it fail on the M2-M3 median
(`make -f scripts/checks.mk check-rc-correlation-selftest`).

What the rest would take
------------------------

No table with one capacitance per layer can bring M4-M5 and M6-M7 under
25%. A least-squares fit on the routed lengths of each layer, made outside
the check and so free of any global route error, still left 29.7% and
27.7%. The remaining error is the spread of coupling within a layer. A
second fit outside the check took each layer's capacitance per um as a
constant plus a term in the routing cells' usage. The usage was counted from
the stored guides of the same pass (the other nets whose guides cross each
cell on that layer). This fit reached 16.5%, 21.4% and 23.1%, with medians
of -1.5%, -1.8% and -3.5%. An estimate from the global route alone would
therefore meet the target if its capacitance per um rose with the usage of
the cells that a segment crosses. `estimate_parasitics -global_routing`
takes one value per layer (`set_layer_rc`), so such an estimate needs a
change in OpenROAD or parasitics that the flow writes from the guides and
reads instead of the estimate. Neither was made in this run. A routing change
would have to even out the track usage of M4 to M7 across the die. This run
tried no routing change.

The short nets with many pins keep their high estimate in the flow. They are
outside the target, but the flow times them pessimistically at global route
(clock leaf nets by a median of +17% with the old table).

Not checked
-----------

The table was fitted and judged on the same pass. A fit on half of the nets,
judged on the other half, gave 22.7%, 29.9% and 28.3%, so the fit does not
lean on particular nets, but no other routed run was available to test it.
The flow has not been run again with the new table. Every stage's estimate
moves a little, so the stage margins and the global-route timing of the next
run are the first figures to read. The fitted resistances have no target, and
were not judged. The two fits outside the check were made with the routed
lengths and guides of this pass only, and are not part of the project.

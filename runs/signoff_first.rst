First whole sign-off run
========================

`signoff run signoff/sched.toml -j 6 -D flow=build/flow_late/a` judged the
routed database of the first routing pass (RTL 8767c55, see *First routing
pass*) with the configuration, bench and model of commit 030a98f. That
database predates the RTL freeze, whose reset and credit flag changes the
bench now expects, so the checks that simulate or prove the final netlist
against the RTL fail on it for that reason alone. Those three checks were
run once more from a checkout of 130a22e, whose RTL, bench and model are
those of the database (`signoff run --only gatesim,power,ir`), so that the
netlist is judged against its own RTL.

Verdicts
--------

=============  =========  ====================================================
Check          Verdict    Figure or cause
=============  =========  ====================================================
lock           pass
design         pass       14 of 14
bench          pass       16 of 16
coverage       pass       100% of lines, 99.5% of branches
mutants        pass       30 of 30, 19 of 20 in control
size           pass       120,160 logic cells, bar 150,000
structure      pass       6 of 6
crossings      pass       8 of 8
equiv          pass       6 of 6
rtl            fail       database of RTL 8767c55: 135 outputs and 10,749
                          registers differ from the frozen RTL
gatesim        fail       every run stops at the third reset rank that the
                          frozen bench expects; passes 24 of 24 against the
                          database's own RTL
power          error      same cause; 143.5 mW at TT on the workload against
                          the database's own RTL (RAMs 119.6 mW, an estimate)
ir             error      same cause; 1.49% on VSS, 1.24% on VDD (limit 2%)
                          against the database's own RTL
placement      pass       4 of 4
macros         pass       7 of 7
grid           pass       7 of 7
antenna        n/a        the kit has no antenna rules
lvs            pass       7 of 7
drc            fail       26 markers of M6.W.2 (M6 wider than 640 nm) and 1
                          of V7.M7.EN.1, rules that stock blocks keep
corners        pass       11 of 11
parasitics     pass       3 of 3
slack          fail       setup -273 ps and crossbar outputs -317 ps at SS,
                          hold -69.9 ps at FF in func and -32.7 ps in shift
electrical     fail       705 pins over the slew limit behind one tie cell
                          (21.6 ns), 2 drivers slightly over capacitance
clocks         fail       port skew 57.6 ps (at most 55.6) on the crossbar
                          registers' early taps; clock slew 99.6 ps at TT on
                          9 pins behind one ingress bank gate (at most 60)
sdc            pass       21 of 21
constrained    pass       19 of 19
exceptions     pass       3 of 3
routing        pass       6 of 6
goals          pass       3 of 3, die area within the outline goal
record         error      no row in runs/signoff.csv yet
frozen         n/a        nothing frozen
rebuilt        n/a        no committed view
levels         n/a        flat, no hardened block
faults         n/a        no planted fault listed
=============  =========  ====================================================

The verdict was SIGNOFF FAIL: 20 checks passed, 9 failed and 5 had nothing
to judge. The run took 57 minutes on 6 jobs, most of it in the timing
audit of the constraints and in the routing check. It ran with an empty
pending list; the rows written from it are in `signoff/pending`.

Causes and fixes
----------------

The slew misses all hang on the single tie cell that synthesis made for
each constant: one TIEHI drove over 700 pins, among them the reset
synchronizers' set pins. The floorplan now gives every tied pin a tie cell
of its own (1,071 TIEHI and 16 TIELO on the frozen RTL).

The setup and hold misses are those of *First clock tree*: the crossbar beat
inputs' window, and the `xb_sel_valid` outputs behind the merged reset copy.
This database had no timing repair at global route.

The M6 width markers lie in a row at y = 107.46 um, 2.16 um apart, which is
the pitch of the RAM grid's M5 straps. That grid joins its M5 straps to the
1.152 um M8 straps through M6 and M7 (`add_pdn_connect -layers {M5 M8}`),
so the M6 pad of each stack is likely as tall as the M8 strap, against M6's
640 nm limit. The grid was not changed in this run.

Own checks on the same database
-------------------------------

===========================  =========  ===========================================
Check                        Verdict    Figure
===========================  =========  ===========================================
Four-state reset (RTL)       pass       no unknown control output in 700 cycles
Scan shift, final netlist    pass       16 chains, 848 or 849 flops on clk, 96 on
                                        ring_clk, every bit back in order
SLVT share                   pass       13.21% of 155,531 cells (limit 32%)
Clock report, after the tree fail       mean 254.5 ps (limit 200), crossbar
                                        registers outside 150 to 190 ps
Extraction correlation       fail       medians -6.3%, -6.9%, -3.4% pass; 95th
                                        percentiles 53.8%, 30.0%, 35.2% (limit 25%)
Stage margins, after routing pass       setup equal to sign-off's, hold 10 ps
                                        more pessimistic
Stage margins, after the     fail       37.1 ps (setup) and 39.1 ps (hold) more
tree                                    optimistic than sign-off's
===========================  =========  ===========================================

The extraction correlation compares the global route's estimate with
OpenRCX on the routed database; its medians hold, but a tail of nets is
estimated too high by a third or more on every layer pair. The fitted
layer RC table was not written from this run, because the wide tail says
that a per-layer scale would not mend it. Each own check was also run on
its bad input and failed there.

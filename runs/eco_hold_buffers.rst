Hold buffers in the ECO on run r8
=================================

Sign-off of run r8's ECO database (*Global route without a nested
incremental session*) failed hold at FF by 6.1 ps in both modes, on
registers of egress tracker 13 behind the crossbar beat input
`xb_beat_sent[13]`. The in-place ECO had taken every cell of that path but
one shared buffer to its slowest flavour already. This record covers the
ECO step that adds hold buffers and routes them, run on run r8's routed
database (RTL 5541789) with 8 threads, and a trial of the shift
constraints that the locked limits ask for.

The hold path
-------------

Timed on the ECO database with its own extraction (FF, `func`)::

    xb_beat_sent[13] (in)                        1.2    1.2
    hold30030/Y ... hold30019/Y (7 buffers)     90.9   92.1
    hold30025/Y (BUFx8_ASAP7_75t_R, 13 loads)   21.5  113.6
    _246364_/Y (NAND2x1_ASAP7_75t_R)            33.2  146.8
    _246366_/Y (NAND2x2_ASAP7_75t_R)             8.0  154.8
    u_egress_gen[13].u_egress.active_input[11]_reg/D     154.8
    clock network delay                        156.9, required 160.9
    slack                                       -6.1

Setup at that register pin is 19.5 ps at SS. A `BUFx2_ASAP7_75t_R` in
front of the pin gives hold 10.7 ps at FF and takes 28.2 ps of setup at
SS, so it cannot go there. The setup-critical path reaches `_246364_`
through its other input. In front of `_246364_/A`, the input that only the
beat takes, the same buffer took hold from -6.1 to 4.0 ps and left 132 ps
of setup through it. The ECO therefore places each hold buffer in front of
the input on the worst hold path that has the most setup slack.

A net that a buffer cuts loses its extracted parasitics. Without an
estimate, the first trial timed the cut nets with no wire at all, and a
buffer in front of `_246364_/A` seemed to take hold from -6.1 to -20.4 ps.
The ECO now estimates every net from the global route and reads the
extraction back over them, so that only the cut nets take the estimate.
The resizer legalizes each new buffer with the detailed placer, which
stopped with a floating-point exception in `dpl::Opendp::pointOffMacro`
until it had been set up once by `detailed_placement` with every cell
locked.

Attempt 1: buffers up to a 5 ps margin
--------------------------------------

With the ECO's hold margin of 5 ps, three rounds placed 30 buffers (worst
hold 5.0 ps estimated), 22 of them on scan inputs that already met hold by
1.5 to 4.9 ps. 52 nets were routed again. The router passed over the
whole die in every iteration::

    iteration 0    22 min 41 s    395 violations    peak 46.3 GB
    iteration 1    about 20 min   321 violations
    iteration 2    stopped at 90% by DRT-1231 on
                   u_ingress_gen[15].u_ingress.head_valid[60]_reg/SI

The stage's handler for DRT-1231 looked the instance up by the name that
the router prints, with the netlist's escapes, found nothing, unrouted no
net and started the route again, whose iteration 0 took 17 min 45 s and
left 710 violations. The run was stopped there. The handler now strips the
escapes, unroutes only the named pin's net, and stops with an error when it
finds nothing to unroute.

Attempt 2: buffers below 2 ps only
----------------------------------

Each buffer is a new cell in a routed neighbourhood, and its violations
cost the router a pass over the whole die, so the buffers now go only where
hold is below 2 ps. Three rounds placed 8 buffers and touched 11 nets: 6 on
the beat inputs of egress tracker 13's `active_input` registers (8 to 12),
2 on scan inputs (1.5 and 1.9 ps).

The router again passed over the whole die, although the buffers lie in
three places only, so most of its violations were not the buffers'::

    pin access and track assignment   about 7 min     11.8 GB
    iteration 0    18 min 9 s     349 violations    peak 47.3 GB
    iteration 1    23 min 31 s    313 violations
    iteration 2    stopped at 90% by DRT-1231 on the same pin
    whole stage    58 min, peak resident 48.5 GB (with swap)

`detailed_route` reports DRT-1231 to the script with the code alone, so
the handler had no pin to unroute and stopped the stage, as it now must.
No database was written. The handler now reads the pin from the router's
line in the stage's log; that path has not run yet.

Where it stands
---------------

On the estimate, 8 buffers leave the worst hold at 2.2 ps and setup
unchanged, so the step would close the hold item if its route ended clean.
It has not: each of the router's passes over the whole die takes about
20 minutes and the machine's whole memory, the violations fell only from
349 to 313 in the first pass, and twice the third pass stopped on a pin
that no buffer touches (`u_ingress_gen[15].u_ingress.head_valid[60]_reg/SI`).
The step is therefore off by default (`eco(hold_buffer_cell)` empty), so
that `make eco` gives the database that sign-off read. Not tried yet:
unrouting that pin's net before the route, and routing the new nets in a
session that holds every other wire fixed.

Crossbar ports in shift from the mean arrival
---------------------------------------------

The locked limits count every port in `shift` from the mean clock arrival;
the shift constraints count the crossbar ports from the clock pin, as the
plan does for the crossbar interface. To see what the locked entry asks of
the layout, the shift constraints were tried once with the crossbar ports
in the catch-all group (from the mean arrival), on run r8's ECO database,
and not committed. Func setup at SS and shift output hold at FF of each of
the 80 crossbar outputs, by its own extraction:

================================  ======================
Figure                            Value
================================  ======================
outputs missing hold in shift     76 of 80
their hold at FF                  -18.4 to -0.5 ps
their func setup at SS            9.4 to 44.7 ps
worst (`xb_sel[57]`)              hold -18.4, setup 40.6
least setup (`xb_sel_valid[0]`)   hold -4.1, setup 9.4
================================  ======================

The required time is the mean arrival at FF (180.7 ps) plus 8 ps of
uncertainty, while the crossbar registers are clocked ahead of the mean, as
the plan puts them. With a buffer costing about 2.6 times more setup at SS
than it gives hold at FF, 40 of the 76 could not be mended without breaking
the func budget. The inputs lose nothing from the mean arrival, since their
hold gets easier by the insertion.

A stage run again by mistake
----------------------------

A `make handoff LATE_THREADS=2`, given without `-o` for the ECO database,
found every late stage's stamp changed by the thread count and ran
`scan_stitch` again on 2 threads, then started the tree; it was stopped
before the tree wrote its database. The 2-thread `3_stitch.odb` differed
from the 8-thread one, so `make scan_stitch` built it again on 8 threads,
and the tree's stamp was written again for it. Its scan chains equal those
in run r8's `4_cts.odb`: for each of the 13,128 scan flip-flops, the cell
that drives its scan input through any buffers is the same in both. Only
the late stages' own thread count (`LATE_THREADS=8`) rebuilds nothing.

Partial sign-off on the committed views
---------------------------------------

With `make eco` giving the signed-off database again, a partial sign-off
run on it (`signoff run signoff/sched.toml --only rebuilt,sdc,slack`, its
own `--out`) read::

    FAIL  rebuilt      6 of 7 items passed, 5 s   (the stale pending row)
    OPEN  slack        40 of 42 items passed, 790 s
    OPEN  sdc          19 of 21 items passed, 2440 s
    figures: period_ns=1.111 setup_slack_ns=0.005053 hold_slack_ns=-0.006091

With the `sched:rebuilt` row removed, `--only rebuilt` passed 6 of 6. The
open items are the two hold rows and the two shift port rows of
`signoff/pending`. The other checks were not run again on this database,
which is byte for byte the one that run r8's whole sign-off read.

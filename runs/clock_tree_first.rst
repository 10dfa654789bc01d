First clock tree
================

The clock tree stage (`make cts`, 8 threads) was run on the detailed
placement of RTL 8767c55 (flow b0d533e), after scan stitching of 12,824 flops
into 16 chains. The stage ended on its own insertion targets and wrote
`4_cts-failed.odb`, which the first routing pass then took on.

Tree and repair
---------------

===================================  ==========  ==========
Figure, SS                           Target      Measured
===================================  ==========  ==========
Mean insertion, clk                  200 ps      254.5 ps
Crossbar registers, clk              150-190 ps  200.4-220.3 ps
Port registers from the mean         55 ps       54.0 ps
RAM clock pins from their unit       none set    16.3 ps
Setup WNS before repair              0           -306.1 ps
Setup WNS after hold repair          0           -280.0 ps
Hold WNS at FF after repair          0           -20.3 ps
===================================  ==========  ==========

The tree builder put the 37 clock gates on a macro tree of their own and
balanced the 6,438 free registers against the gated branches (15 delay
buffers), so the gated branches set the insertion. Hold repair inserted
7,207 buffers (TNS -87.9 ns of setup afterwards).

Worst paths after the tree
--------------------------

The timer's end report on the database, after repair::

    xb_sel_valid[6] (output)                         358.00   638.00  -280.00
    u_egress_gen[1].u_egress.xb_sel[1]_reg/D        1240.75  1492.47  -251.71
    u_egress_gen[1].u_egress.active_input[2]_reg/D  1292.66  1506.62  -213.96

Three causes were read from these paths.

* Every `xb_sel_valid` output ran from `u_core_reset.port_stable[0]_reg`
  through two buffers of fanout 11 and 14. Synthesis had merged the 33 port
  copies of the core reset into one flip-flop, because they share one input.
  Synthesis now maps each bit of the reset synchronizers to a flip-flop of
  its own and keeps it.
* The error group's clock gate enable took the credit tracker's debit sum and
  limit test in the same cycle (-171.2 ps), while the gate is clocked about
  130 ps before the registers it feeds. The limit flags are now registered in
  the credit tracker, one cycle later, as the specification now says.
* Hold repair put ten buffers in a row on the trunk of `xb_beat_sent[6]`,
  ahead of both the short paths into egress tracker 6 and the long ones into
  the activation of egress trackers 1 and 11, and so cost the long paths 470
  ps. An experiment on the same database removed the 186 hold buffers behind
  the crossbar beat inputs (setup at the egress select registers then
  -99.9 ps, hold -218.9 ps at FF) and repaired hold again with a setup
  margin of 20 ps: hold rose to -52.5 ps and setup fell to -220.8 ps. The
  repair does not keep the long paths out of its buffers.

The crossbar interface is timed against the clock pin with a minimum input
delay of 0, so a register that captures a beat needs its whole insertion
delay (about 140 to 180 ps at FF) as data delay on its shortest path, while
its longest path, through the holder's beat into the activation of another
egress tracker, already takes 625 ps of the 533 ps that the window leaves
at SS. The crossbar window of 150 to 190 ps would have moved the select
registers' capture earlier still, so the next tree hangs the crossbar
registers at the register mean, in SLVT with SLVT output buffers, which
meets the output budget from the mean. The beat inputs' setup and hold are
still open.

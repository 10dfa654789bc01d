Clock tree at the RTL freeze
============================

The frozen RTL (82918f1) was taken through synthesis, placement, scan
stitching, the clock tree and global routing with the flow of 6f6834c
(`make grt FLOW_CHECKS=warn`, 8 threads), to see what the changes that the
first clock tree called for had gained. Detailed routing was not started,
because the first routing pass held the machine's memory.

Figures
-------

=====================================  ==============  ==============
Figure                                 First tree      This run
=====================================  ==============  ==============
Cells after synthesis                  124,247         128,179
Placed setup WNS at SS, ideal clocks   -46.3 ps        -50.0 ps
Mean insertion, clk, SS                254.5 ps        252.3 ps
Spread of register arrivals, clk, SS   107.9 ps        47.0 ps
Port registers from the mean           54.0 ps         23.2 ps
Crossbar registers, SS                 200.4-220.3 ps  259.2-275.5 ps
Setup WNS after the tree and repair    -280.0 ps       -113.5 ps
Setup TNS after the tree and repair    -87.9 ns        -40.4 ns
Hold WNS at FF after repair            -20.3 ps        -20.9 ps
Hold buffers after the tree            7,207           110
Setup WNS after global route repair    not repaired    -147.5 ps
Hold WNS at FF after global route      -74.2 ps        -40.9 ps
Overflow at global route               0               0
=====================================  ==============  ==============

The SLVT clock gates and the crossbar registers at the mean took the spread
of the register arrivals from 108 to 47 ps, and with it nearly all of the
hold buffering. Setup repair after the tree, back on at 500 moves, ran
without stalling now that the clock gate enables come from registers, and
took setup from -232.6 to -113.5 ps.

Worst paths at global route
---------------------------

::

    xb_sel_valid[3] (output)                             358.00   505.54  -147.54
    u_egress_gen[7].u_egress.active_input[7]_reg/D      1310.17  1457.29  -147.12
    u_matcher.in_busy[3]_reg/D                          1307.04  1442.09  -135.05
    u_egress_gen[6].u_egress.remaining[5]_reg/D         1303.88  1427.82  -123.93

Every `xb_sel_valid` output still ran from `u_core_reset.port_released[0]_reg`
through three buffers. The synthesis script had marked the reset copies to
be kept by selecting async-reset cells, but the frontend gives these
registers as async-load flip-flops, so nothing was kept and the 33 copies
were merged again. The selection now names that cell type. A synthesis of
the frozen RTL with the fixed script (`make synth`, flow of the commit that
fixed it) keeps all 44 reset synchronizer bits, 36 of them in the core
reset. The copy for each output was also among the crossbar registers that
the clock tree hung on its own tap, and the stage's report counted 81 of 96
crossbar registers as clocked; that count was not looked into further.

The next worst paths start at the crossbar beat inputs and end in the egress
trackers' activation and in the matcher's busy flags. They are the paths
that the first tree described: the beat's input window against the clock
pin is too narrow for both its shortest and its longest path, so hold repair
and setup pull against each other there.

Logic checks
------------

The global-route database was written out as a final database without
wires (`flow/scripts/finish.tcl` on a copy) and given to `signoff run --only
size,structure,crossings,equiv,rtl,gatesim`. Size, structure, crossings (8
of 8 items, with the reset copies merged), equivalence, the RTL match and
the gate-level bench on both netlists passed. Only the pending rows written
for the name clash of the earlier database failed, as rows under which
nothing fails any more; they are removed.

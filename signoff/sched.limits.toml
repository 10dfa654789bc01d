# Sousel-SCHED: the specification's limits for the level sched
kind = "block"
kit = "asap7"
cells = 128000                       # planned size: the first synthesis count at ITERATIONS = 2;
                                     # the estimate of 50,000 was corrected, not the design

[limits]
ir_drop_pct = 2.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signal routing on M1 to M7
top_supply_layer = "M9"              # power on M8 and M9

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }   # each descriptor RAM (estimate)

# Clocks: the scan shift entry comes first, since the first match binds
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Ports: crossbar interface on the south edge, clock insertion included
[[timing.port]]
name = ["xb_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
against = "pin"

# Ingress descriptor and grant interfaces, west and east edges
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Credit return and register ring, north edge
[[timing.port]]
name = ["cr_*", "ring_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and rematch bound, from the testbench's workload run
[[goal]]
figure = "bench_xbar_utilization_pct"
min = 100.0

[[goal]]
figure = "rematch_slack_cycles"
value = "bench_iterations + 6 - bench_rematch_cycles"
min = 0.0

# Outline fixed at RTL freeze: 50% utilization of the measured cell area
# after the scan swap, height to width 1.5 to 1, die 167.04 x 250.56 um
[[goal]]
figure = "die_area_um2"
max = 41854.0

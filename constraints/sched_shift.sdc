# Scan shift mode constraints

# Clocks
set core_period 10000
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift on
# scan_en selects the scan input of every flip-flop and the test enable of
# every clock gate, and it stays high through the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the descriptor RAMs
# The RAM has only a typical view, so it takes 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Crossbar ports on clk, from the clock pin
# The crossbar's registers outside are clocked from the same edge as the
# block's clock pin in both modes, so these ports take their 40% of the period
# from the clock pin, as in func, and not from the mean arrival. The crossbar
# registers and the registers behind each beat are clocked ahead of the mean
# on their own branch, so the mean arrival would ask them for hold that the
# crossbar outside never needs.
set crossbar_inputs [get_ports xb_beat_sent*]
set crossbar_outputs [get_ports {xb_sel xb_sel_valid}]
set_input_delay -clock clk -max [expr {0.4 * $core_period}] $crossbar_inputs
set_input_delay -clock clk -min 0 $crossbar_inputs
set_output_delay -clock clk -max [expr {0.4 * $core_period}] $crossbar_outputs
set_output_delay -clock clk -min 0 $crossbar_outputs

# Other core ports on clk
# Every other port takes 40% of its clock's period in shift.
set core_inputs [get_ports {ing_valid ing_queue ing_desc cr_* scan_en}]
set core_outputs [get_ports {ing_ready ing_gnt_valid ing_gnt_queue ing_gnt_handle core_ready}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports on ring_clk
# Scan chain 15 runs on ring_clk.
set ring_inputs [get_ports {ring_in_valid ring_in_data scan_in[15]}]
set ring_outputs [get_ports {ring_ready ring_out_valid ring_out_data scan_out[15]}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
set reset_inputs [get_ports {rst_n ring_rst_n}]

# Bound the reset wires
# rst_n and ring_rst_n clear the reset synchronizers at any time and are
# released inside on each clock, so they carry no input delay. One core cycle
# bounds their wires, and their hold check has no meaning.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring to core handshake
set ring_request [get_cells u_ring.ring_request_reg]
set ring_fields [get_cells {u_ring.ring_write_reg u_ring.ring_address*_reg u_ring.ring_write_data*_reg}]

# Bound the ring request
# The request enters a two-flop synchronizer. One core cycle bounds its wire,
# and hold has no meaning between the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from $ring_request -to [get_clocks clk]
set_false_path -hold -from $ring_request -to [get_clocks clk]

# Bound the ring fields
# The ring node holds address, data and direction stable while its request is
# high, and the core uses them no earlier than two core cycles after the
# request, once it has passed the synchronizer. Two core cycles let the fields
# settle first, and hold has no meaning between the asynchronous clocks.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $ring_fields -to [get_clocks clk]
set_false_path -hold -from $ring_fields -to [get_clocks clk]

# Core to ring handshake
set core_acknowledge [get_cells u_regs.core_ack_reg]
set core_fields [get_cells {u_regs.core_read_data*_reg u_regs.core_error_reg}]

# Bound the acknowledge
# The acknowledge enters a two-flop synchronizer. One core cycle bounds its
# wire, and hold has no meaning between the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from $core_acknowledge -to [get_clocks ring_clk]
set_false_path -hold -from $core_acknowledge -to [get_clocks ring_clk]

# Bound the core fields
# The core holds read data and error stable while its acknowledge is high, and
# the ring node takes them no earlier than two ring cycles after the
# acknowledge. Two core cycles are within that, and hold has no meaning
# between the asynchronous clocks.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $core_fields -to [get_clocks ring_clk]
set_false_path -hold -from $core_fields -to [get_clocks ring_clk]

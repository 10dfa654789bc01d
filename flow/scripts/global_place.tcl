# Global placement

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/reports.tcl

load_stage build/flow/2_pdn.odb
set block [ord::get_db_block]
set report [open_stage_report 3_gpl]

# Routing layers for the congestion estimate
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
set_global_routing_layer_adjustment [join $route(signal_layers) -] $route(layer_adjustment)

# Place
set options [list -density $gpl(density) -pad_left $gpl(pad) -pad_right $gpl(pad)]
if {$gpl(timing_driven)} {
    lappend options -timing_driven -timing_driven_net_reweight_overflow $gpl(timing_overflow)
}
if {$gpl(routability_driven)} {
    lappend options -routability_driven
}
global_placement {*}$options

# Connect the supplies of the cells that timing-driven placement added
global_connect
estimate_parasitics -placement

puts $report "Global placement"
puts $report [format "  density target             %10.2f" $gpl(density)]
puts $report [format "  worst setup slack          %10.1f ps" [worst_slack_ps max]]
puts $report [format "  total negative slack       %10.1f ps" [total_negative_slack_ps max]]
report_unit_paths $report 20

# Check again what the flow builds on
check_stage_setup $report
check_macros $report
check_supplies $report 0

close $report
finish_stage build/flow/3_gpl.odb

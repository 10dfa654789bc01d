# Timing ECO, timing after the route
# The ECO's last session. It reads the database that the route session
# (flow/scripts/eco_detail.tcl) wrote, checks that the in-place ECO kept the
# layout against the first session's snapshot (7_eco_state.tcl), extracts
# and times the route, swaps flavours once more on that extraction
# (flow/scripts/eco_route_swaps.tcl), streams the GDS and checks the result.

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/eco_common.tcl

foreach {state_name complete} {7_eco_state.tcl eco_state_complete 7_eco_route_state.tcl eco_route_state_complete} {
    set state_file [late_file $state_name]
    if {![file exists $state_file]} {
        error "eco_close: no state $state_file of an earlier session of the ECO; run the ECO again"
    }
    source $state_file
    if {![info exists ::$complete]} {
        error "eco_close: $state_file is incomplete; run the ECO again"
    }
}
load_routed_stage [late_file 7_eco.odb]
set block [ord::get_db_block]
set channel_name [file join $late(flow_dir) reports 7_eco.rpt]
if {![file exists $channel_name]} {
    error "eco_close: no report $channel_name of the ECO's first session"
}
set report [open $channel_name a]
source flow/tech/routing_layers.tcl
source flow/tech/extraction.tcl
source flow/scripts/eco_timing.tcl
set ::eco_port_min $::eco_port_min_saved

if {$eco(mode) eq "in_place"} {
    # Every cell but the new buffers and the fill must keep its size, place
    # and orientation, and only the buffers' nets and the nets they were cut
    # from may change pins
    set buffer_ids {}
    foreach name [concat $::eco_slew_buffer_names $::eco_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_close: buffer $name of the first session is not in the database"
        }
        lappend buffer_ids [$inst getId]
    }
    lassign [snapshot] cells_after nets_after
    lassign [layout_changes [without_fill $::eco_cells_before {}] $::eco_nets_before [without_fill $cells_after $buffer_ids] $nets_after] \
        changed_layout changed_flavour changed_nets
    puts "eco: $changed_flavour cells changed flavour, $changed_layout other cells changed size or place, $changed_nets nets changed pins"
}

# Time the result
extract_parasitics -ext_model_file $extraction_rules
set spef [late_file 7_eco.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
# The route moves the clock arrivals, so the ports' hold is aligned again
# from the constraints' own values, which the first session read. Run r8e
# kept the shift measured before the route (9.0 ps), and its final hold
# read -0.1 ps where a fresh session, measuring 7.6 ps, read 1.3 ps (*Hold
# buffers in the ECO on run r8*).
align_port_hold ff

source flow/scripts/eco_route_swaps.tcl
puts "eco: streaming [late_file 7_eco.gds]"
lassign [stream_gds [late_file 7_eco.def] [late_file 7_eco.gds]] streamed stream_errors stream_warnings stream_log
set slew_final [slew_violators [late_file 7_eco_slew.rpt]]

puts $report "\nECO"
puts $report [format "  input                      %10s" $::eco_source]
puts $report [format "  mode                       %10s" $eco(mode)]
if {$eco(mode) eq "in_place"} {
    puts $report [format "  pins over slew, before     %10d" [llength $::eco_slew_before]]
    puts $report [format "  drivers swapped for slew   %10d" $::eco_swapped_for_slew]
    puts $report [format "  slew buffers               %10d" [llength $::eco_slew_buffer_names]]
    puts $report [format "  cells slowed for hold      %10d" $::eco_slowed_count]
    puts $report [format "  hold buffers               %10d" [llength $::eco_buffers]]
    puts $report [format "  nets touched               %10d" $::eco_touched_count]
    puts $report [format "  nets routed again          %10d" $::eco_unrouted_count]
    puts $report [format "  router violations          %10d" $::eco_violations]
    puts $report [format "  cells swapped after route  %10d" $late_changed]
    puts $report [format "  cells changed flavour      %10d" $changed_flavour]
    puts $report [format "  cells changed size, place  %10d" $changed_layout]
    puts $report [format "  nets changed pins          %10d" $changed_nets]
} else {
    puts $report [format "  cells new, resized, moved  %10d" $::eco_moved_count]
    puts $report [format "  nets touched               %10d" $::eco_touched_count]
    puts $report [format "  nets routed again          %10d" $::eco_unrouted_count]
    puts $report [format "  router violations          %10d" $::eco_violations]
}
puts $report [format "  pins over slew, after      %10d" [llength $slew_final]]
report_corner_timing $report "After the ECO, extracted"

puts $report "\nECO checks"
if {$eco(mode) eq "in_place"} {
    check_result $report "layout kept" [expr {$changed_layout == 0 && $changed_nets <= 2 * $::eco_buffers_tried}] \
        "$changed_layout cells besides [llength $::eco_slew_buffer_names] slew and [llength $::eco_buffers] hold buffers changed size or place, $changed_nets nets changed pins ($::eco_buffers_tried buffers tried)"
}
check_result $report "no violations" [expr {$::eco_violations == 0}] "$::eco_violations violations"
if {$::eco_touched_count > 0} {
    check_result $report "every net routed" [expr {$::eco_open_nets == 0}] "$::eco_open_nets open"
    check_result $report "antennas" [expr {$::eco_antenna_nets == 0}] "$::eco_antenna_nets nets over the ratio"
}
check_result $report "no slew violation" [expr {[llength $slew_final] == 0}] "[llength $slew_final] pins over the slew limit"
check_result $report "legal placement" [expr {!$::eco_placement_failed}] [expr {$::eco_placement_failed ? $::eco_placement_message : "check_placement clean"}]
check_result $report "layout streamed" $streamed "[file tail [late_file 7_eco.gds]], $stream_errors errors"

close $report
if {[info exists check_failures] && [llength $check_failures] > 0} {
    puts "Stage checks failed: $check_failures"
    if {![info exists ::env(FLOW_CHECKS)] || $::env(FLOW_CHECKS) ne "warn"} {
        exit 1
    }
}

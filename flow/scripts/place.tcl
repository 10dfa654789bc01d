# Placement repair and detailed placement

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/reports.tcl

load_stage build/flow/3_gpl.odb
set block [ord::get_db_block]
set report [open_stage_report 3_place]
source flow/tech/routing_layers.tcl
set_global_routing_layer_adjustment [join $route(signal_layers) -] $route(layer_adjustment)
estimate_parasitics -placement

# Buffer the ports
buffer_ports -buffer_cell $place(port_buffer)

# Give the ports that buffer_ports skips their own buffer. It leaves out
# inputs under case analysis (scan_en), which still switch in scan shift.
set port_buffers 0
foreach port [get_ports -quiet $place(extra_port_buffers)] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    insert_buffer -buffer_cell $place(port_buffer) -net [get_full_name $port] \
        -buffer_name [get_full_name $port]_port_buffer
    incr port_buffers
}

# Repair slew, capacitance and fanout, then setup
repair_design
if {$place(repair_setup)} {
    repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp
}

# Release the regions, which have steered global placement. Legalization
# then moves no cell across a region edge, and a region that repair buffers
# have filled cannot stop it.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Legalize
set_placement_padding -global -left $place(pad) -right $place(pad)
if {[catch {detailed_placement} message]} {
    puts $report "Detailed placement failed ($message), so it was repeated with a wider search"
    if {[catch {detailed_placement -max_displacement $place(retry_displacement)} message]} {
        check_result $report "detailed placement" 0 $message
        close $report
        finish_stage build/flow/3_place.odb
    }
}
improve_placement
optimize_mirroring

# Recover the slack that legalization cost, and legalize the changes
if {$place(repair_setup)} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place(setup_margin) -skip_last_gasp
    detailed_placement -incremental
}
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]
estimate_parasitics -placement

puts $report "Placement"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]

# Report area and utilization
tee -variable area_text -quiet { report_design_area }
puts $report "  [string trim $area_text]"
set cell_area 0.0
set flop_count 0
set scan_count 0
set buffer_count 0
set cell_count 0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {$name eq $design(tap_cell)} {
        incr tap_count
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match SDFH* $name]} {
        incr scan_count
    }
    if {[string match BUF* $name]} {
        incr buffer_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
puts $report [format "  standard cells             %10d (%d buffers, %d scan flops, %d taps besides)" $cell_count $buffer_count $scan_count $tap_count]
puts $report [format "  standard cell area         %10.1f um2" $cell_area]
puts $report [format "  port buffers               %10d beside buffer_ports" $port_buffers]

# Report timing at SS (setup) and FF (hold)
puts $report "\nTiming (mode $timing_mode, placement parasitics, ideal clocks)"
puts $report [format "  setup WNS at SS            %10.1f ps" [expr {[sta::worst_slack_scene ss max] * 1e12}]]
puts $report [format "  setup TNS at SS            %10.1f ps" [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]]
puts $report [format "  hold WNS at FF             %10.1f ps" [expr {[sta::worst_slack_scene ff min] * 1e12}]]
puts $report [format "  hold TNS at FF             %10.1f ps" [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]]
puts $report [format "  setup endpoints failing    %10d" [sta::endpoint_violation_count max]]
puts $report [format "  hold endpoints failing     %10d" [sta::endpoint_violation_count min]]
report_unit_paths $report 20

# Estimate congestion by global routing
tee -variable route_text -quiet {
    global_route -allow_congestion -verbose -congestion_report_file build/flow/reports/3_place_congestion.rpt
}
puts $report "\nCongestion (global route estimate)"
set in_table 0
set overflow unknown
foreach line [split $route_text "\n"] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
        continue
    }
    if {$in_table && [string trim $line] ne ""} {
        puts $report "  $line"
    }
    if {$in_table && [string match "Total*" [string trim $line]]} {
        set overflow [lindex $line end]
        set in_table 0
    }
}
puts $report "  total overflow $overflow"

# Estimate the static drop with each RAM at its planned power
puts $report "\nStatic drop estimate (corner ss, placement, ideal clocks)"

# The scan tie never switches, but without an activity its 25,000 loads
# would count as switching on one cell
set_power_activity -pins [get_pins -of_objects [get_nets scan_tie_low] -filter "direction == output"] -activity 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design(ram_master)} {
        if {[catch {set_pdnsim_inst_power -inst [$inst getName] -power $place(ram_power)} message]} {
            puts $report "  RAM power not set on [$inst getName]: $message"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {tee -variable drop_text -quiet [list analyze_power_grid -net $net -corner ss]} message]} {
        puts $report "  $net: not estimated, $message"
        continue
    }
    foreach line [split $drop_text "\n"] {
        if {[regexp {(Worstcase|Average|Supply voltage|voltage)} $line]} {
            puts $report "  $net: [string trim $line]"
        }
    }
}

close $report
finish_stage build/flow/3_place.odb

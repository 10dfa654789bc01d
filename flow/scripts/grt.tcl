# Global routing

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/reports.tcl

load_routed_stage [late_file 4_cts.odb]
set block [ord::get_db_block]
set report [open_late_report 5_1_grt]
set congestion_file [file join $late(flow_dir) reports 5_1_grt_congestion.rpt]

# Overflow by layer from the router's last congestion table, as
# {layer {usage overflow} ... total overflow}
proc overflow_table {text} {
    set rows {}
    set total -1
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(M\d+)\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer usage horizontal vertical overflow]} {
            dict set rows $layer [list $usage $overflow]
        } elseif {[regexp {^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
            set total $overflow
        }
    }
    return [list $rows $total]
}

# The router prints its congestion table only when verbose. Its messages are
# caught whole and printed after it ends.
proc route_and_measure {args} {
    tee -variable route_text -quiet [list global_route {*}$args]
    puts $route_text
    return [overflow_table $route_text]
}

proc report_overflow {report title table} {
    lassign $table rows total
    puts $report "\n$title"
    puts $report [format "  %-6s %10s %10s" layer "usage %" overflow]
    dict for {layer values} $rows {
        puts $report [format "  %-6s %10s %10s" $layer {*}$values]
    }
    puts $report [format "  %-6s %10s %10s" total "" $total]
}

# Set the layers and their adjustments
source flow/tech/routing_layers.tcl
foreach {layer adjustment} $grt(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Timing-driven routing recomputes slack inside every maze-routing pass, which
# held this design for over half an hour, so critical nets get no priority.
set table [route_and_measure -congestion_iterations $grt(congestion_iterations) \
    -critical_nets_percentage $grt(critical_nets) \
    -congestion_report_file $congestion_file -allow_congestion -verbose]
report_overflow $report "Global route, overflow by layer" $table
lassign $table rows overflow
if {$overflow < 0} {
    check_result $report "no overflow" 0 "no congestion table in the router's output"
    close $report
    puts "grt: the router printed no congestion table, so the overflow is unknown"
    exit 1
}
if {$overflow > 0} {
    check_result $report "no overflow" 0 "$overflow overflow, see $congestion_file"
    close $report
    puts "grt: global route ends with $overflow overflow, so detailed routing would not converge. Read $congestion_file, then change the layer adjustments or the placement density."
    exit 1
}

# Repair on global-route parasitics
# On this OpenROAD version (26Q2) repair_design and repair_timing open an
# incremental routing session of their own whenever the parasitics come from
# global routing, and route each net that they change as they go. A second
# session opened around them counts every move twice: run r7c's stage stopped
# at the first move of its setup repair with GRT-0228 (edge usage 65535, a
# count below zero). So only legalization, which does not route, runs inside
# the flow's own session, as the platform's reference global-route script
# does on this version.
proc legalize_and_route {args} {
    global_route -start_incremental
    detailed_placement
    return [route_and_measure -end_incremental {*}$args -verbose]
}

# Legalize and route the repaired cells' nets again, report the overflow
# and, unless told not to, the timing after the step; gives the overflow
proc reroute_after {step {timing 1}} {
    global report congestion_file
    set table [legalize_and_route -congestion_report_file $congestion_file]
    report_overflow $report "After $step, overflow by layer" $table
    estimate_parasitics -global_routing
    if {$timing} {
        report_corner_timing $report "Timing at global route, after $step"
    }
    return [lindex $table 1]
}

# Setup, then hold
proc repair_setup_hold {} {
    global grt
    repair_timing -setup -setup_margin $grt(setup_margin) -skip_last_gasp -max_iterations $grt(setup_iterations)
    repair_timing -hold -hold_margin $grt(hold_margin)
}

estimate_parasitics -global_routing
report_corner_timing $report "Timing at global route, before repair"
set slew_first {}
set slew_last {}
if {$grt(repair_timing)} {
    # The margin leaves room for the routes that detailed routing lengthens:
    # run r7b's sign-off counted 60 pins over the slew limit at SS on nets
    # that were clean here.
    repair_design -slew_margin $grt(slew_margin) -cap_margin $grt(cap_margin)
    set overflow [reroute_after "repair of slew, capacitance and fanout" 0]

    # Each round repairs setup, then hold, then legalizes and routes the
    # moved cells' nets again. A further round repairs on the new routes while
    # setup still misses: run r6c's repair reached -48.5 ps and read -64.6 ps
    # once its nets were routed again.
    for {set round 1} {$round <= $grt(repair_rounds)} {incr round} {
        repair_setup_hold
        set overflow [reroute_after "repair round $round"]
        if {$overflow != 0 || [corner_worst_slack max ss] >= 0} {
            break
        }
    }

    # The timing repair's buffers and sizes can leave nets over the slew
    # limit; one more pass at the same margin takes them back under it.
    set slew_first [slew_violators [late_file 5_1_grt_slew.rpt]]
    if {[llength $slew_first] > 0} {
        repair_design -slew_margin $grt(slew_margin) -cap_margin $grt(cap_margin)
        set overflow [reroute_after "the last slew repair"]

        # On run r9 this slew repair (36 buffers on 21 nets) took setup from
        # 0.2 to -23.0 ps at SS with no repair after it, and detailed route
        # read -21.5 ps. Setup, then hold, are repaired once more on the new
        # routes, as in a round; the slew count below is taken after them.
        if {$overflow == 0 && [corner_worst_slack max ss] < 0} {
            repair_setup_hold
            set overflow [reroute_after "the setup repair that follows the slew repair"]
        }
    }
}
set slew_last [slew_violators [late_file 5_1_grt_slew.rpt]]
puts $report "\nSlew"
puts $report [format "  pins over the limit after the repair rounds  %6d" [llength $slew_first]]
puts $report [format "  pins over the limit at the end              %6d" [llength $slew_last]]
# The count is reported, not checked: the routes change in detailed routing,
# and the ECO stage's check "no slew violation" holds the routed database.
puts "grt: [llength $slew_last] pins over the slew limit at the end (see [late_file 5_1_grt_slew.rpt])"
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]

# Check antennas
# The technology LEF has antenna rules only on some kits, and the library a
# diode cell only on some, so a repair runs where both exist.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$master getName]
        }
    }
}
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_rules
    }
}
tee -variable antenna_text -quiet {check_antennas}
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_text -> antenna_nets
if {$antenna_nets > 0 && [llength $diodes] > 0} {
    repair_antennas [lindex $diodes 0] -iterations $grt(antenna_iterations)
    tee -variable antenna_text -quiet {check_antennas}
    regexp {Found (\d+) net violations} $antenna_text -> antenna_nets
}

puts $report "\nAntennas"
puts $report "  layers with antenna rules  [format %10d $antenna_rules]"
puts $report "  diode cells                [format %10s [expr {[llength $diodes] ? [lindex $diodes 0] : "none"}]]"

puts $report "\nGlobal route checks"
check_result $report "no overflow" [expr {$overflow == 0}] "$overflow overflow"
check_result $report "antennas" [expr {$antenna_nets == 0}] "$antenna_nets nets over the ratio"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]

close $report
finish_stage [late_file 5_1_grt.odb]

# Timing ECO on the routed database

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

set source $eco(input)
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
    set source $::env(ECO_INPUT)
}
load_routed_stage [late_file $source]
set block [ord::get_db_block]
set report [open_late_report 7_eco]
source flow/tech/routing_layers.tcl
foreach {layer adjustment} $grt(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed database and read it at both corners
source flow/tech/extraction.tcl
extract_parasitics -ext_model_file $extraction_rules
set spef [late_file 7_eco_input.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_corner_timing $report "Before the ECO, extracted"

# Record every cell's master and place, and every net's pins
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getId] [lsort $pins]
    }
    return [list $cells $nets]
}

# Repair with the fill taken out, keeping the global routes as the start
remove_fillers
global_route -start_incremental
lassign [snapshot] cells_before nets_before
repair_design
repair_timing -setup -setup_margin $eco(setup_margin) -skip_last_gasp -max_iterations $eco(setup_iterations)
repair_timing -hold -hold_margin $eco(hold_margin)

# Legalize with every unchanged cell locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[dict exists $cells_before $id] && [lindex [dict get $cells_before $id] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or whose cells moved
lassign [snapshot] cells_after nets_after
set moved {}
dict for {id state} $cells_after {
    if {![dict exists $cells_before $id] || [dict get $cells_before $id] ne $state} {
        dict set moved $id 1
    }
}
set touched {}
# (net_pins, since the settings hold a global array named pins)
dict for {id net_pins} $nets_after {
    set changed [expr {![dict exists $nets_before $id] || [dict get $nets_before $id] ne $net_pins}]
    if {!$changed} {
        foreach pin $net_pins {
            if {[dict exists $moved [lindex [split $pin /] 0]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend touched [odb::dbNet_getNet $block $id]
    }
}
puts "eco: [dict size $moved] cells new, resized or moved, [llength $touched] nets touched"

# Route the touched nets again
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file join $late(flow_dir) reports 7_eco_congestion.rpt]
set_thread_count $drt(threads)

# Route in detail
# On a routed block the router can stop with DRT-1231 on a pin without an
# access point, on a net that the ECO did not touch. Those nets lose their
# wires too, and the route runs once more.
set drc_file [file join $late(flow_dir) reports 7_eco_drc.rpt]
set route_arguments [list -output_drc $drc_file -droute_end_iter $drt(end_iteration) -verbose 1]
file delete -force $drc_file
if {[catch {detailed_route {*}$route_arguments} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set released 0
    set lines [lsearch -all -inline [split $message "\n"] *DRT-1231*]
    foreach {match name} [regexp -all -inline {([^\s/]+)/[^\s/]+} [join $lines " "]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr released
            }
        }
    }
    puts "eco: DRT-1231, $released more nets unrouted, routing again"
    detailed_route {*}$route_arguments
}

# Count the violations in the router's last report
# The router's messages cannot be caught with tee on this version (STA-0574).
set violations -1
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# Fill again and write the result before extraction
filler_placement $finish(fill_cells)
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]
write_db [late_file 7_eco.odb]
write_def [late_file 7_eco.def]
puts "eco: streaming [late_file 7_eco.gds]"
lassign [stream_gds [late_file 7_eco.def] [late_file 7_eco.gds]] streamed stream_errors stream_warnings stream_log

# Time the result
extract_parasitics -ext_model_file $extraction_rules
set spef [late_file 7_eco.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

puts $report "\nECO"
puts $report [format "  input                      %10s" $source]
puts $report [format "  cells new, resized, moved  %10d" [dict size $moved]]
puts $report [format "  nets routed again          %10d" [llength $touched]]
puts $report [format "  router violations          %10d" $violations]
report_corner_timing $report "After the ECO, extracted"

puts $report "\nECO checks"
check_result $report "no violations" [expr {$violations == 0}] "$violations violations"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]
check_result $report "layout streamed" $streamed "[file tail [late_file 7_eco.gds]], $stream_errors errors"

close $report
if {[info exists check_failures] && [llength $check_failures] > 0} {
    puts "Stage checks failed: $check_failures"
    if {![info exists ::env(FLOW_CHECKS)] || $::env(FLOW_CHECKS) ne "warn"} {
        exit 1
    }
}

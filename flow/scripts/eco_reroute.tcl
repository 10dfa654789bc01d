# Timing ECO, mode reroute: sourced by eco.tcl after the extracted timing
# and the snapshot of cells and nets (cells_before, nets_before)

foreach {layer adjustment} $grt(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repair with the fill taken out, keeping the global routes as the start
remove_fillers
global_route -start_incremental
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

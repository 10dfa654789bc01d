# Timing ECO, detailed route of the changed database
# The ECO's second session. It reads the database that its first session
# (flow/scripts/eco.tcl) wrote with the global routes of the changes and
# without the wires to build again, routes them in detail on the router's
# allocator and thread count, fills again and writes the ECO's database and
# DEF. The counts go to 7_eco_route_state.tcl for the last session
# (flow/scripts/eco_close.tcl).

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/eco_common.tcl

set state_file [late_file 7_eco_state.tcl]
if {![file exists $state_file]} {
    error "eco_detail: no state $state_file of the ECO's first session; run the ECO again"
}
source $state_file
if {![info exists ::eco_state_complete]} {
    error "eco_detail: $state_file is incomplete; run the ECO again"
}
load_routed_stage [late_file 7_eco_prepared.odb]
set block [ord::get_db_block]
source flow/tech/routing_layers.tcl
set_thread_count $drt(threads)

set violations 0
set open_nets 0
set antenna_nets 0
if {$::eco_route_session} {
    # Every net to route must hold the global route that the first session
    # gave it in the database, since the router reads its guides there
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided] > 0} {
        error "eco_detail: [llength $unguided] nets to route have no global route in the database, as [lrange $unguided 0 4]"
    }

    # Route in detail
    set drc_file [file join $late(flow_dir) reports 7_eco_drc.rpt]
    file delete -force $drc_file
    if {$::eco_touched_count == 0} {
        puts "eco: no net to route"
    } else {
        detailed_route -output_drc $drc_file -droute_end_iter $drt(end_iteration) -verbose 1
    }

    # Count the violations in the router's last report
    # The router's messages cannot be caught with tee on this version (STA-0574).
    set violations -1
    if {$::eco_touched_count == 0} {
        set violations 0
    } elseif {[file exists $drc_file]} {
        set channel [open $drc_file]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }

    # Count open nets and antenna violations
    set open_nets [open_signal_nets]
    set antenna_nets [antenna_violations]
    puts "eco: $violations violations, $open_nets nets open, $antenna_nets nets over the antenna ratio"

    # Fill again
    filler_placement $finish(fill_cells)
    global_connect
}
set placement_failed [catch {check_placement -verbose} placement_message]

# Write the result before extraction, then the counts
write_db [late_file 7_eco.odb]
write_def [late_file 7_eco.def]
set route_state [late_file 7_eco_route_state.tcl]
set channel [open $route_state.new w]
puts $channel "# State of the timing ECO's route session, written by flow/scripts/eco_detail.tcl"
foreach {name value} [list violations $violations open_nets $open_nets antenna_nets $antenna_nets \
        placement_failed $placement_failed placement_message $placement_message] {
    puts $channel [list set ::eco_$name $value]
}
puts $channel "set ::eco_route_state_complete 1"
close $channel
file rename -force $route_state.new $route_state
puts "eco: [file tail [late_file 7_eco.odb]] and [file tail $route_state] written"

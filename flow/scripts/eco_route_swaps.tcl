# Timing ECO, flavour swaps on the extraction of its route
# Sourced by the ECO's last session (flow/scripts/eco_close.tcl) once the
# route is written and extracted.

# The route moves setup and hold by some picoseconds from the estimates
# that the ECO's swaps and buffers were judged on before it: on run r14e,
# whose route took every net again, setup at SS went from the swaps' 5 ps
# margin to -11.4 ps on an egress path, and hold at FF read -1.6 ps. Swaps
# keep every wire, so they are judged here on the extraction of the route
# itself, with the same margins. The extraction has changed the wires in
# memory, so a session of its own (flow/scripts/eco_swap_apply.tcl) writes
# the swaps into the database that the ECO wrote before it extracted, and
# writes that and its DEF again.
set late_swaps [dict create]
set late_slowed [dict create]
set late_changed 0
if {$eco(mode) eq "in_place"} {
    report_corner_timing $report "After the route, extracted"
    set late_swaps [flavour_swap_setup $eco(setup_margin) $eco(swap_rounds)]
    set late_reverted [flavour_swap_hold $late_swaps]
    set late_slowed [flavour_swap_hold_up $eco(hold_margin) $eco(setup_margin) $eco(swap_rounds)]
    puts "eco: after the route, [dict size $late_swaps] cells swapped for setup ($late_reverted back for hold), [dict size $late_slowed] slowed for hold"
    set firsts [dict merge $late_slowed $late_swaps]
    set swap_file [late_file 7_eco_swaps.txt]
    set channel [open $swap_file w]
    dict for {name first} $firsts {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        if {$master ne $first} {
            puts $channel "[[sta::sta_to_db_inst $inst] getName] $master"
            incr late_changed
        }
    }
    close $channel
    if {$late_changed > 0} {
        if {[catch {exec -ignorestderr openroad -no_init -no_splash -exit -threads 1 \
                flow/scripts/eco_swap_apply.tcl << "" 2>@1} message]} {
            error "eco: the swaps after the route could not be written: $message"
        }
        puts $message
        if {![regexp -line "^eco_swap_apply: $late_changed cells swapped, database and DEF written\$" $message]} {
            error "eco: the session writing the swaps after the route did not confirm $late_changed swaps"
        }
    }
}

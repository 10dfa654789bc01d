# Timing ECO, preparing the route of the changed cells and nets
# Sourced by the ECO's first session (flow/scripts/eco.tcl). The detailed
# route runs in a session of its own (flow/scripts/eco_detail.tcl).

# Legalize with every cell of unchanged size locked, so that only new and
# resized cells move (a flavour swap keeps the size)
set locked {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $cells_before $id] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set master_before [[ord::get_db] findMaster [lindex [dict get $cells_before $id] 0]]
    if {[$master_before getWidth] == [[$inst getMaster] getWidth]} {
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
    if {![dict exists $cells_before $id]} {
        dict set moved $id 1
        continue
    }
    set before [dict get $cells_before $id]
    if {[lrange $before 1 end] ne [lrange $state 1 end]
        || [[[ord::get_db] findMaster [lindex $before 0]] getWidth] != [[[ord::get_db] findMaster [lindex $state 0]] getWidth]} {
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
puts "eco: [dict size $moved] cells new, moved or of another size, [llength $touched] nets touched"

# Which nets are routed again (eco(route_scope))
# whole    every signal net loses its wires and is routed again from its
#          global route, so that the router finds every pin's access afresh
#          as in the routing stage. The default.
# touched  only the touched nets and those of eco(release_pins) lose their
#          wires. On this design the router then stopped with DRT-1231 (a
#          pin without an access point) on scan inputs and scan enables of
#          flip-flops that the ECO had not touched, and a route run again in
#          the same session after that error came to rest with violations
#          (*Full run r14*), so a stop there ends the stage.
if {![info exists eco(route_scope)]} {
    set eco(route_scope) whole
}
if {$eco(route_scope) ni {whole touched}} {
    error "eco: unknown route scope $eco(route_scope)"
}
if {$eco(route_scope) eq "touched"} {
    foreach pin_name $eco(release_pins) {
        # The database may hold the name with its brackets escaped
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set iterm NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: release pin $pin_name has no net in this database"
        }
        set net [$iterm getNet]
        if {![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
            puts "eco: net [$net getName] of $pin_name routed afresh"
        }
    }
}

# Take the wires off and route the global changes
# The global router ends its incremental session first, with only the
# touched nets dirty; the other nets keep the guides of the routing stage.
global_route -end_incremental -congestion_report_file [file join $late(flow_dir) reports 7_eco_congestion.rpt]
set unrouted $touched
if {$eco(route_scope) eq "whole" && [llength $touched] > 0} {
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend unrouted $net
        }
    }
}
set unwired 0
foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco: route scope $eco(route_scope), [llength $unrouted] nets to route, $unwired of them lost their wires"
set ::eco_route_prepared 1

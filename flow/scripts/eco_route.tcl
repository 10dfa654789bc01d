# Timing ECO, routing of the changed cells and nets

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

# Nets named by their pins to be routed afresh as well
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
# access point, on a net that the ECO did not touch. The named pin's net
# loses its wires too, and the route runs once more. Run r8 stopped so on
# one scan input and run r9 on another after the first route's second pass,
# so the route may run again up to eco(route_retries) times, each time with
# one more pin's net released; each stop costs a route of the whole die.
if {![info exists eco(route_retries)]} {
    set eco(route_retries) 3
}
set drc_file [file join $late(flow_dir) reports 7_eco_drc.rpt]
set route_arguments [list -output_drc $drc_file -droute_end_iter $drt(end_iteration) -verbose 1]
file delete -force $drc_file
set log_file [file join $late(flow_dir) logs 7_eco.log]
set retries 0
set released_pins {}
if {[llength $touched] == 0} {
    puts "eco: no net to route"
} else {
    while {[catch {detailed_route {*}$route_arguments} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        if {$retries >= $eco(route_retries)} {
            error "eco: DRT-1231 after $retries routes again (pins released: [join $released_pins {, }]); add the pins to eco(release_pins)"
        }
        incr retries
        # The error names no pin, so the pin is read from the router's last
        # such line in the stage's log
        set lines {}
        if {[file exists $log_file]} {
            set channel [open $log_file]
            set lines [lrange [lsearch -all -inline [split [read $channel] "\n"] {*ERROR DRT-1231*}] end end]
            close $channel
        }
        set released 0
        foreach {match name} [regexp -all -inline {([^\s/]+)/[^\s/]+} [join $lines " "]] {
            # The router prints the netlist's escapes, which the database may not hold
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 names $name, which is not in the database"
            }
            set iterm [$inst findITerm [lindex [split $match /] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: DRT-1231 names $match, which has no net in the database"
            }
            set net [$iterm getNet]
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr released
                lappend released_pins $match
            }
        }
        if {$released == 0} {
            error "eco: DRT-1231, and no pin named in $log_file whose net still has wires"
        }
        puts "eco: DRT-1231 ($retries of at most $eco(route_retries)), $released more nets unrouted, routing again"
    }
}
puts "eco: [llength $released_pins] pins released after DRT-1231: [join $released_pins {, }]"

# Count the violations in the router's last report
# The router's messages cannot be caught with tee on this version (STA-0574).
set violations -1
if {[llength $touched] == 0} {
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

# Fill again and write the result before extraction
filler_placement $finish(fill_cells)
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]

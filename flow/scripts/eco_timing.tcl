# Timing procedures of the timing ECO
# Sourced by the ECO's first session (flow/scripts/eco.tcl), which repairs
# before the route, and by its last (flow/scripts/eco_close.tcl), which
# swaps flavours on the route's own extraction.

# Time the ports' hold at FF from the FF's own mean-arrival register
# With both corners loaded, the constraints refer the ports to the register
# nearest the mean at SS and FF together, while sign-off loads one corner at
# a time and takes the register nearest the FF mean. On run r8 the two lay
# 7.2 ps apart at FF, so the ECO saw 4.8 ps of hold on ing_desc[634] where
# sign-off read -2.4 ps (*Hold buffers in the ECO on run r8*). Each port's
# min delay moves by that difference, and its reference pin stays.
proc register_nearest_mean {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} {
            continue
        }
        set time [dict get $rising $name $corner]
        lappend ranked [list [expr {abs($time - [dict get $means $corner])}] [sta::get_full_name $pin] $time]
    }
    if {[llength $ranked] == 0} {
        error "eco: no register of $name has an upright clock at $corner"
    }
    return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 2]
}
# The ports' own min delays, as the constraints give them, are read once,
# so that a second alignment after the route starts from them again and not
# from the first one's shifted values; the ECO's last session takes them
# from its first (7_eco_state.tcl).
set ::eco_port_min {}
proc align_port_hold {corner} {
    # Update the arrivals first, since a freshly read extraction has none
    sta::worst_slack_cmd max
    set shifts {}
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
        lassign [register_nearest_mean $clock $corner] nearest nearest_time
        set shift [sta::time_sta_ui [expr {[dict get $rising $clock $corner] - $nearest_time}]]
        dict set shifts $label $shift
        puts [format "eco: %s ports refer to %s, %.1f ps after %s at %s" $clock $label $shift $nearest $corner]
    }
    if {[llength $::eco_port_min] == 0} {
        set sdc_file [file join $::late(flow_dir) reports 7_eco_ports.sdc]
        write_sdc -no_timestamp $sdc_file
        set channel [open $sdc_file]
        while {[gets $channel line] >= 0} {
            if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
                $line -> direction value clock label port]} {
                lappend ::eco_port_min [list $direction $value $clock $label $port]
            }
        }
        close $channel
        if {[llength $::eco_port_min] == 0 && [dict size $shifts] > 0} {
            error "eco: no port min delay with a reference pin found in $sdc_file"
        }
    }
    set moved 0
    foreach entry $::eco_port_min {
        lassign $entry direction value clock label port
        if {![dict exists $shifts $label]} {
            error "eco: $port refers to $label, which no clock chose"
        }
        set shift [dict get $shifts $label]
        set value [expr {$direction eq "input" ? $value - $shift : $value + $shift}]
        set_${direction}_delay $value -clock $clock -min -reference_pin [get_pins $label] [get_ports $port]
        incr moved
    }
    puts "eco: $moved port min delays moved for hold at $corner"
}

# The same cell in its fastest flavour, or the cell itself
proc fastest_flavour {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
        return $master
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
        return $master
    }
    return $faster
}

# Register and clock gate masters, which keep their flavour: a faster
# register would shorten the scan paths that hold in shift depends on
proc is_sequential_master {master} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
}

# Setup by flavour swaps: on each path at SS below the margin, the slowest
# stage whose cell has a faster flavour takes it, in rounds, until no path is
# below the margin or none has a stage left to swap. Returns the swapped
# cells with their first masters. Clock buffers are SLVT already and never
# chosen.
proc flavour_swap_setup {margin rounds} {
    set swaps [dict create]
    set kept [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner ss -slack_max $margin \
            -group_path_count 5000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            break
        }
        set chosen [dict create]
        foreach path $paths {
            set best ""
            set best_delay -1.0
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && ![sta::Pin_is_top_level_port $pin]
                    && [get_property $pin direction] eq "output"} {
                    set inst [get_cells -of_objects $pin]
                    set master [get_property $inst ref_name]
                    if {![is_sequential_master $master] && [fastest_flavour $master] ne $master
                        && ![dict exists $kept [get_full_name $inst]]
                        && $arrival - $previous > $best_delay} {
                        set best $inst
                        set best_delay [expr {$arrival - $previous}]
                    }
                }
                set previous $arrival
            }
            if {$best ne ""} {
                dict set chosen [get_full_name $best] $best
            }
        }
        if {[dict size $chosen] == 0} {
            break
        }
        dict for {name inst} $chosen {
            set master [get_property $inst ref_name]
            if {![dict exists $swaps $name]} {
                dict set swaps $name $master
            }
            replace_cell $inst [fastest_flavour $master]
        }
        # A swapped cell on a path that now misses hold gets its first master
        # back and is not chosen again, so that a later round can take
        # another stage of its setup path
        set reverted 0
        dict for {name inst} [hold_path_cells] {
            if {[dict exists $swaps $name] && [get_property $inst ref_name] ne [dict get $swaps $name]} {
                replace_cell $inst [dict get $swaps $name]
                dict set kept $name 1
                incr reverted
            }
        }
        puts "eco: round $round, [llength $paths] paths below [format %.1f $margin] ps at SS, [dict size $chosen] cells swapped, $reverted swapped back for hold"
    }
    return $swaps
}

# Cells on the paths that miss hold at FF or SS, by name
proc hold_path_cells {} {
    set cells [dict create]
    foreach corner {ff ss} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
            -group_path_count 5000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![sta::Pin_is_top_level_port $pin]} {
                    set inst [get_cells -of_objects $pin]
                    dict set cells [get_full_name $inst] $inst
                }
            }
        }
    }
    return $cells
}

# Hold: a swapped cell on a path that misses hold at FF or SS gets its first
# master back. Returns the number of cells swapped back.
proc flavour_swap_hold {swaps} {
    set reverted 0
    dict for {name inst} [hold_path_cells] {
        if {[dict exists $swaps $name] && [get_property $inst ref_name] ne [dict get $swaps $name]} {
            replace_cell $inst [dict get $swaps $name]
            incr reverted
        }
    }
    return $reverted
}

# The same cell in its slowest flavour (RVT; LVT and SLVT are faster), or
# the cell itself
proc slowest_flavour {master} {
    if {![regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} slower]} {
        return $master
    }
    if {[[ord::get_db] findMaster $slower] eq "NULL"} {
        return $master
    }
    return $slower
}

# Worst setup slack through a cell's output pins, in ps
proc cell_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Hold at a set of endpoints as {worst deficit}: the worst hold slack over
# them and over the whole design at FF and SS, and the sum of their slack
# below the margin, in ps
proc hold_state {endpoints margin} {
    set worst [expr {min([corner_worst_slack min ff], [corner_worst_slack min ss])}]
    set deficit 0.0
    foreach endpoint $endpoints {
        set slack [get_property [get_pins $endpoint] slack_min]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        set deficit [expr {$deficit + min($slack - $margin, 0.0)}]
    }
    return [list $worst $deficit]
}

# Hold by flavour swaps: on each path at FF or SS below the hold margin, the
# combinational cells that have a slower flavour are tried in the order of
# their setup slack, and the first whose swap keeps setup through it above
# the setup margin, leaves the worst hold slack no worse and lessens the
# paths' shortfall keeps it. A path's delay grows with no new cell and no
# wire, so the layout is kept. Each swap is judged on its own, since a
# slower cell's smaller input load speeds up its driver, and with it every
# other path through that driver: on run r8's global-route database, swaps
# judged by setup alone took the worst hold at FF from -13.5 to -15.7 ps.
# That database left the crossbar beat input xb_beat_sent[13] 13.5 ps short
# of hold at FF behind eight hold buffers, where the resizer's hold repair
# stopped (RSZ-0064). Returns the swapped cells with their first masters.
proc flavour_swap_hold_up {hold_margin setup_margin rounds} {
    set swaps [dict create]
    set kept [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        # Each path's cells are read before any slack query, since a new
        # search frees the path ends of the one before (a crash otherwise)
        set path_cells {}
        set endpoints {}
        foreach corner {ff ss} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                    -group_path_count 5000 -endpoint_path_count 1] {
                set cells {}
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
                        lappend cells [get_full_name [get_cells -of_objects $pin]]
                    }
                }
                lappend path_cells $cells
                set endpoint [get_full_name [get_property $path endpoint]]
                if {$endpoint ni $endpoints} {
                    lappend endpoints $endpoint
                }
            }
        }
        if {[llength $path_cells] == 0} {
            break
        }
        set tried 0
        set accepted 0
        set state [hold_state $endpoints $hold_margin]
        foreach cells $path_cells {
            set candidates {}
            foreach name $cells {
                set inst [get_cells $name]
                set master [get_property $inst ref_name]
                if {[is_sequential_master $master] || [slowest_flavour $master] eq $master
                    || [dict exists $kept $name]} {
                    continue
                }
                set slack [cell_setup_slack $inst]
                if {$slack > $setup_margin} {
                    lappend candidates [list $name $slack]
                }
            }
            foreach candidate [lsort -real -decreasing -index 1 $candidates] {
                set name [lindex $candidate 0]
                set inst [get_cells $name]
                set master [get_property $inst ref_name]
                replace_cell $inst [slowest_flavour $master]
                incr tried
                set new_state [hold_state $endpoints $hold_margin]
                if {[cell_setup_slack $inst] < $setup_margin || [lindex $new_state 0] < [lindex $state 0] - 0.01
                    || [lindex $new_state 1] <= [lindex $state 1] + 0.01} {
                    replace_cell $inst $master
                    dict set kept $name 1
                    continue
                }
                dict set swaps $name $master
                set state $new_state
                incr accepted
                break
            }
        }
        puts "eco: hold round $round, [llength $path_cells] paths below [format %.1f $hold_margin] ps, $tried swaps tried, $accepted kept, worst hold [format %.1f [lindex $state 0]] ps"
        if {$accepted == 0} {
            break
        }
    }
    return $swaps
}

# Cells of a snapshot without the fill and the cells given by id
proc without_fill {cells ids} {
    set kept [dict create]
    dict for {id state} $cells {
        if {$id ni $ids && ![string match FILLER* [lindex $state 0]]} {
            dict set kept $id $state
        }
    }
    return $kept
}


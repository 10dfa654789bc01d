# Timing ECO on the routed database
#
# The ECO extracts the routed and filled database, times it at both corners
# and repairs what sign-off would find. It has two modes (eco(mode)):
#
# in_place  changes only cells' flavours. The LVT, RVT and SLVT variants of
#           a cell share size, pins and layout apart from the threshold
#           implant, so every cell keeps its place and every wire stays as
#           routed; the stage checks that and streams the GDS again.
#           Drivers of nets over the slew limit take their fastest flavour,
#           setup is repaired by flavour swaps to faster ones, and hold by
#           swaps to slower ones where setup allows. A net still over the
#           slew limit then gets a buffer for its far pins, register pins
#           that are still short of hold get a buffer where setup allows,
#           and every signal net is routed again from its global route
#           (eco(route_scope) in flow/scripts/eco_route.tcl), with the time
#           and memory of the routing stage. Flavour swaps for setup and
#           hold then run once more on the route's own extraction
#           (flow/scripts/eco_route_swaps.tcl).
# reroute   repairs with every move (sizing, buffers, pin swaps), legalizes
#           the new and resized cells and routes the touched nets again.
#           It touches far more nets than the hold buffers, and is not the
#           default.

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/eco_common.tcl

set source $eco(input)
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
    set source $::env(ECO_INPUT)
}
load_routed_stage [late_file $source]
set block [ord::get_db_block]
set report [open_late_report 7_eco]
source flow/tech/routing_layers.tcl

# Read the input's own extraction at both corners
# The finish stage writes the database's SPEF beside it. Extracting here
# instead would drop most of the router's wire segments from the database in
# memory before it is written: the first in-place ECO wrote a DEF with
# 397,326 wire segments against the routed database's 3,681,584.
source flow/tech/extraction.tcl
set spef [late_file [file rootname $source].spef]
if {![file exists $spef]} {
    error "eco: no extraction $spef beside the input $source; run its stage again"
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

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
# from the first one's shifted values.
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
align_port_hold ff
report_corner_timing $report "Before the ECO, extracted"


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

# Open the routing session of the changes: the fill comes out, and the
# global router starts from the routed database
proc open_route_session {spef} {
    global grt
    foreach {layer adjustment} $grt(layer_adjustments) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    global_route -start_incremental

    # Estimate every net from the global route, so that a net that a move
    # changes is estimated again, and read the extraction back over the rest
    estimate_parasitics -global_routing
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }

    # Set up the detailed placer, which the resizer calls on each new buffer
    # (a floating-point exception in dpl otherwise), with every cell locked
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Input pins of the worst hold path to a pin at FF or SS, from the endpoint
# back, without ports and the launching register's clock pin. Each search's
# pins are read before the next search, which frees the paths of the one
# before.
proc hold_path_inputs {name} {
    set worst_slack 1e9
    set inputs {}
    foreach corner {ff ss} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$slack >= $worst_slack} {
            continue
        }
        set worst_slack $slack
        set inputs {}
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "input"} {
                set inputs [linsert $inputs 0 [get_full_name $pin]]
            }
        }
    }
    return $inputs
}

# Slew by buffers: on each net still over the slew limit after the flavour
# swaps, one buffer at the centre of the pins over the limit less the margin
# drives those pins. It is kept only if no pin of either net is then over
# that limit, setup through it keeps the setup margin and the worst setup
# gets no worse. Wires dominate these nets' slew: on run r13's routed
# database the worst net's driver, taken to its strongest size on a copy,
# still left the far pins at 96.7% of the limit before any route (*Full run
# r13*). Returns the new buffers' names.
proc slew_buffers {slew_margin setup_margin buffer_cell} {
    set buffers {}
    set limit [expr {$::eco_slew_limit * (1.0 - $slew_margin / 100.0)}]
    set done {}
    foreach pin_name [slew_violators [late_file 7_eco_slew.rpt]] {
        set net [get_nets -of_objects [get_pins $pin_name]]
        set net_name [get_full_name $net]
        if {$net_name in $done} {
            continue
        }
        lappend done $net_name
        set far {}
        set x 0.0
        set y 0.0
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[get_property $pin slew_max] > $limit} {
                lappend far [get_full_name $pin]
                set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
                set x [expr {$x + [micron [$box xMin]]}]
                set y [expr {$y + [micron [$box yMin]]}]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set location [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
        set setup_before [corner_worst_slack max ss]
        incr ::eco_buffers_tried
        insert_buffer -buffer_cell $buffer_cell -load_pins $far -location $location \
            -buffer_name eco_slew -net_name eco_slew_net
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $far 0]]] -filter "direction==output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        if {![string match eco_slew* $buffer]} {
            error "eco: no new buffer in front of [lindex $far 0] (driver $buffer)"
        }
        set input [get_pins -of_objects [get_cells $buffer] -filter "direction==input"]
        set ratio [expr {max([net_slew_ratio $net], [net_slew_ratio [get_nets -of_objects $driver]])}]
        set setup_through [get_property $driver slack_max]
        set setup_worst [corner_worst_slack max ss]
        if {$ratio > 1.0 - $slew_margin / 100.0 || $setup_through < $setup_margin
                || $setup_worst < min($setup_before, $setup_margin) - 0.01} {
            remove_buffers $buffer
            puts [format "eco: %s, a buffer for its %d far pins would leave slew at %.3f of the limit and setup %.1f ps, not kept" \
                $net_name [llength $far] $ratio $setup_through]
            continue
        }
        lappend buffers $buffer
        puts [format "eco: %s, %s drives its %d far pins, slew at %.3f of the limit at worst, setup through it %.1f ps" \
            $net_name $buffer [llength $far] $ratio $setup_through]
    }
    return $buffers
}

# The largest ratio of slew to the slew limit over the pins of a net, at the
# worst corner
proc net_slew_ratio {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max] / $::eco_slew_limit)}]
    }
    return $worst
}

# The slew limit of the first pin in a slew report, in ps
proc slew_report_limit {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[regexp {^\S+\s+([0-9.]+)\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)$} [string trim $line] match limit]} {
            return $limit
        }
    }
    error "slew_report_limit: no pin over the limit in $file"
}

# Hold by buffers: each register pin still below the hold margin at FF or SS
# gets a buffer in front of the input on its worst hold path that has the
# most setup slack, beside that input's cell. A buffer in front of the
# register pin itself costs setup about 2.6 times what it gives hold (28 ps
# at SS for 11 ps at FF), so a side input that only the short path takes is
# the better place. A buffer is kept only if hold at the register pin
# improves, setup through the buffer keeps the setup margin and the worst
# setup gets no worse. A net that the buffer cuts loses its extracted
# parasitics and takes the global route's estimate, whose wire delays to
# single pins differ by a few ps, so the pins are collected again in each
# round, until none is left or a round keeps no buffer. Returns the new
# buffers' names.
proc hold_buffers {hold_margin setup_margin buffer_cell per_pin rounds} {
    set buffers {}
    set count [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach corner {ff ss} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                set name [get_full_name $pin]
                if {[sta::Pin_is_top_level_port $pin]} {
                    puts "eco: hold at port $name below the margin, left to the report"
                } elseif {$name ni $pins} {
                    lappend pins $name
                }
            }
        }
        set kept 0
        foreach name $pins {
            set hold [get_property [get_pins $name] slack_min]
            if {$hold >= $hold_margin || ([dict exists $count $name] && [dict get $count $name] >= $per_pin)} {
                continue
            }

            # Choose the input with the most setup slack
            set target ""
            set target_slack -1e9
            foreach input [hold_path_inputs $name] {
                set slack [get_property [get_pins $input] slack_max]
                if {$slack ne "" && $slack ne "INF" && $slack > $target_slack} {
                    set target $input
                    set target_slack $slack
                }
            }
            if {$target eq "" || $target_slack < $setup_margin} {
                puts [format "eco: %s hold %.1f ps, no input with setup to spare" $name $hold]
                continue
            }

            # Insert the buffer beside the input's cell
            set setup_before [corner_worst_slack max ss]
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]]
            set box [$inst getBBox]
            set location [list [micron [$box xMin]] [micron [$box yMin]]]
            incr ::eco_buffers_tried
            insert_buffer -buffer_cell $buffer_cell -load_pins [list $target] -location $location \
                -buffer_name eco_hold -net_name eco_hold_net
            # The resizer appends a number to the name given
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $target]] -filter "direction==output"]
            set buffer [get_full_name [get_cells -of_objects $driver]]
            if {![string match eco_hold* $buffer]} {
                error "eco: no new buffer in front of $target (driver $buffer)"
            }

            # Keep it only if it serves
            set hold_after [get_property [get_pins $name] slack_min]
            set setup_through [get_property $driver slack_max]
            set setup_worst [corner_worst_slack max ss]
            if {$setup_through < $setup_margin || $hold_after <= $hold + 0.01
                    || $setup_worst < min($setup_before, $setup_margin) - 0.01} {
                remove_buffers $buffer
                puts [format "eco: %s hold %.1f ps, a buffer at %s would leave setup %.1f and hold %.1f ps, not kept" \
                    $name $hold $target $setup_through $hold_after]
                continue
            }
            lappend buffers $buffer
            dict incr count $name
            incr kept
            puts [format "eco: %s hold %.1f to %.1f ps by %s at %s, setup through it %.1f ps" \
                $name $hold $hold_after $buffer $target $setup_through]
        }
        set worst [expr {min([corner_worst_slack min ff], [corner_worst_slack min ss])}]
        puts [format "eco: hold buffer round %d, %d pins below %.1f ps, %d buffers kept, worst hold %.1f ps" \
            $round [llength $pins] $hold_margin $kept $worst]
        if {$kept == 0} {
            break
        }
    }
    return $buffers
}

if {$eco(mode) ni {in_place reroute}} {
    error "eco: unknown mode $eco(mode)"
}
lassign [snapshot] cells_before nets_before

if {$eco(mode) eq "in_place"} {
    # Drivers of nets over the slew limit take their fastest flavour
    set slew_before [slew_violators [late_file 7_eco_slew.rpt]]
    set swapped_for_slew 0
    foreach pin_name $slew_before {
        set net [get_nets -of_objects [get_pins $pin_name]]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            set faster [fastest_flavour $master]
            if {$faster ne $master} {
                replace_cell $inst $faster
                incr swapped_for_slew
            }
        }
    }
    set slew_after [slew_violators [late_file 7_eco_slew.rpt]]
    puts "eco: [llength $slew_before] pins over the slew limit, $swapped_for_slew drivers swapped to their fastest flavour, [llength $slew_after] pins over after"

    # Setup by flavour swaps alone
    # The resizer's own flavour move stops this version (a crash in the
    # global router's callback when it swaps a master without a global route
    # in memory), so the swaps are made here.
    set swaps [flavour_swap_setup $eco(setup_margin) $eco(swap_rounds)]
    set reverted [flavour_swap_hold $swaps]
    puts "eco: [dict size $swaps] cells swapped for setup, $reverted swapped back for hold"

    # Hold by slower flavours
    set slowed [flavour_swap_hold_up $eco(hold_margin) $eco(setup_margin) $eco(swap_rounds)]
    puts "eco: [dict size $slowed] cells swapped to a slower flavour for hold"

    # Hold by buffers where the swaps were not enough, routed at once
    # BUFx2 in RVT is the slowest buffer that the cell lists keep (the hold
    # cells HB* are barred), about 11 ps at FF and 28 ps at SS. An empty
    # cell name turns the step off.
    if {![info exists eco(hold_buffer_cell)]} {
        set eco(hold_buffer_cell) BUFx2_ASAP7_75t_R
    }
    # With eco(route_scope) touched, pins whose nets lose their wires before
    # the route as well, so that the router builds them again from their
    # guides: the router stopped with DRT-1231 (no access point) on these
    # scan inputs, which no buffer touches, on runs r8 and r9 (*Hold buffers
    # in the ECO on run r8*, *Full run from a clean checkout*). A pin that
    # the database does not hold stops the stage.
    if {![info exists eco(release_pins)]} {
        set eco(release_pins) {
            u_ingress_gen[15].u_ingress.head_valid[60]_reg/SI
            u_ingress_gen[2].u_ingress.head_slot[30]_reg/SI
        }
    }
    # Buffers go only where hold is below 2 ps: each one puts a cell into a
    # routed neighbourhood, and the router's passes over the whole die take
    # about 20 minutes each on this design
    set eco(hold_buffer_margin) 2
    set eco(hold_buffers_per_pin) 2
    set eco(hold_buffer_rounds) 3
    # Nets that the flavour swaps left over the slew limit get a buffer for
    # their far pins, with 5% of the limit in hand for the route. An empty
    # cell name turns the step off.
    if {![info exists eco(slew_buffer_cell)]} {
        set eco(slew_buffer_cell) BUFx12f_ASAP7_75t_SL
    }
    set eco(slew_margin) 5
    set hold_left [expr {min([corner_worst_slack min ff], [corner_worst_slack min ss])}]
    set slew_left [slew_violators [late_file 7_eco_slew.rpt]]
    set buffers {}
    set slew_buffer_names {}
    set ::eco_buffers_tried 0
    set violations 0
    set moved {}
    set touched {}
    set unrouted {}
    if {($hold_left < $eco(hold_buffer_margin) && $eco(hold_buffer_cell) ne "")
            || ([llength $slew_left] > 0 && $eco(slew_buffer_cell) ne "")} {
        open_route_session $spef
        if {[llength $slew_left] > 0 && $eco(slew_buffer_cell) ne ""} {
            set ::eco_slew_limit [slew_report_limit [late_file 7_eco_slew.rpt]]
            set slew_buffer_names [slew_buffers $eco(slew_margin) $eco(setup_margin) $eco(slew_buffer_cell)]
            puts "eco: [llength $slew_left] pins over the slew limit after the flavour swaps, [llength $slew_buffer_names] slew buffers kept"
        }
        if {$eco(hold_buffer_cell) ne ""} {
            set buffers [hold_buffers $eco(hold_buffer_margin) $eco(setup_margin) $eco(hold_buffer_cell) \
                $eco(hold_buffers_per_pin) $eco(hold_buffer_rounds)]
        }
        puts "eco: [llength $buffers] hold buffers kept"
        source flow/scripts/eco_route.tcl
    } else {
        set placement_failed [catch {check_placement -verbose} placement_message]
    }

    # Every cell but the new buffers and the fill must keep its size, place
    # and orientation, and only the buffers' nets and the nets they were cut
    # from may change pins
    set buffer_ids {}
    foreach name [concat $slew_buffer_names $buffers] {
        lappend buffer_ids [[$block findInst $name] getId]
    }
    lassign [snapshot] cells_after nets_after
    lassign [layout_changes [without_fill $cells_before {}] $nets_before [without_fill $cells_after $buffer_ids] $nets_after] \
        changed_layout changed_flavour changed_nets
    puts "eco: $changed_flavour cells changed flavour, $changed_layout other cells changed size or place, $changed_nets nets changed pins"
} else {
    source flow/scripts/eco_reroute.tcl
}

write_db [late_file 7_eco.odb]
write_def [late_file 7_eco.def]

# Time the result
extract_parasitics -ext_model_file $extraction_rules
set spef [late_file 7_eco.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
# The route moves the clock arrivals, so the ports' hold is aligned again
# from the constraints' own values. Run r8e kept the shift measured before
# the route (9.0 ps), and its final hold read -0.1 ps where a fresh session,
# measuring 7.6 ps, read 1.3 ps (*Hold buffers in the ECO on run r8*).
align_port_hold ff

source flow/scripts/eco_route_swaps.tcl
puts "eco: streaming [late_file 7_eco.gds]"
lassign [stream_gds [late_file 7_eco.def] [late_file 7_eco.gds]] streamed stream_errors stream_warnings stream_log
set slew_final [slew_violators [late_file 7_eco_slew.rpt]]

puts $report "\nECO"
puts $report [format "  input                      %10s" $source]
puts $report [format "  mode                       %10s" $eco(mode)]
if {$eco(mode) eq "in_place"} {
    puts $report [format "  pins over slew, before     %10d" [llength $slew_before]]
    puts $report [format "  drivers swapped for slew   %10d" $swapped_for_slew]
    puts $report [format "  slew buffers               %10d" [llength $slew_buffer_names]]
    puts $report [format "  cells slowed for hold      %10d" [dict size $slowed]]
    puts $report [format "  hold buffers               %10d" [llength $buffers]]
    puts $report [format "  nets touched               %10d" [llength $touched]]
    puts $report [format "  nets routed again          %10d" [llength $unrouted]]
    puts $report [format "  router violations          %10d" $violations]
    puts $report [format "  cells swapped after route  %10d" $late_changed]
    puts $report [format "  cells changed flavour      %10d" $changed_flavour]
    puts $report [format "  cells changed size, place  %10d" $changed_layout]
    puts $report [format "  nets changed pins          %10d" $changed_nets]
} else {
    puts $report [format "  cells new, resized, moved  %10d" [dict size $moved]]
    puts $report [format "  nets touched               %10d" [llength $touched]]
    puts $report [format "  nets routed again          %10d" [llength $unrouted]]
    puts $report [format "  router violations          %10d" $violations]
}
puts $report [format "  pins over slew, after      %10d" [llength $slew_final]]
report_corner_timing $report "After the ECO, extracted"

puts $report "\nECO checks"
if {$eco(mode) eq "in_place"} {
    check_result $report "layout kept" [expr {$changed_layout == 0 && $changed_nets <= 2 * $::eco_buffers_tried}] \
        "$changed_layout cells besides [llength $slew_buffer_names] slew and [llength $buffers] hold buffers changed size or place, $changed_nets nets changed pins ($::eco_buffers_tried buffers tried)"
}
check_result $report "no violations" [expr {$violations == 0}] "$violations violations"
if {[llength $touched] > 0} {
    check_result $report "every net routed" [expr {$open_nets == 0}] "$open_nets open"
    check_result $report "antennas" [expr {$antenna_nets == 0}] "$antenna_nets nets over the ratio"
}
check_result $report "no slew violation" [expr {[llength $slew_final] == 0}] "[llength $slew_final] pins over the slew limit"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]
check_result $report "layout streamed" $streamed "[file tail [late_file 7_eco.gds]], $stream_errors errors"

close $report
if {[info exists check_failures] && [llength $check_failures] > 0} {
    puts "Stage checks failed: $check_failures"
    if {![info exists ::env(FLOW_CHECKS)] || $::env(FLOW_CHECKS) ne "warn"} {
        exit 1
    }
}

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
#
# The ECO runs in three sessions (flow/late_stages.mk): this one repairs and
# prepares the route, writing 7_eco_prepared.odb and 7_eco_state.tcl; the
# second (flow/scripts/eco_detail.tcl) routes in detail on the router's
# allocator and writes 7_eco.odb; the third (flow/scripts/eco_close.tcl)
# extracts and times the route, swaps once more, streams and checks.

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
source flow/scripts/eco_timing.tcl
align_port_hold ff
report_corner_timing $report "Before the ECO, extracted"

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
set buffers {}
set slew_buffer_names {}
set ::eco_buffers_tried 0
set moved {}
set touched {}
set unrouted {}

# Stale results of an earlier ECO go first, so that no later session reads them
foreach name {7_eco_prepared.odb 7_eco_state.tcl 7_eco_route_state.tcl 7_eco.odb 7_eco.def 7_eco.spef 7_eco.gds 7_eco_swaps.txt} {
    file delete -force [late_file $name]
}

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
    }
} else {
    source flow/scripts/eco_reroute.tcl
}

# Hand the database and the state over to the route
# The detailed route runs in a session of its own on the router's allocator
# (flow/scripts/eco_detail.tcl), and the timing after the route in a third
# (flow/scripts/eco_close.tcl). This session writes the database with its
# global routes and without the wires that the route builds again, and
# what the later sessions report on: the snapshot before the changes, the
# ports' own min delays and the counts of the repairs.
write_db [late_file 7_eco_prepared.odb]
set state_file [late_file 7_eco_state.tcl]
set channel [open $state_file.new w]
puts $channel "# State of the timing ECO's first session, written by flow/scripts/eco.tcl"
foreach {name value} [list \
        eco_source $source \
        eco_route_session [info exists ::eco_route_prepared] \
        eco_touched_count [llength $touched] \
        eco_unrouted_count [llength $unrouted] \
        eco_moved_count [dict size $moved] \
        eco_buffers_tried $::eco_buffers_tried \
        eco_port_min_saved $::eco_port_min \
        eco_buffers $buffers \
        eco_slew_buffer_names $slew_buffer_names \
        eco_slew_before [expr {$eco(mode) eq "in_place" ? $slew_before : {}}] \
        eco_swapped_for_slew [expr {$eco(mode) eq "in_place" ? $swapped_for_slew : 0}] \
        eco_slowed_count [expr {$eco(mode) eq "in_place" ? [dict size $slowed] : 0}] \
        eco_cells_before $cells_before \
        eco_nets_before $nets_before] {
    puts $channel [list set ::$name $value]
}
puts $channel "set ::eco_state_complete 1"
close $channel
file rename -force $state_file.new $state_file
close $report
puts "eco: [file tail [late_file 7_eco_prepared.odb]] and [file tail $state_file] written for the route"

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
#           and setup is repaired by flavour swaps alone.
# reroute   repairs with every move (sizing, buffers, pin swaps), legalizes
#           the new and resized cells and routes the touched nets again.
#           On this design the router's pass over the whole die needs more
#           memory than the machine has (see the run record of the ECO on
#           run r7b), so it is not the default.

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

    # Every cell must keep its size, place and orientation, and every net its pins
    lassign [snapshot] cells_after nets_after
    set changed_layout 0
    set changed_flavour 0
    dict for {id state} $cells_after {
        if {![dict exists $cells_before $id]} {
            incr changed_layout
            continue
        }
        set before [dict get $cells_before $id]
        set master_before [[ord::get_db] findMaster [lindex $before 0]]
        set master_after [[ord::get_db] findMaster [lindex $state 0]]
        if {[lrange $before 1 end] ne [lrange $state 1 end]
            || [$master_before getWidth] != [$master_after getWidth]
            || [$master_before getHeight] != [$master_after getHeight]} {
            incr changed_layout
        } elseif {[lindex $before 0] ne [lindex $state 0]} {
            incr changed_flavour
        }
    }
    dict for {id state} $cells_before {
        if {![dict exists $cells_after $id]} {
            incr changed_layout
        }
    }
    set changed_nets 0
    dict for {id net_pins} $nets_after {
        if {![dict exists $nets_before $id] || [dict get $nets_before $id] ne $net_pins} {
            incr changed_nets
        }
    }
    puts "eco: $changed_flavour cells changed flavour, $changed_layout cells changed size or place, $changed_nets nets changed pins"
    set placement_failed [catch {check_placement -verbose} placement_message]
    set violations 0
    set moved {}
    set touched {}
} else {
    source flow/scripts/eco_reroute.tcl
}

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
set slew_final [slew_violators [late_file 7_eco_slew.rpt]]

puts $report "\nECO"
puts $report [format "  input                      %10s" $source]
puts $report [format "  mode                       %10s" $eco(mode)]
if {$eco(mode) eq "in_place"} {
    puts $report [format "  pins over slew, before     %10d" [llength $slew_before]]
    puts $report [format "  drivers swapped for slew   %10d" $swapped_for_slew]
    puts $report [format "  cells changed flavour      %10d" $changed_flavour]
    puts $report [format "  cells changed size, place  %10d" $changed_layout]
    puts $report [format "  nets changed pins          %10d" $changed_nets]
} else {
    puts $report [format "  cells new, resized, moved  %10d" [dict size $moved]]
    puts $report [format "  nets routed again          %10d" [llength $touched]]
    puts $report [format "  router violations          %10d" $violations]
}
puts $report [format "  pins over slew, after      %10d" [llength $slew_final]]
report_corner_timing $report "After the ECO, extracted"

puts $report "\nECO checks"
if {$eco(mode) eq "in_place"} {
    check_result $report "layout kept" [expr {$changed_layout == 0 && $changed_nets == 0}] \
        "$changed_layout cells changed size or place, $changed_nets nets changed pins"
} else {
    check_result $report "no violations" [expr {$violations == 0}] "$violations violations"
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

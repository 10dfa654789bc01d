# Clock trees

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

load_stage [late_file 3_stitch.odb]
set block [ord::get_db_block]
set report [open_late_report 4_cts]
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
estimate_parasitics -placement

# Strengthen the clock gates
# The RTL's gates are weak RVT cells, and each gated branch would add their
# delay to the whole tree's balance.
set gate_master [[ord::get_db] findMaster $cts(gate_master)]
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $name ne $cts(gate_master)} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates on $cts(gate_master)"

# Take the RAM clock pins off the tree
# Each RAM's two clock pins (25 fF each) are hung on the register tree after
# it is built, so that the tree balances registers only.
set ram_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(ram_master)} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        dict lappend ram_pins $inst [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Take the crossbar registers off the tree
# They go on early taps of the finished tree, one buffer for each egress
# port's select and valid registers.
set crossbar [dict create]
dict for {egress insts} [crossbar_registers] {
    foreach inst $insts {
        set iterm [$inst findITerm CLK]
        dict lappend crossbar $egress [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [dict size $ram_pins] RAMs and [llength [concat {*}[dict values $crossbar]]] crossbar registers held off the tree"

# Build the trees of clk and ring_clk
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap candidates: the input of every buffer of a clock's tree, found from its
# port through buffers, with its place and arrival at SS. Branches behind a
# clock gate are left out, since the RAMs and the crossbar registers must
# never lose their clock.
proc clock_taps {clock} {
    set taps {}
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set arrival [pin_arrival [get_pins [$inst getName]/A]]
                    if {[dict exists $arrival $clock ss]} {
                        lappend taps [list $net {*}[pin_location $iterm] [dict get $arrival $clock ss]]
                    }
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets [lsearch -all -inline -not -exact $next NULL]
    }
    return $taps
}

# Pick the tap whose arrival plus the new buffer's delay comes nearest the
# target, counting each um of new wire as 0.2 ps
proc best_tap {taps location target delay} {
    lassign $location x y
    set best {}
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set cost [expr {abs($arrival + $delay - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

# Hang loads on a new buffer at their centre, tapped on the tree
proc hang_loads {name master loads taps target delay} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set location [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
    set tap [best_tap $taps $location $target $delay]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm connect $output
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    return [list $buffer [lindex $tap 3]]
}

proc retap {buffer taps target delay} {
    set location [pin_location [$buffer findITerm A]]
    set tap [best_tap $taps $location $target $delay]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    return [lindex $tap 3]
}

proc mean_arrival {pins clock} {
    set values {}
    foreach pin $pins {
        set arrival [pin_arrival [get_pins $pin]]
        if {[dict exists $arrival $clock ss]} {
            lappend values [dict get $arrival $clock ss]
        }
    }
    return [mean $values]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the arrival of each ingress unit's registers
set taps [clock_taps clk]
set arrivals [clock_arrivals]
set unit_arrival [dict create]
dict for {pin corners} [dict get $arrivals clk] {
    if {[regexp {^u_ingress_gen\\?\[(\d+)\\?\]\.} $pin -> port]} {
        dict lappend unit_arrival $port [dict get $corners ss]
    }
}

# Hang each RAM's clock pins where its ingress unit's registers are clocked
set ram_master [[ord::get_db] findMaster $cts(ram_buffer)]
set ram_buffers {}
dict for {inst clock_pins} $ram_pins {
    regexp {\[(\d+)\]} [plain_name $inst] -> port
    set target [mean [dict get $unit_arrival $port]]
    set loads [lmap pin $clock_pins {lindex $pin 0}]
    lassign [hang_loads ram_clock_buffer_$port $ram_master $loads $taps $target 30.0] buffer tap_arrival
    lappend ram_buffers [list $buffer $loads $target $tap_arrival]
}

# Hang each egress port's crossbar registers on an early tap
set crossbar_master [[ord::get_db] findMaster $cts(crossbar_buffer)]
lassign $cts(crossbar_window) window_low window_high
set crossbar_target [expr {($window_low + $window_high) / 2.0}]
set crossbar_buffers {}
dict for {egress registers} $crossbar {
    set loads [lmap register $registers {lindex $register 0}]
    lassign [hang_loads crossbar_clock_buffer_$egress $crossbar_master $loads $taps $crossbar_target 30.0] buffer tap_arrival
    lappend crossbar_buffers [list $buffer $loads $crossbar_target $tap_arrival]
}

# Correct each new buffer's tap by the delay that it shows
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    foreach entry [concat $ram_buffers $crossbar_buffers] {
        lassign $entry buffer loads target tap_arrival
        set arrival [mean_arrival [lmap iterm $loads {iterm_name $iterm}] clk]
        set delay [expr {$arrival - $tap_arrival}]
        if {abs($arrival - $target) > 10.0} {
            set tap_arrival [retap $buffer $taps $target $delay]
            incr moved
        }
    }
    puts "cts: tap pass $pass moved $moved buffers"
    if {$moved == 0} {
        break
    }
}

# Legalize the tree
detailed_placement
global_connect
estimate_parasitics -placement

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $flow_root/constraints/sched_$timing_mode.sdc
estimate_parasitics -placement
report_corner_timing $report "Timing after the tree, before repair"

# Repair setup at SS and hold at both corners
# scan_en is constant in both sign-off modes. It is freed here and its own
# paths are cut, so that hold repair also sees the shift paths from each flop
# into the next one's scan input, which the functional case analysis hides.
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -skip_last_gasp
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $cts(hold_margin)
set shift_hold [worst_slack_ps min ff]
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]
estimate_parasitics -placement

# Report the trees
report_corner_timing $report "Timing after repair"
puts $report [format "  hold WNS at FF with the shift paths %.1f ps" $shift_hold]
report_clock_insertion $report

puts $report "\nClock tree checks"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]
check_stage_setup $report

close $report
finish_stage [late_file 4_cts.odb]

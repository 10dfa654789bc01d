# Clock trees

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

load_stage [late_file 3_stitch.odb]
set block [ord::get_db_block]
set report [open_late_report 4_cts]
source flow/tech/routing_layers.tcl
estimate_parasitics -placement

proc iterm_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Tap candidates: the input of every buffer of a clock's tree, found from its
# port through buffers, with its net, place and arrival at SS. Branches behind
# a clock gate are left out, since the RAMs and the crossbar registers must
# never lose their clock, and so are the tap buffers themselves.
proc clock_taps {clock} {
    sta::worst_slack_cmd max
    set taps {}
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
                    || [string match clock_tap_* [$inst getName]]} {
                    continue
                }
                set arrival [pin_arrival [get_pins [iterm_name $iterm]]]
                if {[dict exists $arrival $clock ss]} {
                    lappend taps [list $net {*}[pin_location $iterm] [dict get $arrival $clock ss]]
                }
                lappend next [[$inst findITerm Y] getNet]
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

proc mean_arrival {pins clock} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set arrival [pin_arrival [get_pins $pin]]
        if {[dict exists $arrival $clock ss]} {
            lappend values [dict get $arrival $clock ss]
        }
    }
    return [mean $values]
}

# Hang each group of clock pins on its own buffer at the group's centre,
# tapped on the clk tree where the buffer's output reaches the group's target
# arrival at SS. The taps are then corrected by the delay that each buffer
# shows. Every entry is {pins target}.
proc hang_on_taps {kind master entries estimate} {
    global cts
    set block [ord::get_db_block]
    set taps [clock_taps clk]
    set placed {}
    set index 0
    foreach entry $entries {
        lassign $entry loads target
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [pin_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set location [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
        set tap [best_tap $taps $location $target $estimate]
        set buffer [odb::dbInst_create $block $master clock_tap_${kind}_$index]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block clock_tap_${kind}_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [lindex $tap 0]
        [$buffer findITerm Y] connect $output
        foreach iterm $loads {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $output
        }
        lappend placed [list $buffer [lmap iterm $loads {iterm_name $iterm}] $target $location]
        incr index
    }
    for {set pass 0} {$pass < $cts(tap_passes)} {incr pass} {
        estimate_parasitics -placement
        set taps [clock_taps clk]
        set moved 0
        set errors {}
        foreach entry $placed {
            lassign $entry buffer pins target location
            set arrival [mean_arrival $pins clk]
            lappend errors [expr {$arrival - $target}]
            if {abs($arrival - $target) <= $cts(tap_tolerance)} {
                continue
            }
            set input [$buffer findITerm A]
            set delay [expr {$arrival - [dict get [pin_arrival [get_pins [iterm_name $input]]] clk ss]}]
            set tap [best_tap $taps $location $target $delay]
            if {[lindex $tap 0] ne [$input getNet]} {
                $input disconnect
                $input connect [lindex $tap 0]
                incr moved
            }
        }
        puts [format "cts: %s taps, pass %d, worst error %.1f ps, %d moved" $kind $pass \
            [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]] $moved]
        if {$moved == 0} {
            break
        }
    }
    return $placed
}

# Strengthen the clock gates
# The RTL's gates are weak RVT cells, and each gated branch would add their
# delay to the whole tree's balance.
set gate_master [[ord::get_db] findMaster $cts(gate_master)]
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        if {$name ne $cts(gate_master)} {
            $inst swapMaster $gate_master
        }
        incr gates
    }
}
puts "cts: $gates clock gates on $cts(gate_master)"

# Take the RAM clock pins off the tree
# Each RAM's two clock pins (25 fF each) are hung on the register tree after
# it is built, so that the tree balances registers only.
set ram_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design(ram_master)} {
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            dict lappend ram_pins $inst $iterm
            $iterm disconnect
        }
    }
}

# Take the crossbar registers off the tree
# They go on taps of the finished tree, one buffer for each egress port's
# select, valid and reset copy registers. They and the crossbar
# output buffers take SLVT, since their clock-to-pin time is the whole
# output budget.
set crossbar [dict create]
dict for {egress insts} [crossbar_registers] {
    foreach inst $insts {
        $inst swapMaster [slvt_master [$inst getMaster]]
        set iterm [$inst findITerm CLK]
        dict lappend crossbar $egress $iterm
        $iterm disconnect
    }
}
foreach bterm [$block getBTerms] {
    if {[string match xb_sel* [plain_name $bterm]]} {
        set driver [driver_of [$bterm getNet]]
        if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
            [$driver getInst] swapMaster [slvt_master [[$driver getInst] getMaster]]
        }
    }
}
puts "cts: [dict size $ram_pins] RAMs and [llength [concat {*}[dict values $crossbar]]] crossbar registers held off the tree"

# Take the other registers that a beat reaches off the tree
# They go on a tap of their own at the crossbar registers' target, so that
# every register behind one beat pin is clocked alike. The beat's hold
# buffers on its shared stem then serve all of them, and no early register
# takes the setup budget that a late one needs for its hold delay.
set crossbar_insts [dict create]
foreach iterm [concat {*}[dict values $crossbar]] {
    dict set crossbar_insts [[$iterm getInst] getId] 1
}
# Registers behind a clock gate keep their gated branch.
set clock_net [[$block findBTerm clk] getNet]
set beat [dict create]
dict for {egress insts} [beat_registers] {
    foreach inst $insts {
        if {[dict exists $crossbar_insts [$inst getId]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $clock_net} {
            continue
        }
        dict lappend beat $egress $iterm
        $iterm disconnect
    }
}
puts "cts: [llength [concat {*}[dict values $beat]]] beat registers held off the tree"

# Build the register trees of clk and ring_clk
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Move each root buffer to its clock pin
# The builder places the root at the centre of its sinks, which leaves the
# port's driver a long wire (about 55 ps at SS against 11 at the pin).
set core [$block getCoreArea]
foreach port {clk ring_clk} {
    set box [[$block findBTerm $port] getBBox]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
        $inst setLocation $x $y
    }
}
estimate_parasitics -placement

# Give stray registers a leaf buffer of their own
# The builder forms no clusters on a net of fewer than 200 registers, such as
# a clock gate's branch, and can hang registers up to 90 um from their branch
# buffer (75 ps of clock slew at SS). Registers beyond the reach of their leaf
# driver, and registers left on branch nets, get a buffer for each group at
# the group's centre. The buffer is fed at the depth of the leaf that it
# replaces, and never above a clock gate.
set reach [dbu $cts(split_reach)]
set diameter [dbu $cts(cluster_diameter)]
set split_master [[ord::get_db] findMaster $cts(split_buffer)]
set splits 0
set split_nets 0
foreach port {clk ring_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            set registers {}
            set branch 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set term [[$iterm getMTerm] getName]
                if {([is_buffer $master] && $term eq "A") || ([string match ICG* [$master getName]] && $term eq "CLK")} {
                    lappend next [[$inst findITerm [expr {[is_buffer $master] ? "Y" : "GCLK"}]] getNet]
                    set branch 1
                } elseif {$driver ne "" && [$master isSequential]} {
                    lappend registers $iterm
                }
            }
            if {$driver eq "" || [llength $registers] == 0} {
                continue
            }

            # Pick the stray registers and their feed
            lassign [pin_location $driver] driver_x driver_y
            set stray {}
            foreach iterm $registers {
                lassign [pin_location $iterm] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$branch || $distance > $reach} {
                    lappend stray [list $iterm $x $y $distance]
                }
            }
            if {[llength $stray] == 0} {
                continue
            }
            set driver_inst [$driver getInst]
            if {!$branch && [is_buffer [$driver_inst getMaster]]} {
                set feed [[$driver_inst findITerm A] getNet]
                set master [$driver_inst getMaster]
            } else {
                set feed $net
                set master $split_master
            }

            # Group them around the farthest one left
            set stray [lsort -real -decreasing -index 3 $stray]
            while {[llength $stray] > 0} {
                lassign [lindex $stray 0] - seed_x seed_y
                set group {}
                set rest {}
                foreach entry $stray {
                    lassign $entry iterm x y
                    if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
                        lappend group $entry
                    } else {
                        lappend rest $entry
                    }
                }
                set stray $rest
                set x [expr {int([mean [lmap entry $group {lindex $entry 1}]])}]
                set y [expr {int([mean [lmap entry $group {lindex $entry 2}]])}]
                set buffer [odb::dbInst_create $block $master clock_split_$splits]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set output [odb::dbNet_create $block clock_split_${splits}_net]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $output
                foreach entry $group {
                    set iterm [lindex $entry 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                incr splits
            }
            incr split_nets
        }
        set nets [lsearch -all -inline -not -exact $next NULL]
    }
}
puts "cts: $splits stray register groups on their own buffer, from $split_nets clock nets"
estimate_parasitics -placement

# Hang each RAM's clock pins where its ingress unit's registers are clocked
set unit_values [dict create]
dict for {pin corners} [dict get [clock_arrivals] clk] {
    if {[regexp {^u_ingress_gen\[(\d+)\]\.} $pin -> port]} {
        dict lappend unit_values $port [dict get $corners ss]
    }
}
set entries {}
dict for {inst iterms} $ram_pins {
    regexp {\[(\d+)\]} [plain_name $inst] -> port
    lappend entries [list $iterms [mean [dict get $unit_values $port]]]
}
set ram_taps [hang_on_taps ram [[ord::get_db] findMaster $cts(ram_buffer)] $entries 30.0]

# Hang each egress port's crossbar registers on a tap ahead of the mean
# They launch the crossbar outputs and capture the beat inputs, both against
# the clock pin. Since each beat reaches its registers through one select,
# the outputs are the tighter of the two budgets, so the taps are set early
# by the offset, inside the port registers' window around the mean.
set register_mean [mean [lmap {pin corners} [dict get [clock_arrivals] clk] {dict get $corners ss}]]
set crossbar_target [expr {$register_mean + $cts(crossbar_offset)}]
puts [format "cts: register mean %.1f ps, crossbar target %.1f ps" $register_mean $crossbar_target]
set entries {}
dict for {egress iterms} $crossbar {
    lappend entries [list $iterms $crossbar_target]
}
set crossbar_taps [hang_on_taps crossbar [[ord::get_db] findMaster $cts(crossbar_buffer)] $entries 30.0]
set entries {}
dict for {egress iterms} $beat {
    lappend entries [list $iterms $crossbar_target]
}
set beat_taps [hang_on_taps beat [[ord::get_db] findMaster $cts(beat_buffer)] $entries 30.0]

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
if {$cts(setup_iterations) > 0} {
    repair_timing -setup -setup_margin $cts(setup_margin) -skip_last_gasp -max_iterations $cts(setup_iterations)
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $cts(hold_margin)
set shift_hold [corner_worst_slack min ff]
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

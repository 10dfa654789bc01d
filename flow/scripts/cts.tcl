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
# a clock gate are left out, since the RAMs must never lose their clock, and
# so are the tap buffers themselves and the crossbar branch, whose delay is
# set after the taps.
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
                    || [string match clock_tap_* [$inst getName]] || [string match *clock_branch* [$inst getName]]} {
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

# Place the crossbar registers at their pins
# The plan puts each xb_sel and xb_sel_valid register at its pin, driving its
# own output buffer. Placement left them where their logic pulled them, and
# in run r6c's global route the register of xb_sel[17] reached its pin 150 ps
# after its clock (an INVx1 into 10.4 fF of wire took 52.8 ps), against
# about 90 ps for a register beside its buffer. Each register of an output's
# cone, and the gates between it and the port's buffer, are moved beside
# that buffer; the buffers that placement's repair put between them are
# removed, and legalization then finds them room.
proc output_cone {bterm} {
    set port_buffer [driver_of [$bterm getNet]]
    if {$port_buffer eq "" || ![is_buffer [[$port_buffer getInst] getMaster]]} {
        error "cts: [plain_name $bterm] has no port buffer"
    }
    set port_buffer [$port_buffer getInst]
    set registers {}
    set gates {}
    set buffers {}
    set frontier [list [[$port_buffer findITerm A] getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getId]]} {
                continue
            }
            dict set seen [$inst getId] 1
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
                continue
            }
            if {[is_buffer [$inst getMaster]]} {
                lappend buffers $inst
            } else {
                lappend gates $inst
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return [list $port_buffer $registers $gates $buffers]
}

set moved [dict create]
set new_place [dict create]
set removed_buffers {}
set distances_before {}
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {![regexp {^xb_sel(_valid)?\[\d+\]$} $name]} {
        continue
    }
    lassign [output_cone $bterm] port_buffer registers gates buffers
    if {[llength $gates] > 4 || [llength $registers] > 3} {
        error "cts: $name has [llength $registers] registers and [llength $gates] gates before its port buffer, more than a crossbar output's"
    }
    set x [[$port_buffer getBBox] xMin]
    set y [[$port_buffer getBBox] yMin]
    foreach inst [concat $registers $gates] {
        if {[dict exists $moved [$inst getId]]} {
            continue
        }
        set box [$inst getBBox]
        lappend distances_before [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
        dict set new_place [$inst getId] [list $x $y]
        $inst setLocation $x $y
        dict set moved [$inst getId] $inst
    }
    lappend removed_buffers {*}[lmap inst $buffers {plain_name $inst}]
}
# remove_buffers strips every buffer of the design when its argument matches
# nothing, so each name is matched first.
set removed_buffers [lsort -unique $removed_buffers]
foreach name $removed_buffers {
    if {[llength [get_cells -quiet $name]] != 1} {
        error "cts: buffer $name between a crossbar register and its port does not match one cell"
    }
}
if {[llength $removed_buffers] > 0} {
    # The clock gates were just swapped, and remove_buffers stops on stale
    # parasitics (EST-0104).
    estimate_parasitics -placement
    remove_buffers {*}$removed_buffers
}

# A moved cell's output also feeds the egress logic it left. Those loads go
# to a buffer of their own beside the cell, which drives the long wire back,
# so that the register and its gate drive only the short wire to the port.
# (With the buffer at the cell's old place, the wire stayed on the register,
# 9.4 fF on xb_sel[17]'s.)
set split_master [[ord::get_db] findMaster $cts(crossbar_split_buffer)]
set split_buffers 0
dict for {id inst} $moved {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $moved [$load getId]] || ([is_buffer [$load getMaster]] && [llength [[[$load findITerm Y] getNet] getBTerms]] > 0)} {
                continue
            }
            lappend far $iterm
        }
        if {[llength $far] == 0} {
            continue
        }
        set buffer [odb::dbInst_create $block $split_master crossbar_split_$split_buffers]
        set split_net [odb::dbNet_create $block crossbar_split_${split_buffers}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation {*}[dict get $new_place $id]
        $buffer setPlacementStatus PLACED
        incr split_buffers
    }
}
detailed_placement
estimate_parasitics -placement
set distances_after {}
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {![regexp {^xb_sel(_valid)?\[\d+\]$} $name]} {
        continue
    }
    lassign [output_cone $bterm] port_buffer registers gates buffers
    set pbox [$port_buffer getBBox]
    foreach inst $registers {
        set box [$inst getBBox]
        lappend distances_after [expr {(abs([$box xMin] - [$pbox xMin]) + abs([$box yMin] - [$pbox yMin])) / 1000.0}]
    }
}
set crossbar_moved [dict size $moved]
set crossbar_before [tcl::mathfunc::max {*}$distances_before]
set crossbar_after [tcl::mathfunc::max {*}$distances_after]
puts [format "cts: %d crossbar cells moved beside their port buffers (farthest %.1f um before, register farthest %.1f um after), %d buffers removed, %d added for the loads they left" \
    $crossbar_moved $crossbar_before $crossbar_after [llength $removed_buffers] $split_buffers]

# Take the crossbar registers off the tree
# They go on a branch of their own, with each egress port's select, valid
# and reset copy registers. They and the crossbar output buffers take SLVT,
# since their clock-to-pin time is the whole output budget.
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
# They join the crossbar registers' branch, so that every register behind
# one beat pin is clocked alike. The beat's hold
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

# Give the crossbar and beat registers a branch of their own
# The branch is a tree of its own from the clock pin, built after the
# register tree, so that its registers are balanced among themselves and the
# register tree keeps its balance. Run r5's taps on the register tree landed
# up to 42 ps from their target. A chain of buffers at the branch head later
# brings the branch's mean to its target, ahead of the register mean.
set branch_iterms [concat {*}[dict values $crossbar] {*}[dict values $beat]]
set branch_pins [lmap iterm $branch_iterms {iterm_name $iterm}]
set clock_port_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set head [odb::dbInst_create $block [[ord::get_db] findMaster $cts(branch_head)] clock_branch_head]
set head_x [expr {max([$core xMin], min([$core xMax] - [[$head getMaster] getWidth], [$pin_box xMin]))}]
set head_y [expr {max([$core yMin], min([$core yMax] - [[$head getMaster] getHeight], [$pin_box yMin]))}]
$head setLocation $head_x $head_y
$head setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clock_branch]
$branch_net setSigType CLOCK
[$head findITerm A] connect $clock_port_net
[$head findITerm Y] connect $branch_net
foreach iterm $branch_iterms {
    $iterm connect $branch_net
}

# Build the branch's tree
# A second clock_tree_synthesis in one session stops in characterization
# (CTS-0065) while the first build's wire segment unit is still set.
cts::reset_wire_segment_distance_unit
clock_tree_synthesis -clk_nets clock_branch -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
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

proc branch_spread {pins corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set arrival [pin_arrival [get_pins $pin]]
        if {[dict exists $arrival clk $corner]} {
            lappend values [dict get $arrival clk $corner]
        }
    }
    if {[llength $values] == 0} {
        return {0 0.0 0.0 0.0}
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Lengthen the branch head until its mean at SS reaches the target
# Buffers go between the clock pin and the head, beside it. The first one
# measures the delay of a stage, the rest needed are added together, and a
# last one that would overshoot by more than it was short is taken out.
proc add_branch_delay {head index} {
    global cts
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(branch_delay)] clock_branch_delay_$index]
    $buffer setLocation [[$head getBBox] xMin] [[$head getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_branch_delay_${index}_net]
    $net setSigType CLOCK
    set input [$head findITerm A]
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    return $buffer
}

proc remove_branch_delay {head buffer} {
    set input [$head findITerm A]
    set net [$input getNet]
    set feed [[$buffer findITerm A] getNet]
    $input disconnect
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $feed
}

proc tune_branch {head pins target} {
    global cts
    set buffers {}
    lassign [branch_spread $pins ss] count low average high
    puts [format "cts: branch of %d pins at %.1f to %.1f ps, mean %.1f, target %.1f" $count $low $high $average $target]
    set step 0.0
    while {$target - $average > $cts(branch_tolerance) && [llength $buffers] < $cts(branch_delay_limit)} {
        set wanted 1
        if {$step > 0} {
            set wanted [expr {max(1, min($cts(branch_delay_limit) - [llength $buffers], int(($target - $average) / $step + 0.5)))}]
        }
        set before $average
        for {set added 0} {$added < $wanted} {incr added} {
            lappend buffers [add_branch_delay $head [llength $buffers]]
        }
        estimate_parasitics -placement
        lassign [branch_spread $pins ss] count low average high
        puts [format "cts: branch with %d delay buffers at %.1f to %.1f ps, mean %.1f" [llength $buffers] $low $high $average]
        set step [expr {max(1.0, ($average - $before) / $wanted)}]
        if {$average - $target > $cts(branch_tolerance) && $average - $target > $step / 2} {
            remove_branch_delay $head [lindex $buffers end]
            set buffers [lrange $buffers 0 end-1]
            estimate_parasitics -placement
            lassign [branch_spread $pins ss] count low average high
            puts [format "cts: one delay buffer taken out, mean %.1f" $average]
            break
        }
    }
    return [llength $buffers]
}

# Set the branch target from the register tree's mean at SS
set on_branch [dict create]
foreach pin $branch_pins {
    dict set on_branch $pin 1
}
set register_values {}
dict for {pin corners} [dict get [clock_arrivals] clk] {
    if {![dict exists $on_branch $pin] && [dict exists $corners ss]} {
        lappend register_values [dict get $corners ss]
    }
}
set register_mean [mean $register_values]
set branch_target [expr {$register_mean + $cts(crossbar_offset)}]
puts [format "cts: register mean %.1f ps, branch target %.1f ps" $register_mean $branch_target]
set branch_delays [tune_branch $head $branch_pins $branch_target]
puts "cts: [llength $branch_pins] crossbar and beat registers on their own branch, $branch_delays delay buffers at its head"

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
puts $report "\nCrossbar registers at their pins"
puts $report [format "  cells moved beside their port buffers %d, buffers removed %d, added for the loads they left %d" \
    $crossbar_moved [llength $removed_buffers] $split_buffers]
puts $report [format "  farthest cell before %.1f um, farthest register after legalization %.1f um" $crossbar_before $crossbar_after]
puts $report "\nCrossbar and beat branch, ps"
foreach corner {ss ff} {
    lassign [branch_spread $branch_pins $corner] count low average high
    puts $report [format "  %-3s %d registers: min %.1f, mean %.1f, max %.1f, target %.1f at SS, %d delay buffers" \
        $corner $count $low $average $high $branch_target $branch_delays]
    puts [format "CLOCK branch at %s: %d registers at %.1f to %.1f ps, mean %.1f" $corner $count $low $high $average]
}

puts $report "\nClock tree checks"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]
check_stage_setup $report

close $report
finish_stage [late_file 4_cts.odb]

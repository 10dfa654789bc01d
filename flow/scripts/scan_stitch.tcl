# Scan chain stitching

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

load_stage [late_file 3_place.odb]
set block [ord::get_db_block]
set report [open_late_report 3_stitch]
source flow/tech/routing_layers.tcl
estimate_parasitics -placement

proc centre {inst} {
    set box [$inst getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {x y inst} into count runs of equal size, in x order
proc cut_by_x {flops count} {
    set sorted [lsort -real -index 0 $flops]
    set runs {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($i * $total) / $count}]
        set last [expr {(($i + 1) * $total) / $count - 1}]
        lappend runs [lrange $sorted $first $last]
    }
    return $runs
}

# Walk a strip in vertical bands, down the first band and up the next, so
# that an even band count ends the walk at the top
proc serpentine {flops bands} {
    set order {}
    set band 0
    foreach run [cut_by_x $flops $bands] {
        set direction [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real $direction -index 1 $run] {
            lappend order [lindex $flop 2]
        }
        incr band
    }
    return $order
}

# Sort the scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set domain_of [dict create]
set mixed 0
foreach {clock chains} $stitch(clock_chains) {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            incr mixed
        }
        dict set domain_of $inst $clock
    }
}
set unclocked [expr {[llength $scan_flops] - [dict size $domain_of]}]
puts "scan_stitch: [llength $scan_flops] scan flops, $unclocked on no clock, $mixed on two"

# Order each clock's scan ports from west to east
set chain_ports {}
set chain 0
foreach {clock chains} $stitch(clock_chains) {
    set ports {}
    for {set i 0} {$i < $chains} {incr i} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        lappend ports [list [lindex [port_location $bterm] 0] $chain]
        incr chain
    }
    dict set chain_ports $clock [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

# Cut each clock's flops into strips, one a chain, and walk each strip
set chain_flops [dict create]
set chain_clock [dict create]
foreach {clock chains} $stitch(clock_chains) {
    set flops {}
    dict for {inst flop_clock} $domain_of {
        if {$flop_clock eq $clock} {
            lappend flops [list {*}[centre $inst] $inst]
        }
    }
    foreach strip [cut_by_x $flops $chains] chain [dict get $chain_ports $clock] {
        dict set chain_flops $chain [serpentine $strip $stitch(bands)]
        dict set chain_clock $chain $clock
    }
}

set chain_flops [dict create {*}[lsort -integer -stride 2 -index 0 $chain_flops]]

# End each chain on its crossbar branch registers
# The tree stage clocks the crossbar and beat registers on a branch of their
# own, set ahead of the register tree (65 to 85 ps at SS in runs r6c and
# r6d). A chain step from a branch register into a register of the tree then
# needs that much more hold delay, and run r6d's hold repair stopped at
# -59.7 ps at FF on such a step. Each chain keeps its walk order but takes
# its branch registers last, so that the only step between the two is from
# the tree into the branch, which has the offset to spare for hold.
set on_branch [branch_registers]
set branch_last 0
dict for {chain order} [expr {$stitch(branch_last) ? $chain_flops : {}}] {
    set tree_part {}
    set branch_part {}
    foreach inst $order {
        if {[dict exists $on_branch [$inst getId]]} {
            lappend branch_part $inst
        } else {
            lappend tree_part $inst
        }
    }
    incr branch_last [llength $branch_part]
    dict set chain_flops $chain [concat $tree_part $branch_part]
}
puts "scan_stitch: [dict size $on_branch] crossbar branch registers, $branch_last of them scan flops, taken last in their chains"

# Keep a synchronizer's first stage off both ends of its chain
set moved_ends 0
dict for {chain order} $chain_flops {
    foreach {end next} {0 1 end end-1} {
        if {[string match $stitch(first_stage_pattern) [plain_name [lindex $order $end]]]} {
            set held [lindex $order $end]
            lset order $end [lindex $order $next]
            lset order $next $held
            incr moved_ends
        }
    }
    dict set chain_flops $chain $order
}

# Find the scan enable after its port buffer, where it reaches the clock gates
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_loads $iterm
    }
}
if {[llength $enable_loads] == 1 && [is_buffer [[[lindex $enable_loads 0] getInst] getMaster]]} {
    set enable_net [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}
puts "scan_stitch: scan enable net [plain_name $enable_net]"

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Place a new cell on the core row nearest a pin; legalization follows
proc place_at_pin {inst bterm} {
    global block
    lassign [port_location $bterm] x y
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove cells that drive nothing any more, and their empty nets
proc remove_dangling {candidates} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $candidates {
            set used 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                    set used 1
                }
            }
            if {$used} {
                lappend kept $inst
                continue
            }
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set changed 1
        }
        set candidates $kept
    }
    return $removed
}

# Stitch each chain: scan input buffer, SI from the previous flop's QN, SE
# from the scan enable, last QN to the scan output's buffer
set buffer_master [[ord::get_db] findMaster $place(port_buffer)]
set old_drivers {}
set new_buffers 0
dict for {chain order} $chain_flops {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_${chain}_port"]
        $in_bterm connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_port_buffer"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $previous
    place_at_pin $buffer $in_bterm
    incr new_buffers

    foreach inst $order {
        move_pin [$inst findITerm SE] $enable_net
        move_pin [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set previous [$output getNet]
    }

    # Drive the scan output from the last flop, through the port's buffer
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    set driver [driver_of $out_net]
    while {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
        lappend old_drivers [$driver getInst]
        set upstream [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$upstream eq "NULL" ? "" : [driver_of $upstream]}]
    }
    if {$driver ne ""} {
        lappend old_drivers [$driver getInst]
    }
    set driver [driver_of $out_net]
    if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
        move_pin [[$driver getInst] findITerm A] $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_port_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        place_at_pin $buffer $out_bterm
        incr new_buffers
    }
}

# Remove the old tie-offs
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
    set driver [driver_of $tie_net]
    if {$driver ne ""} {
        lappend old_drivers [$driver getInst]
    }
}
set removed [remove_dangling [lsort -unique $old_drivers]]
set tie_left [expr {[$block findNet scan_tie_low] ne "NULL"}]
puts "scan_stitch: $new_buffers port buffers added, $removed tie-off cells removed"

# Split a list of {x y iterm} in two along its wider side, until no group
# holds more than the fanout
proc split_groups {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_groups [lrange $sorted $half end] $fanout]]
}

# Buffer a net's loads in levels: each group gets a buffer at its centre,
# and the buffers are grouped again until the driver holds few enough
proc buffer_tree {net master fanout prefix} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[pin_location $iterm] $iterm]
        }
    }
    set count 0
    set level 0
    while {[llength $loads] > $fanout} {
        set next {}
        foreach group [split_groups $loads $fanout] {
            set xs [lmap load $group {lindex $load 0}]
            set ys [lmap load $group {lindex $load 1}]
            set x [expr {int([mean $xs])}]
            set y [expr {int([mean $ys])}]
            set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$count]
            set output [odb::dbNet_create $block ${prefix}_${level}_${count}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr count
        }
        set loads $next
        incr level
    }
    return [list $count $level]
}

# Build the scan enable tree
# scan_en reaches every scan flop and clock gate. It is buffered by area,
# since repair leaves a net of this fanout alone.
lassign [buffer_tree $enable_net [[ord::get_db] findMaster $stitch(enable_buffer)] \
    $stitch(enable_fanout) scan_enable] enable_buffers enable_levels
puts "scan_stitch: scan enable tree of $enable_buffers buffers in $enable_levels levels"

# Legalize the new buffers, then repair the scan enable and long scan wires
# The functional case analysis holds scan_en constant, which hides its load
# from repair, so it is lifted here.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
estimate_parasitics -placement
tee -variable electrical_text -quiet {report_check_types -max_slew -max_capacitance -violators}
set enable_violations [regexp -all -line {^(\S+/SE|scan_en\S*|scan_enable\S*)\s.*VIOLATED} $electrical_text]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]
estimate_parasitics -placement

# Trace a net back through buffers to its port or its first other driver
proc source_of {net} {
    global traced
    if {[info exists traced($net)]} {
        return $traced($net)
    }
    set traced($net) [trace_source $net]
    return $traced($net)
}

proc trace_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [plain_name $bterm]"
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {![is_buffer [[$driver getInst] getMaster]]} {
            return "pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Check each chain from its scan input to its scan output
set broken {}
set enable_missing 0
set lengths [dict create]
set wire_total 0.0
set longest_hop 0.0
dict for {chain order} $chain_flops {
    set expected "port scan_in\[$chain\]"
    set previous {}
    foreach inst $order {
        if {[source_of [[$inst findITerm SI] getNet]] ne $expected} {
            lappend broken "chain $chain at [plain_name $inst]"
        }
        if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} {
            incr enable_missing
        }
        set expected "pin [$inst getName]/QN"
        set here [centre $inst]
        if {$previous ne {}} {
            set hop [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            set wire_total [expr {$wire_total + $hop}]
            set longest_hop [expr {max($longest_hop, $hop)}]
        }
        set previous $here
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    set reached ""
    if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
        set reached [source_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$reached ne $expected} {
        lappend broken "chain $chain at scan_out"
    }
    dict set lengths $chain [llength $order]
}

# Write the chain order for the shift simulation
set chain_file [open [file join $late(flow_dir) reports scan_chains.txt] w]
puts $chain_file "# Scan chains of $design(top): chain, clock, flop count, scan input, scan output,"
puts $chain_file "# then the flops from scan input to scan output, one a line. Each flop takes"
puts $chain_file "# SI from the previous flop's QN, so every flop inverts the shifted bit."
dict for {chain order} $chain_flops {
    puts $chain_file "\nchain $chain [dict get $chain_clock $chain] [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
        puts $chain_file [plain_name $inst]
    }
}
close $chain_file

# Report the chains
puts $report "Scan chains"
puts $report [format "  %-6s %-9s %6s  %-28s %-28s" chain clock flops first last]
set clock_lengths [dict create]
dict for {chain order} $chain_flops {
    set clock [dict get $chain_clock $chain]
    dict lappend clock_lengths $clock [llength $order]
    puts $report [format "  %-6d %-9s %6d  %-28s %-28s" $chain $clock [llength $order] \
        [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
}
puts $report [format "\n  scan flops                 %10d" [llength $scan_flops]]
puts $report [format "  chain wire, flop to flop   %10.0f um (longest hop %.1f um)" $wire_total $longest_hop]
puts $report [format "  port buffers added         %10d" $new_buffers]
puts $report [format "  scan enable buffers        %10d in %d levels" $enable_buffers $enable_levels]
puts $report [format "  tie-off cells removed      %10d" $removed]
puts $report [format "  first stages moved in      %10d" $moved_ends]
puts $report [format "  branch registers last      %10d" $branch_last]

puts $report "\nScan checks"
check_result $report "flops on one clock" [expr {$unclocked == 0 && $mixed == 0}] "$unclocked on no clock, $mixed on two"
check_result $report "chain count" [expr {[dict size $chain_flops] == $scan(chains)}] "[dict size $chain_flops] of $scan(chains)"
set stitched [tcl::mathop::+ {*}[dict values $lengths]]
check_result $report "every flop stitched" [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops]"
set balanced 1
dict for {clock counts} $clock_lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
        set balanced 0
    }
    puts $report "  $clock chains: [lsort -integer -unique $counts] flops"
}
check_result $report "chains balanced per clock" $balanced "within one flop"
set bad_ends 0
dict for {chain order} $chain_flops {
    foreach end {0 end} {
        if {[string match $stitch(first_stage_pattern) [plain_name [lindex $order $end]]]} {
            incr bad_ends
        }
    }
}
check_result $report "no synchronizer at an end" [expr {$bad_ends == 0}] "$bad_ends chain ends on a first stage"
set branch_steps 0
dict for {chain order} $chain_flops {
    set previous_on_branch 0
    foreach inst $order {
        set here [dict exists $on_branch [$inst getId]]
        if {$previous_on_branch && !$here} {
            incr branch_steps
        }
        set previous_on_branch $here
    }
}
check_result $report "no step from the branch into the tree" [expr {$branch_steps == 0}] \
    "$branch_steps chain steps from a crossbar branch register to a tree register; $branch_last branch scan flops last in their chains"
check_result $report "chains traced" [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] == 0 ? "scan_in to scan_out" : [lrange $broken 0 4]}]
check_result $report "scan enable on every flop" [expr {$enable_missing == 0}] "$enable_missing scan flops not on scan_en"
check_result $report "scan enable buffered" [expr {$enable_violations == 0}] \
    "$enable_violations slew or capacitance violations on the scan enable with scan_en switching"
check_result $report "tie-offs removed" [expr {!$tie_left}] [expr {$tie_left ? "scan_tie_low still there" : "scan_tie_low removed"}]
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]
check_stage_setup $report

close $report
finish_stage [late_file 3_stitch.odb]

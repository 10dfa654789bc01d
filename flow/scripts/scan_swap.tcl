# Scan flop swap

source flow/settings.tcl
source flow/scripts/common.tcl

load_stage build/flow/1_floorplan.odb
set block [ord::get_db_block]
set report [open_stage_report 1_scan]

# Find the crossbar port registers before any cell changes
set port_flops [find_port_flops $scan(port_patterns)]

# Hold scan enable and scan input low until the chains are stitched
set tie_master [[ord::get_db] findMaster $design(tie_low)]
set tie_pin [lindex [$tie_master getMTerms] 0]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set tie_pin $mterm
    }
}
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [$tie_pin getName]] connect $tie_net

# Mark the tie net special, so that placement, repair and parasitic estimation
# leave its 25,000 pins alone. Repair otherwise rebuilt its Steiner tree after
# every flop it resized, which held timing-driven placement for over 20
# minutes. The timer still sees the constant.
$tie_net setSpecial

# Swap every plain flop for its scan twin, keeping its name and nets. The
# scan flops have only QN, so a flop with Q gets an inverter on its D input.
set inverter [[ord::get_db] findMaster $design(inverter)]
set swapped [dict create]
set inverted 0
set kept 0
set strong 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq {}} {
        foreach pattern $scan(keep_patterns) {
            if {[string match $pattern $master_name]} {
                incr kept
            }
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {[lsearch -exact $port_flops $inst] >= 0} {
        set twin [scan_twin $master_name $scan(port_flop)]
        incr strong
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    [$flop findITerm CLK] connect [dict get $nets CLK]
    if {[dict exists $nets QN]} {
        [$flop findITerm D] connect [dict get $nets D]
        [$flop findITerm QN] connect [dict get $nets QN]
    } else {
        set d_net [odb::dbNet_create $block "${name}_d_inverted"]
        set invert [odb::dbInst_create $block $inverter "${name}_d_inverter"]
        [$invert findITerm A] connect [dict get $nets D]
        [$invert findITerm Y] connect $d_net
        [$flop findITerm D] connect $d_net
        [$flop findITerm QN] connect [dict get $nets Q]
        incr inverted
    }
    [$flop findITerm SE] connect $tie_net
    [$flop findITerm SI] connect $tie_net
    dict incr swapped "$master_name -> $twin"
}

# Reconnect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set total 0
puts $report "Scan swap"
dict for {pair count} $swapped {
    puts $report [format "  %-48s %6d" $pair $count]
    incr total $count
}
puts $report [format "  %-48s %6d" "swapped in all" $total]
puts $report [format "  %-48s %6d" "crossbar port registers on $scan(port_flop)" $strong]
puts $report [format "  %-48s %6d" "inverters added for flops with Q" $inverted]
puts $report [format "  %-48s %6d" "sequential cells kept (reset synchronizers)" $kept]
puts $report "  scan enable and scan inputs tied low by scan_tie_low until the chains are stitched"

# The stage fails when a swappable flop is left or no crossbar register was found
set left 0
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne {}} {
        incr left
    }
}
puts $report "\nScan checks"
check_result $report "plain flops left" [expr {$left == 0}] $left
set port_outputs 0
foreach bterm [$block getBTerms] {
    foreach pattern $scan(port_patterns) {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            incr port_outputs
            break
        }
    }
}
check_result $report "crossbar registers strong" [expr {$strong == $port_outputs}] "$strong of $port_outputs"

# Check the constraints on the swapped netlist
check_stage_setup $report

close $report
finish_stage build/flow/1_scan.odb

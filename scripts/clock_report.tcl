# Clock insertion, skew and utilization report

# Targets at SS in ps, and the ports and cells that they concern
set limits(clock) clk
set limits(mean_ps) 200
set limits(crossbar_window_ps) {150 190}
set limits(port_window_ps) 55
set limits(crossbar_ports) {xb_sel* xb_sel_valid*}
set limits(constant_ports) {rst_n ring_rst_n scan_en}
set limits(reset_sync_cells) {DFFASRHQN*}

set limits(signoff_config) signoff/sched.toml

set input [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "build/flow/4_cts.odb"}]
set setup [expr {[info exists ::env(CLOCK_REPORT_SETUP)] ? $::env(CLOCK_REPORT_SETUP) : "flow/scripts/timing_setup.tcl"}]
set parasitics [expr {[info exists ::env(CLOCK_REPORT_PARASITICS)] ? $::env(CLOCK_REPORT_PARASITICS) : "placement"}]
set failures 0

proc give_up {message} {
    puts "FAIL clock_report.run $message"
    exit 1
}

proc result {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] clock_report.$name $detail"
    if {!$ok} {
        incr failures
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Apply a limits override, such as a test case
if {[info exists ::env(CLOCK_REPORT_LIMITS)] && $::env(CLOCK_REPORT_LIMITS) ne ""} {
    if {![file exists $::env(CLOCK_REPORT_LIMITS)]} {
        give_up "missing limits file $::env(CLOCK_REPORT_LIMITS)"
    }
    source $::env(CLOCK_REPORT_LIMITS)
    puts "clock_report: limits from $::env(CLOCK_REPORT_LIMITS)"

    # Refuse an override that loosens a target
    lassign $limits(crossbar_window_ps) window_low window_high
    if {$limits(mean_ps) > 200 || $window_low < 150 || $window_high > 190 || $limits(port_window_ps) > 55} {
        give_up "the limits in $::env(CLOCK_REPORT_LIMITS) are looser than the targets"
    }
}
puts "clock_report: $input, parasitics $parasitics"

# Load the database with propagated clocks
foreach file [list $input $setup] {
    if {![file exists $file]} {
        give_up "missing input $file"
    }
}
set ::clock_tree_built 1
if {[catch {read_db $input} message]} {
    give_up "read_db: $message"
}
if {[catch {uplevel #0 [list source $setup]} message]} {
    give_up "timing set-up $setup: $message"
}
if {[info commands ::clock_arrival::latencies] eq ""} {
    give_up "the constraints did not load the clock arrival measure"
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $parasitics
    }
} else {
    give_up "parasitics must be 'placement' or a SPEF file, not '$parasitics'"
}
set block [ord::get_db_block]

# Utilization of the core and of its regions
# The RAM columns set the regions. The west and east sides reach from the
# core edge to the inner RAM column, the centre lies between, and the south
# and north bands below and above the RAM rows. Cells count where their
# centre lies, fill and tap cells aside. RAM area is taken off each region.
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams $inst
    }
}
set regions [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
if {[llength $rams] > 0} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set west_edge [$core xMin]
    set east_edge [$core xMax]
    set low [$core yMax]
    set high [$core yMin]
    foreach ram $rams {
        set box [$ram getBBox]
        if {[$box xMin] + [$box xMax] < 2 * $middle} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    dict set regions west [list [$core xMin] $low $west_edge $high]
    dict set regions centre [list $west_edge $low $east_edge $high]
    dict set regions east [list $east_edge $low [$core xMax] $high]
    dict set regions south [list [$core xMin] [$core yMin] [$core xMax] $low]
    dict set regions north [list [$core xMin] $high [$core xMax] [$core yMax]]
}
set scale [$block getDbUnitsPerMicron]
puts "\nUtilization"
puts [format "  %-8s %10s %10s %8s" region "cells um2" "free um2" "percent"]
dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    set cell_area 0.0
    set ram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set bounds [$inst getBBox]
        if {[$master isBlock]} {
            set overlap_x [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
            set overlap_y [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set ram_area [expr {$ram_area + double($overlap_x) * $overlap_y}]
            }
            continue
        }
        if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
            continue
        }
        set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set free [expr {(double($x1 - $x0) * ($y1 - $y0) - $ram_area) / ($scale * $scale)}]
    set cell_area [expr {$cell_area / ($scale * $scale)}]
    if {$free <= 0} {
        give_up "region $region has no free area"
    }
    puts [format "  %-8s %10.1f %10.1f %7.1f%%" $region $cell_area $free [expr {100.0 * $cell_area / $free}]]
}

# Measure each register's clock arrival, RAMs and clock gates aside
set arrivals [dict create]
dict for {clock clock_pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $clock_pins {
        dict for {corner seconds} $corners {
            dict set arrivals $clock [string map {\\ {}} [sta::get_full_name $pin]] $corner [expr {$seconds * 1e12}]
        }
    }
}
if {[dict size $arrivals] == 0} {
    give_up "no register has a propagated clock"
}

# Report insertion per clock and corner
puts "\nClock insertion at the register clock pins, ps"
puts [format "  %-9s %-6s %7s %8s %8s %8s %8s" clock corner sinks mean min max skew]
set means [dict create]
dict for {clock clock_pins} $arrivals {
    foreach corner {ss ff} {
        set values {}
        dict for {pin corners} $clock_pins {
            if {[dict exists $corners $corner]} {
                lappend values [dict get $corners $corner]
            }
        }
        if {[llength $values] == 0} {
            give_up "no arrival of $clock at corner $corner"
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set means $clock $corner [mean $values]
        puts [format "  %-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] [mean $values] $low $high [expr {$high - $low}]]
        if {$high <= 0.0} {
            give_up "$clock reaches its registers with no insertion at $corner, so the tree is not built"
        }
    }
}
if {![dict exists $means $limits(clock)]} {
    give_up "no register on $limits(clock)"
}

puts "\nSkew as the timer reports it"
tee -variable skew_text -quiet {report_clock_skew -setup}
foreach line [split [string trim $skew_text] "\n"] {
    puts "  $line"
}
puts ""

# Check the mean insertion
set clock_mean [dict get $means $limits(clock) ss]
result [expr {$clock_mean <= $limits(mean_ps)}] mean_insertion \
    [format "%.1f ps at SS on %s, limit %g ps" $clock_mean $limits(clock) $limits(mean_ps)]

# Find the registers in the fan-in of each crossbar port, through at most
# four gates. The reset synchronizer's port copy gates xb_sel_valid, so it
# shows up there too, and it is reported apart from the select registers.
proc registers_behind {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# Clock pin of a register, named as in the arrivals, without the
# netlist's escapes
proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            return [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

set crossbar_registers [dict create]
set crossbar_unclocked [dict create]
set other_registers [dict create]
set crossbar_missing {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    set wanted 0
    foreach pattern $limits(crossbar_ports) {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set selects 0
    foreach inst [registers_behind $bterm] {
        set pin [clock_pin_of $inst]
        set reset_copy 0
        foreach pattern $limits(reset_sync_cells) {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set reset_copy 1
            }
        }
        incr selects [expr {!$reset_copy}]
        if {![dict exists $arrivals $limits(clock) $pin ss]} {
            dict set crossbar_unclocked $pin 1
        } elseif {$reset_copy} {
            dict set other_registers $pin [dict get $arrivals $limits(clock) $pin ss]
        } else {
            dict set crossbar_registers $pin [dict get $arrivals $limits(clock) $pin ss]
        }
    }
    if {$selects == 0} {
        lappend crossbar_missing $name
    }
}
if {[dict size $crossbar_registers] + [dict size $crossbar_unclocked] == 0} {
    give_up "no register found behind $limits(crossbar_ports)"
}
lassign $limits(crossbar_window_ps) window_low window_high
set outside 0
dict for {pin value} $crossbar_registers {
    if {$value < $window_low || $value > $window_high} {
        incr outside
    }
}
set span "none clocked"
if {[dict size $crossbar_registers] > 0} {
    set crossbar_values [dict values $crossbar_registers]
    set span [format "from %.1f to %.1f ps at SS (mean %.1f)" [tcl::mathfunc::min {*}$crossbar_values] \
        [tcl::mathfunc::max {*}$crossbar_values] [mean $crossbar_values]]
}
result [expr {$outside == 0 && [dict size $crossbar_unclocked] == 0 && [llength $crossbar_missing] == 0}] crossbar_insertion \
    [format "%d outside the window of %g to %g ps, %d registers %s, %d without a clock on %s, %d ports without a register" \
        $outside $window_low $window_high [dict size $crossbar_registers] $span \
        [dict size $crossbar_unclocked] $limits(clock) [llength $crossbar_missing]]
foreach name [lrange $crossbar_missing 0 9] {
    puts "  no register behind $name"
}
foreach pin [lrange [dict keys $crossbar_unclocked] 0 9] {
    puts "  no $limits(clock) arrival at $pin"
}
dict for {pin value} $other_registers {
    puts [format "  reset copy in the crossbar output cones: %s at %.1f ps" $pin $value]
}

# Find the registers on port paths, in both directions
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $limits(constant_ports) [get_full_name $port]] < 0} {
        lappend inputs $port
    }
}
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_ports -quiet [get_full_name $pin]] eq ""} {
        dict set port_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_ports -quiet [get_full_name $pin]] eq ""} {
        dict set port_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
    }
}
if {[dict size $port_cells] == 0} {
    give_up "no register on a port path"
}

# Read the registers clocked apart for pin timing
# They are the sign-off configuration's offset list, each entry with its
# reason, and are reported on their own instead of against the window. Only
# * is special in a name, as there.
if {![file exists $limits(signoff_config)]} {
    give_up "missing sign-off configuration $limits(signoff_config)"
}
set config_file [open $limits(signoff_config)]
set offset_patterns {}
set in_offset 0
set in_names 0
foreach line [split [read $config_file] "\n"] {
    if {[regexp {^\s*\[} $line] && !$in_names} {
        set in_offset [regexp {^\s*\[\[timing\.offset\]\]\s*$} $line]
        continue
    }
    if {$in_offset && [regexp {^\s*name\s*=} $line]} {
        set in_names 1
    }
    if {$in_names} {
        foreach {- pattern} [regexp -all -inline {"([^"]*)"} $line] {
            lappend offset_patterns $pattern
        }
        if {[string first "]" [regsub -all {"[^"]*"} $line {}]] >= 0} {
            set in_names 0
        }
    }
}
close $config_file
set offset_cells [dict create]
dict for {cell -} $port_cells {
    foreach pattern $offset_patterns {
        if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $cell]} {
            dict set offset_cells $cell 1
            dict unset port_cells $cell
            break
        }
    }
}
puts "clock_report: [llength $offset_patterns] offset patterns from $limits(signoff_config), [dict size $offset_cells] port registers clocked apart"

# Check the port registers against their clock's mean at each corner
dict for {clock clock_pins} $arrivals {
    foreach corner {ss ff} {
        set average [dict get $means $clock $corner]
        set count 0
        set farthest 0.0
        set worst ""
        dict for {pin corners} $clock_pins {
            if {![dict exists $port_cells [regsub {/[^/]+$} $pin {}]] || ![dict exists $corners $corner]} {
                continue
            }
            incr count
            set distance [expr {abs([dict get $corners $corner] - $average)}]
            if {$distance > $farthest} {
                set farthest $distance
                set worst $pin
            }
        }
        if {$count == 0} {
            continue
        }
        result [expr {$farthest <= $limits(port_window_ps)}] port_registers_${clock}_$corner \
            [format "%.1f ps from the mean of %.1f ps at most, limit %g ps, %d registers, farthest %s" \
                $farthest $average $limits(port_window_ps) $count $worst]
        set offsets {}
        dict for {pin corners} $clock_pins {
            if {[dict exists $offset_cells [regsub {/[^/]+$} $pin {}]] && [dict exists $corners $corner]} {
                lappend offsets [expr {[dict get $corners $corner] - $average}]
            }
        }
        if {[llength $offsets] > 0} {
            puts [format "  %s %s: %d registers clocked apart, %.1f to %.1f ps from the mean" $clock $corner \
                [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
}

puts "clock_report: $failures failed"
exit [expr {$failures > 0}]

# Procedures shared by the stages after placement

proc late_file {name} {
    global late
    return [file join $late(flow_dir) $name]
}

proc open_late_report {name} {
    global late
    file mkdir [file join $late(flow_dir) reports]
    return [open [file join $late(flow_dir) reports $name.rpt] w]
}

# Read a checkpoint after the clock tree, with propagated clocks and the port
# budgets taken from the tree's mean arrival
proc load_routed_stage {odb} {
    set ::clock_tree_built 1
    load_stage $odb
}

# Plain name of a database object, without the netlist's escapes
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc is_buffer {master} {
    return [string match BUF* [$master getName]]
}

# Worst slack of one corner over every path group, in ps
proc corner_worst_slack {min_max corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Setup and hold per corner, in ps
proc report_corner_timing {report title} {
    puts $report "\n$title"
    puts $report [format "  %-6s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {ss ff} {
        puts $report [format "  %-6s %12.1f %14.1f %12.1f %14.1f" $corner \
            [corner_worst_slack max $corner] [total_negative_slack_ps max $corner] \
            [corner_worst_slack min $corner] [total_negative_slack_ps min $corner]]
    }
    puts [format "TIMING %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %.1f ps at SS" $title \
        [corner_worst_slack max ss] [corner_worst_slack min ff] [corner_worst_slack min ss]]
}

# Clock arrival at every register clock pin, in ps, as
# {clock {pin {corner ps}}}, by the sign-off's own latency measure. Clock
# gates and the RAMs are no registers there. Pin names are plain, without
# the netlist's escapes.
proc clock_arrivals {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict set found $clock [string map {\\ {}} [sta::get_full_name $pin]] $corner [expr {$seconds * 1e12}]
            }
        }
    }
    return $found
}

# Rising clock arrival at one pin, in ps, as {clock {corner ps}}. The timer
# must be up to date, as after sta::worst_slack_cmd.
proc pin_arrival {pin} {
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner seconds} $corners {
            dict set found $clock $corner [expr {$seconds * 1e12}]
        }
    }
    return $found
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Every register behind an output port, through a few gates
proc port_cone_registers {bterm} {
    set frontier [list [$bterm getNet]]
    set found {}
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

# Crossbar registers by egress port
# They include the reset copy that gates each xb_sel_valid beside its pin.
# A register in the cones of several egress ports, such as a reset copy that
# synthesis has merged, is listed once, under the first port that reaches it,
# so that it hangs on exactly one tap and is counted once.
proc crossbar_registers {} {
    set found [dict create]
    set listed [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [plain_name $bterm]
        if {[regexp {^xb_sel\[(\d+)\]$} $name -> bit]} {
            set egress [expr {$bit / 4}]
        } elseif {![regexp {^xb_sel_valid\[(\d+)\]$} $name -> egress]} {
            continue
        }
        set insts [port_cone_registers $bterm]
        if {[llength $insts] == 0} {
            error "no register behind $name"
        }
        foreach inst $insts {
            if {![dict exists $listed $inst]} {
                dict set listed $inst $egress
                dict lappend found $egress $inst
            }
        }
    }
    return $found
}

# Registers that each beat input reaches through logic, by egress port
proc beat_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    for {set port 0} {$port < 16} {incr port} {
        set bterm [$block findBTerm "xb_beat_sent\[$port\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on xb_beat_sent\[$port\]"
        }
        set nets [list [$bterm getNet]]
        set seen [dict create]
        set registers {}
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getId]]} {
                    continue
                }
                dict set seen [$inst getId] 1
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {![string match ICG* [$master getName]]} {
                        lappend registers $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
            if {[dict size $seen] > 5000} {
                error "the fanout of xb_beat_sent\[$port\] runs past 5000 cells"
            }
        }
        dict set found $port $registers
    }
    return $found
}

# Registers that the tree stage puts on the crossbar branch: the crossbar
# registers, and the registers behind a beat that sit on the clock port's
# own net (registers behind a clock gate keep their gated branch). Returns a
# dict of database instance ids. The scan stitch reads it before the tree
# exists, when the clock port's net is the same as the tree stage finds it.
proc branch_registers {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set found [dict create]
    dict for {egress insts} [crossbar_registers] {
        foreach inst $insts {
            dict set found [$inst getId] $inst
        }
    }
    dict for {egress insts} [beat_registers] {
        foreach inst $insts {
            if {[dict exists $found [$inst getId]]} {
                continue
            }
            if {[[$inst findITerm CLK] getNet] eq $clock_net} {
                dict set found [$inst getId] $inst
            }
        }
    }
    return $found
}

# Same cell in SLVT
proc slvt_master {master} {
    set name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {_ASAP7_75t_SL}]
    set twin [[ord::get_db] findMaster $name]
    return [expr {$twin eq "NULL" ? $master : $twin}]
}

# Registers on port paths: those that input ports reach and those that reach
# output ports through logic. Clock ports and scan_en, which the case
# analysis holds, are left out.
proc port_register_pins {} {
    set block [ord::get_db_block]
    set skip {scan_en}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skip [get_full_name $source]
        }
    }
    set registers [dict create]
    foreach direction {INPUT OUTPUT} {
        set frontier {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq $direction && [plain_name $bterm] ni $skip && [$bterm getNet] ne "NULL"} {
                lappend frontier [$bterm getNet]
            }
        }
        set visited [dict create]
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $visited $inst]} {
                        continue
                    }
                    dict set visited $inst 1
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        dict set registers [plain_name $inst] 1
                        continue
                    }
                    if {[$master isBlock]} {
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set found [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$found && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict keys $registers]
}

# Insertion per clock and corner, the crossbar registers, the port registers'
# distance from the mean and the RAM clock pins
proc report_clock_insertion {report} {
    global cts design
    set arrivals [clock_arrivals]
    set crossbar_names {}
    dict for {egress insts} [crossbar_registers] {
        foreach inst $insts {
            lappend crossbar_names [plain_name $inst]/CLK
        }
    }
    set port_cells [dict create]
    set offset_cells [dict create]
    foreach name [port_register_pins] {
        set offset 0
        foreach pattern $cts(offset_registers) {
            if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]} {
                set offset 1
            }
        }
        dict set [expr {$offset ? "offset_cells" : "port_cells"}] $name 1
    }
    puts $report "\nClock insertion, ps"
    puts $report [format "  %-9s %-6s %7s %8s %8s %8s %8s" clock corner sinks mean min max spread]
    set figures [dict create]
    dict for {clock pins} $arrivals {
        foreach corner {ss ff} {
            set values {}
            set crossbar_values {}
            set port_values {}
            set offset_values {}
            dict for {pin corners} $pins {
                if {![dict exists $corners $corner]} {
                    continue
                }
                set value [dict get $corners $corner]
                lappend values $value
                if {$pin in $crossbar_names} {
                    lappend crossbar_values $value
                }
                set cell [regsub {/[^/]+$} $pin {}]
                if {[dict exists $port_cells $cell]} {
                    lappend port_values $value
                } elseif {[dict exists $offset_cells $cell]} {
                    lappend offset_values $value
                }
            }
            if {[llength $values] == 0} {
                continue
            }
            set average [mean $values]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $report [format "  %-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $average $low $high [expr {$high - $low}]]
            dict set figures $clock $corner mean $average
            if {[llength $crossbar_values]} {
                dict set figures $clock $corner crossbar [list [tcl::mathfunc::min {*}$crossbar_values] [mean $crossbar_values] [tcl::mathfunc::max {*}$crossbar_values] [llength $crossbar_values]]
            }
            set farthest 0.0
            foreach value $port_values {
                set farthest [expr {max($farthest, abs($value - $average))}]
            }
            dict set figures $clock $corner port [list [llength $port_values] $farthest]
            set farthest 0.0
            foreach value $offset_values {
                set farthest [expr {max($farthest, abs($value - $average))}]
            }
            dict set figures $clock $corner offset [list [llength $offset_values] $farthest]
        }
    }

    puts $report "\nCrossbar and port registers, ps"
    dict for {clock corners} $figures {
        dict for {corner values} $corners {
            if {[dict exists $values crossbar]} {
                lassign [dict get $values crossbar] low average high count
                puts $report [format "  %-9s %-3s crossbar registers %3d: min %.1f, mean %.1f, max %.1f" $clock $corner $count $low $average $high]
            }
            lassign [dict get $values port] count farthest
            puts $report [format "  %-9s %-3s port registers %5d: farthest %.1f from the mean" $clock $corner $count $farthest]
            lassign [dict get $values offset] count farthest
            if {$count > 0} {
                puts $report [format "  %-9s %-3s offset registers %3d: farthest %.1f from the mean" $clock $corner $count $farthest]
            }
        }
    }

    puts $report "\nRAM clock pins against their ingress unit's registers at SS, ps"
    set unit_values [dict create]
    dict for {pin corners} [dict get $arrivals clk] {
        if {[regexp {^u_ingress_gen\[(\d+)\]\.} $pin -> port] && [dict exists $corners ss]} {
            dict lappend unit_values $port [dict get $corners ss]
        }
    }
    set worst_ram 0.0
    set unclocked_rams 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $design(ram_master)} {
            continue
        }
        regexp {\[(\d+)\]} [plain_name $inst] -> port
        set unit [mean [dict get $unit_values $port]]
        foreach pin {rclk wclk} {
            set arrival [pin_arrival [get_pins [plain_name $inst]/$pin]]
            if {![dict exists $arrival clk ss]} {
                incr unclocked_rams
                puts $report [format "  RAM %2d %s unclocked" $port $pin]
                continue
            }
            set value [dict get $arrival clk ss]
            set worst_ram [expr {max($worst_ram, abs($value - $unit))}]
            puts $report [format "  RAM %2d %s %8.1f  unit %8.1f  difference %6.1f" $port $pin $value $unit [expr {$value - $unit}]]
        }
    }

    puts $report "\nSkew as the timer reports it"
    tee -variable skew_text -quiet {report_clock_skew -setup}
    foreach line [split [string trim $skew_text] "\n"] {
        puts $report "  $line"
    }

    # The insertion and crossbar targets are reported here and judged by the
    # clock report among the project's own checks, so that a miss does not
    # stop the flow. Port registers near the mean are sign-off's rule.
    puts $report "\nClock tree targets"
    set clk [dict get $figures clk ss]
    lassign {0 0 0 0} low average high count
    if {[dict exists $clk crossbar]} {
        lassign [dict get $clk crossbar] low average high count
    }
    puts $report [format "  mean insertion at SS        %.1f ps, target %d" [dict get $clk mean] $cts(mean_limit)]
    puts $report [format "  crossbar registers at SS    %d at %.1f to %.1f ps, target window %s" $count $low $high $cts(crossbar_window)]
    check_result $report "crossbar registers found" [expr {$count > 0 && $count == [llength $crossbar_names]}] \
        "$count of [llength $crossbar_names] clocked"
    set farthest 0.0
    dict for {clock corners} $figures {
        dict for {corner values} $corners {
            set farthest [expr {max($farthest, [lindex [dict get $values port] 1])}]
        }
    }
    check_result $report "port registers near the mean" [expr {$farthest <= $cts(port_register_window)}] \
        [format "%.1f ps at worst, limit %d" $farthest $cts(port_register_window)]
    check_result $report "RAM clock pins" [expr {$unclocked_rams == 0}] \
        [format "%d unclocked, %.1f ps from their unit at worst" $unclocked_rams $worst_ram]
    puts [format "CLOCK mean %.1f ps, crossbar %.1f to %.1f ps, port registers within %.1f ps, RAMs within %.1f ps" \
        [dict get $clk mean] $low $high $farthest $worst_ram]
}

# Stream the layout with KLayout: the database's DEF with the cells' GDS, the
# platform's layer map and pin datatypes. The RAM has no layout and stays an
# empty cell, a black box.
proc stream_gds {def gds} {
    global design finish
    set platform $design(platform)
    set folder [file dirname [file normalize $def]]
    set technology [file join $folder klayout.lyt]
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    set layouts {}
    foreach flavour $::vt_flavours {
        set tag [dict get {LVT L RVT R SLVT SL} $flavour]
        lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        lappend layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
    }
    lappend lefs $platform/lef/$design(ram_master).lef

    # Write the technology with LEF paths from the DEF's folder, since KLayout
    # reads them from there and silently drops the vias otherwise
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $platform/KLayout/asap7.lyt --output $technology \
        --lef-files {*}$lefs --reference-dir $folder
    set ::env(GDS_ALLOW_EMPTY) [join $finish(empty_cells) |]
    set log [file rootname $gds]_stream.log
    set failed [catch {
        exec klayout -zz -rd design_name=$design(top) -rd in_def=[file normalize $def] \
            -rd in_files=[join $layouts] -rd seal_file= -rd out_file=[file normalize $gds] \
            -rd tech_file=$technology -rd layer_map= \
            -r $::env(FLOW_HOME)/util/def2stream.py >& $log
    } message]
    set text [read [set channel [open $log]]]
    close $channel
    set errors [regexp -all {\[ERROR\]} $text]
    set warnings [regexp -all -line {^.*[Ww]arning.*$} $text]
    return [list [expr {!$failed && $errors == 0 && [file exists $gds]}] $errors $warnings $log]
}

# Pins over their slew limit, from the timer's own report, read line by line
# so that a line it cannot read stops the stage
proc slew_violators {file} {
    report_check_types -max_slew -violators -no_line_splits > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)$} $line match pin]} {
            error "slew_violators: line of $file not understood: $line"
        }
        if {$pin ni $found} {
            lappend found $pin
        }
    }
    return $found
}

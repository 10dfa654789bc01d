# Procedures shared by the stages

proc open_stage_report {name} {
    file mkdir build/flow/reports
    return [open build/flow/reports/$name.rpt w]
}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {int(round($value * $scale))}]
}

proc master_area {master} {
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
}

# Read the libraries, the constraints and, without a database, the netlist.
# The timer's not-found warnings in that output count the constraints that
# match nothing.
proc read_timing_setup {} {
    global design unmatched_constraints setup_log
    uplevel #0 [list tee -variable setup_log [list uplevel #0 [list source $design(timing_setup)]]]
    set unmatched_constraints [regexp -all {STA-03(49|51|54|61|63|66)\]} $setup_log]
}

proc load_stage {odb} {
    read_db $odb
    read_timing_setup
}

# Record a failed check and stop the stage after its checkpoint
proc check_result {report name ok detail} {
    global check_failures
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    puts $report [format "  %-4s %-28s %s" $verdict $name $detail]
    puts [format "CHECK %-4s %-28s %s" $verdict $name $detail]
    if {!$ok} {
        lappend check_failures $name
    }
}

# A stage whose checks failed writes its database beside the checkpoint, for
# a look, and stops with an error so that no later stage builds on it
proc finish_stage {odb} {
    global check_failures
    set failed [expr {[info exists check_failures] && [llength $check_failures] > 0}]
    set lenient [expr {[info exists ::env(FLOW_CHECKS)] && $::env(FLOW_CHECKS) eq "warn"}]
    if {$failed && !$lenient} {
        write_db [file rootname $odb]-failed.odb
        puts "Stage checks failed: $check_failures"
        exit 1
    }
    write_db $odb
}

# Constraints: every endpoint constrained, every name in the SDC found
proc check_stage_setup {report} {
    global unmatched_constraints
    puts $report "\nConstraint checks"
    tee -variable setup_text -quiet { check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops }
    set unconstrained 0
    regexp {(\d+) unconstrained endpoints?} $setup_text -> unconstrained
    set unclocked 0
    regexp {(\d+) register/latch pins? with no clock} $setup_text -> unclocked
    check_result $report "unconstrained endpoints" [expr {$unconstrained == 0}] $unconstrained
    check_result $report "unclocked registers" [expr {$unclocked == 0}] $unclocked
    check_result $report "constraints matching nothing" [expr {$unmatched_constraints == 0}] $unmatched_constraints
    if {[string trim $setup_text] ne ""} {
        puts $report [string trim $setup_text]
    }
}

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart
proc check_macros {report} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set bad {}
    foreach inst $macros {
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            lappend bad "[$inst getName] not fixed ($status)"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend bad "[$inst getName] outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend bad "[$inst getName] off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    puts $report "\nMacro checks"
    check_result $report "macros legal" [expr {[llength $bad] == 0}] "[llength $macros] macros"
    foreach line $bad {
        puts $report "    $line"
    }
}

# Supplies: every supply pin on its net, each net's grid connected. Before
# legalization the cells sit off their rails, so only the grid itself is
# checked then.
proc check_supplies {report {placed_cells 1}} {
    set block [ord::get_db_block]
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
            }
        }
    }
    puts $report "\nSupply checks"
    check_result $report "supply pins connected" [expr {$open_pins == 0}] "$open_pins open"
    set options [expr {$placed_cells ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        set failed [catch {check_power_grid -net $net {*}$options} message]
        check_result $report "power grid $net" [expr {!$failed}] [expr {$failed ? $message : "connected"}]
    }
}

# Flops that drive the named output ports through at most a few gates
proc find_port_flops {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        if {[lsearch -exact $found $inst] < 0 && [string match *HQ* [$master getName]] && ![string match *ASR* [$master getName]]} {
                            lappend found $inst
                        }
                        continue
                    }
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

proc value_of {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return 0.0
}

# Scan twin of a flop master in the same flavour, or nothing
proc scan_twin {master_name {drive {}}} {
    global scan
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
        return {}
    }
    set swap_map [dict create {*}$scan(swap)]
    if {![dict exists $swap_map $base]} {
        return {}
    }
    if {$drive ne {}} {
        return $drive$flavour
    }
    return [dict get $swap_map $base]$flavour
}

# Worst slack and total negative slack in ps, of one scene or of all. The
# timer returns seconds, while path properties come in the SDC's ps.
proc worst_slack_ps {min_max {scene {}}} {
    if {$scene eq {}} {
        return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
    }
    set paths [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

proc total_negative_slack_ps {min_max {scene {}}} {
    if {$scene eq {}} {
        return [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

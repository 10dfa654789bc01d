# Floorplan and scan check

source flow/settings.tcl

# Targets of the specification's floorplan
set target_utilization 0.50
set target_aspect 1.5
set utilization_tolerance 0.02
set aspect_tolerance 0.005
set top_signal_layer M7

set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/flow/1_scan.odb"}]
puts "check_floorplan: placed design $placed_db, floorplan $floorplan_db"

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc area {master} {
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
}

proc layer_order {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

read_db $placed_db
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization of the floorplan after scan swap, before any repair
set floorplan_block [[[odb::read_db [odb::dbDatabase_create] $floorplan_db] getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$cell_area * $scale * $scale / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "floorplan utilization" \
    [format "%.1f%% of the core at floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
result [expr {$floorplan(utilization) == $target_utilization}] "utilization setting" \
    "floorplan(utilization) is $floorplan(utilization)"

# Die aspect, height over width
set aspect [expr {[$die dy] / double([$die dx])}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] "die aspect" \
    [format "%.4f (%.3f x %.3f um), target %.1f" $aspect [expr {[$die dx] / double($scale)}] [expr {[$die dy] / double($scale)}] $target_aspect]
result [expr {$floorplan(aspect) == $target_aspect}] "aspect setting" "floorplan(aspect) is $floorplan(aspect)"

# RAMs: keep-out free of rows and cells, pin edge toward the port's own channel
lassign $floorplan(ram_halo) halo_x halo_y
set halo_x [expr {round($halo_x * $scale)}]
set halo_y [expr {round($halo_y * $scale)}]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design(ram_master)} {
        lappend rams $inst
    }
}
result [expr {[llength $rams] == 16}] "RAM count" "[llength $rams] of $design(ram_master)"
result [expr {$halo_x > 0 && $halo_y > 0}] "keep-out setting" "floorplan(ram_halo) is $floorplan(ram_halo)"

set intruders 0
set row_overlaps 0
set facing_wrong {}
set ram_of_port [dict create]
foreach ram $rams {
    set box [$ram getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr row_overlaps
        }
    }
    regexp {\[(\d+)\]} [string map {\\ {}} [$ram getName]] -> port
    dict set ram_of_port $port $ram

    # Mean position of the signal pins, against the RAM's centre
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$ram getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pin_count
        }
    }
    set pin_x [expr {$pin_x / $pin_count}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set expected [expr {$port < 8 ? "west" : "east"}]
    set facing [expr {$pin_x < $centre ? "west" : "east"}]
    set side [expr {$centre < ([$die xMin] + [$die xMax]) / 2.0 ? "west" : "east"}]
    if {$facing ne $expected || $side ne $expected} {
        lappend facing_wrong "port $port on the $side side facing $facing"
    }
}
# Cells are held to the keep-outs only once they sit on rows. After global
# placement they float, and the rows alone show that no legal site lies in a
# keep-out; the detailed placement is checked by the flow's own target.
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [[$row getBBox] yMin] 1
}
set floating 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
        incr floating
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || $floating > 0} {
        continue
    }
    set cell [$inst getBBox]
    foreach ram $rams {
        set box [$ram getBBox]
        if {[$cell xMin] < [$box xMax] + $halo_x && [$cell xMax] > [$box xMin] - $halo_x &&
            [$cell yMin] < [$box yMax] + $halo_y && [$cell yMax] > [$box yMin] - $halo_y} {
            incr intruders
        }
    }
}
if {$floating > 0} {
    result [expr {$row_overlaps == 0}] "RAM keep-outs" "$row_overlaps rows inside the keep-outs; cells not judged, $floating are off the rows (global placement)"
} else {
    result [expr {$row_overlaps == 0 && $intruders == 0}] "RAM keep-outs" "$row_overlaps rows and $intruders cells inside the keep-outs"
}
result [expr {[llength $facing_wrong] == 0}] "RAM orientation" \
    [expr {[llength $facing_wrong] == 0 ? "every pin edge faces its port's side and channel" : [join $facing_wrong ", "]}]

# Pins: each interface on its edge, each ingress port beside its RAM row
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set edge_rules {
    {^xb_}                              south
    {^(clk|rst_n)$}                     south
    {^(cr_|ring_|scan_|core_ready$)}    north
}
set misplaced {}
set out_of_band {}
set high_pins {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set edge [edge_of $bterm]
    set expected ""
    if {[regexp {^ing_([a-z_]+)\[(\d+)\]$} $name -> field bit]} {
        set widths {valid 1 ready 1 queue 6 desc 64 gnt_valid 1 gnt_queue 6 gnt_handle 40}
        set port [expr {$bit / [dict get $widths $field]}]
        set expected [expr {$port < 8 ? "west" : "east"}]

        # The band runs halfway to the next RAM row of the same column
        set ram_box [[dict get $ram_of_port $port] getBBox]
        set gap [$die dy]
        foreach other $rams {
            set other_box [$other getBBox]
            if {[$other_box xMin] == [$ram_box xMin] && [$other_box yMin] != [$ram_box yMin]} {
                set gap [expr {min($gap, max([$other_box yMin] - [$ram_box yMax], [$ram_box yMin] - [$other_box yMax]))}]
            }
        }
        set reach [expr {$gap / 2 + $scale / 10}]
        set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
        if {$pin_y < [$ram_box yMin] - $reach || $pin_y > [$ram_box yMax] + $reach} {
            lappend out_of_band $name
        }
    } else {
        foreach {pattern side} $edge_rules {
            if {[regexp $pattern $name]} {
                set expected $side
                break
            }
        }
    }
    incr port_count
    if {$expected eq "" || $edge ne $expected} {
        lappend misplaced "$name on $edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_order [[$box getTechLayer] getName]] > [layer_order $top_signal_layer]} {
                lappend high_pins $name
            }
        }
    }
}
result [expr {[llength $misplaced] == 0}] "pin edges" \
    [expr {[llength $misplaced] == 0 ? "$port_count ports on their interface's edge" : [join [lrange $misplaced 0 9] ", "]}]
result [expr {[llength $out_of_band] == 0}] "ingress pin bands" \
    [expr {[llength $out_of_band] == 0 ? "every ingress port beside its RAM row" : "[llength $out_of_band] outside: [join [lrange $out_of_band 0 9] {, }]"}]

# Clock and reset near the centre of the south edge
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set far {}
foreach name {clk rst_n} {
    set box [[$block findBTerm $name] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) > 0.05 * [$die dx]} {
        lappend far $name
    }
}
result [expr {[llength $far] == 0}] "clock pins central" [expr {[llength $far] == 0 ? "clk and rst_n within 5% of the centre" : "off centre: $far"}]

# Scan: every flop but the reset synchronizers a scan flop, port registers strong
set plain 0
set scan_flops 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
        incr scan_flops
    } elseif {[regexp {^DFFASRHQN} $master_name]} {
        incr kept
    } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
        incr plain
    }
}
result [expr {$plain == 0 && $scan_flops > 0}] "scan flops" "$scan_flops scan flops, $plain plain flops, $kept reset synchronizer flops"

set weak {}
foreach bterm [$block getBTerms] {
    if {![regexp {^xb_sel(_valid)?\[} [string map {\\ {}} [$bterm getName]]]} {
        continue
    }
    # Search back from the port through its buffers and gates for the register
    set registers {}
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend registers [[$inst getMaster] getName]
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
    set strong [llength [lsearch -all $registers SDFHx4*]]
    set other_scan [expr {[llength [lsearch -all $registers SDFH*]] - $strong}]
    if {$strong == 0 || $other_scan > 0} {
        lappend weak [$bterm getName]
    }
}
result [expr {[llength $weak] == 0}] "crossbar registers" \
    [expr {[llength $weak] == 0 ? "every xb_sel and xb_sel_valid register is an SDFHx4" : "[llength $weak] not: [lrange $weak 0 5]"}]

# Scan chains, once stitched
set tie [$block findNet scan_tie_low]
if {$tie ne "NULL" && [llength [$tie getITerms]] > 1} {
    puts "NOTE scan chains: not stitched yet, [expr {[llength [$tie getITerms]] - 1}] scan pins held low by scan_tie_low"
} else {
    set chains 0
    set lengths {}
    for {set chain 0} {$chain < $scan(chains)} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set reached 0
        while {$net ne "NULL" && $length < 100000} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set mterm [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$mterm eq "SI"} {
                    incr length
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            foreach other [$net getBTerms] {
                if {[string map {\\ {}} [$other getName]] eq "scan_out\[$chain\]"} {
                    set reached 1
                }
            }
            if {$reached} {
                break
            }
            set net $next
        }
        if {$reached && $length > 0} {
            incr chains
        }
        lappend lengths $length
    }
    result [expr {$chains == $scan(chains)}] "scan chains" "$chains of $scan(chains) chains from scan_in to scan_out, lengths $lengths"
}

# Router settings keep signals at or below M7
set top_layers {}
foreach name {signal_layers clock_layers} {
    lappend top_layers [lindex $route($name) end]
}
set too_high 0
foreach layer $top_layers {
    if {[layer_order $layer] > [layer_order $top_signal_layer]} {
        set too_high 1
    }
}
result [expr {!$too_high && [llength $high_pins] == 0}] "routing layers" \
    "signals on $route(signal_layers), clocks on $route(clock_layers), [llength $high_pins] pins above $top_signal_layer"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]

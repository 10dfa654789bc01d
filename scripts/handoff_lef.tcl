# Hand-off abstract against the routed database

set lef_file $::env(HANDOFF_LEF)
set database $::env(HANDOFF_LEF_DB)
puts "handoff_lef: $lef_file against $database"

set failures 0
proc result {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] handoff_lef.$name $detail"
    if {!$ok} {
        incr failures
    }
}

# Read the abstract
# Coordinates are kept in nm, as integers, so that shapes compare exactly.
proc nm {value} {
    return [expr {int(round($value * 1000))}]
}

set size {}
set pins [dict create]
set obstructions [dict create]
set section ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        set size [list [nm $width] [nm $height]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section pin
        dict set pins $pin direction ""
        dict set pins $pin use ""
        dict set pins $pin shapes {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {$section eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
        dict set pins $pin use $use
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set current_layer $layer
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set box [list $current_layer [nm $x0] [nm $y0] [nm $x1] [nm $y1]]
        if {$section eq "pin"} {
            dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end $box]
        } elseif {$section eq "obstruction"} {
            dict lappend obstructions $current_layer [lrange $box 1 end]
        }
    }
}
close $channel
puts "handoff_lef: [dict size $pins] pins, obstructions on [join [lsort [dict keys $obstructions]] { }]"

# Read the database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
proc to_nm {value} {
    global scale
    return [expr {int(round($value * 1000.0 / $scale))}]
}

# Compare the size
set die [$block getDieArea]
set die_size [list [to_nm [expr {[$die xMax] - [$die xMin]}]] [to_nm [expr {[$die yMax] - [$die yMin]}]]]
result [expr {$size eq $die_size}] size "LEF [join $size { by }] nm, die [join $die_size { by }] nm"

# Compare the pin names, directions and uses
set database_pins [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [to_nm [$box xMin]] [to_nm [$box yMin]] [to_nm [$box xMax]] [to_nm [$box yMax]]]
        }
    }
    dict set database_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $shapes $bterm]
}
set lef_names [lsort [dict keys $pins]]
set database_names [lsort [dict keys $database_pins]]
set only_lef {}
foreach name $lef_names {
    if {![dict exists $database_pins $name]} {
        lappend only_lef $name
    }
}
set only_database {}
foreach name $database_names {
    if {![dict exists $pins $name]} {
        lappend only_database $name
    }
}
result [expr {[llength $only_lef] == 0 && [llength $only_database] == 0}] pin_names \
    "[llength $lef_names] in the LEF, [llength $database_names] in the database, [llength $only_lef] only in the LEF, [llength $only_database] only in the database [lrange [concat $only_lef $only_database] 0 3]"

set wrong_kind {}
dict for {name values} $database_pins {
    if {![dict exists $pins $name]} {
        continue
    }
    lassign $values io_type sig_type
    set use [expr {$sig_type in {POWER GROUND CLOCK} ? $sig_type : "SIGNAL"}]
    if {[dict get $pins $name direction] ne $io_type || [dict get $pins $name use] ni [list $use SIGNAL]} {
        lappend wrong_kind "$name ([dict get $pins $name direction] [dict get $pins $name use], database $io_type $sig_type)"
    }
}
result [expr {[llength $wrong_kind] == 0}] pin_directions "[llength $wrong_kind] pins differ [lrange $wrong_kind 0 3]"

# Compare the pin shapes
set wrong_shape {}
set shape_count 0
dict for {name values} $database_pins {
    if {![dict exists $pins $name]} {
        continue
    }
    set lef_shapes [lsort [dict get $pins $name shapes]]
    set database_shapes [lsort [lindex $values 2]]
    incr shape_count [llength $database_shapes]
    if {$lef_shapes ne $database_shapes} {
        lappend wrong_shape $name
    }
}
result [expr {[llength $wrong_shape] == 0}] pin_shapes "$shape_count shapes, [llength $wrong_shape] pins differ [lrange $wrong_shape 0 5]"

# Check that every pin lies on the die edge
set off_edge {}
lassign [list [to_nm [$die xMin]] [to_nm [$die yMin]] [to_nm [$die xMax]] [to_nm [$die yMax]]] die_x0 die_y0 die_x1 die_y1
dict for {name values} $pins {
    if {[dict get $values use] in {POWER GROUND}} {
        continue
    }
    foreach shape [dict get $values shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 != $die_x0 && $y0 != $die_y0 && $x1 != $die_x1 && $y1 != $die_y1} {
            lappend off_edge $name
        }
    }
}
result [expr {[llength $off_edge] == 0}] pin_edges "[llength $off_edge] signal pin shapes off the die edge [lrange $off_edge 0 3]"

# Check each pin shape on its own net
# A signal pin's net must have a routed point inside the shape on its
# layer, and a supply pin's shape must be a special wire of its own net.
set decoder [odb::dbWireDecoder]
set unreached {}
dict for {name values} $pins {
    if {![dict exists $database_pins $name]} {
        continue
    }
    set net [[lindex [dict get $database_pins $name] 3] getNet]
    if {$net eq "NULL"} {
        lappend unreached "$name (no net)"
        continue
    }
    if {[dict get $values use] in {POWER GROUND}} {
        set special {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                lappend special [list [[$box getTechLayer] getName] [to_nm [$box xMin]] [to_nm [$box yMin]] [to_nm [$box xMax]] [to_nm [$box yMax]]]
            }
        }
        foreach shape [dict get $values shapes] {
            if {$shape ni $special} {
                lappend unreached "$name $shape"
            }
        }
        continue
    }
    set points {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode in {4 5}} {
                lassign [$decoder getPoint] x y
                lappend points [list [[$decoder getLayer] getName] [to_nm $x] [to_nm $y]]
            }
        }
    }
    foreach shape [dict get $values shapes] {
        lassign $shape layer x0 y0 x1 y1
        set reached 0
        foreach point $points {
            lassign $point point_layer x y
            if {$point_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend unreached "$name on [$net getName]"
        }
    }
}
odb::delete_dbWireDecoder $decoder
result [expr {[llength $unreached] == 0}] pin_nets "[llength $unreached] pin shapes not on their own net [lrange $unreached 0 3]"

# Check the supply pins
set supply_layers {}
dict for {name values} $pins {
    if {[dict get $values use] in {POWER GROUND}} {
        foreach shape [dict get $values shapes] {
            lappend supply_layers [lindex $shape 0]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq "M9"}] supply_pins "supply pins on [join $supply_layers { }]"

# Compare the obstructed layers with the layers that hold metal
# The block has metal on a layer where a net is routed or a supply is drawn
# on it, or where a cell or a RAM has shapes on it.
set metal_layers [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict set metal_layers [[$box getTechLayer] getName] 1
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {4 5}} {
            dict set metal_layers [[$decoder getLayer] getName] 1
        }
    }
}
odb::delete_dbWireDecoder $decoder
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    foreach obstruction [$master getObstructions] {
        dict set metal_layers [[$obstruction getTechLayer] getName] 1
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set metal_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set routing_metal {}
foreach layer [dict keys $metal_layers] {
    if {[[$tech findLayer $layer] getType] eq "ROUTING"} {
        lappend routing_metal $layer
    }
}
set routing_metal [lsort $routing_metal]
set obstructed {}
foreach layer [dict keys $obstructions] {
    if {[[$tech findLayer $layer] getType] eq "ROUTING"} {
        lappend obstructed $layer
    }
}
set obstructed [lsort $obstructed]
result [expr {$routing_metal eq $obstructed}] obstruction_layers "obstructed [join $obstructed { }], metal on [join $routing_metal { }]"

# Report how much of each layer is blocked
set die_area [expr {double($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
foreach layer $obstructed {
    set area 0.0
    foreach box [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set share [expr {100.0 * $area / $die_area}]
    puts [format "handoff_lef: %-3s %6d obstructions over %5.1f%% of the die" $layer [llength [dict get $obstructions $layer]] $share]
}

# Stop with an error when a comparison failed
puts "handoff_lef: $failures comparisons failed"
exit [expr {$failures > 0}]

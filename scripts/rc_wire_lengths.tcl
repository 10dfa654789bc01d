# Routed wire length per layer

# Walk each net's wire and add up its segments on every layer, in um
proc routed_wire_lengths {file layers} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set decoder [odb::dbWireDecoder]
    set channel [open $file w]
    puts $channel "# net total $layers"
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set lengths [dict create]
        foreach layer $layers {
            dict set lengths $layer 0
        }
        set last ""
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]

            # Stop at the end, start afresh on a new path, count a point
            if {$opcode == 12} {
                break
            }
            if {$opcode in {0 1 2 3}} {
                set last ""
                continue
            }
            if {$opcode ni {4 5}} {
                continue
            }
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {$last ne "" && [dict exists $lengths $layer]} {
                lassign $last x0 y0
                dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set last [list $x $y]
        }
        set values [lmap layer $layers {expr {[dict get $lengths $layer] / $scale}}]
        puts $channel "[$net getName] [tcl::mathop::+ {*}$values] $values"
    }
    close $channel
    odb::delete_dbWireDecoder $decoder
}

# A net's pins, sorted, as instance/pin and port names
proc net_pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [join [lsort $pins] " "]
}

# Every signal net's pins, one net a line: its name, then its pins
proc net_pins_file {file} {
    set channel [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            puts $channel "[$net getName] [net_pin_list $net]"
        }
    }
    close $channel
}

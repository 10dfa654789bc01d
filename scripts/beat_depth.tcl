# Crossbar beat depth

set input [expr {[info exists ::env(BEAT_DEPTH_NETLIST)] ? $::env(BEAT_DEPTH_NETLIST) : "build/flow/synth/sched.v"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Set the limits
# Five cells are the two-gate select and three levels of ABC's fan-out
# buffers, which drive the select pins of the 49 registers in both polarities.
set limit 5
set gate_limit 2
puts "beat_depth: $input, at most $limit cells and $gate_limit gates from each xb_beat_sent pin to a register"

proc give_up {message} {
    puts "FAIL beat_depth.run $message"
    exit 1
}

if {![file exists $input]} {
    give_up "missing input $input"
}

# Read the netlist on the kit's LEFs
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $input
    link_design sched
} message]} {
    give_up "netlist: $message"
}
set block [ord::get_db_block]

# Apply a bad-input case
if {[info exists ::env(BEAT_DEPTH_OVERRIDE)]} {
    puts "beat_depth: applying $::env(BEAT_DEPTH_OVERRIDE)"
    source $::env(BEAT_DEPTH_OVERRIDE)
}

# Find the masters that end a path
# A register, a clock gate or a RAM has a clock pin or is a block, and every
# other cell is taken as combinational.
set ending_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $ending_masters $name]} {
        continue
    }
    set ending [$master isBlock]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set ending 1
        }
    }
    dict set ending_masters $name $ending
}

# Walk the fanout of each beat
# A path counts its cells and, apart, its gates (cells other than buffers and
# inverters). Each ending pin keeps the largest of each over every path, and a
# cell is walked again whenever a path with more of either reaches it.
set worst 0
set worst_pin ""
set worst_gates 0
set worst_gates_pin ""
set failures 0
for {set port 0} {$port < 16} {incr port} {
    set bterm [$block findBTerm "xb_beat_sent\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no net on xb_beat_sent\[$port\]"
    }
    set own "u_egress_gen\[$port\].u_egress."
    set cell_depth [dict create]
    set cell_from [dict create]
    set pin_depth [dict create]
    set pin_from [dict create]
    set outputs {}
    set queue [list [list [$bterm getNet] 0 0 ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net cells gates driver
        set queue [lrange $queue 1 end]
        foreach other [$net getBTerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                lappend outputs [$other getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set inst_name [string map {\\ {}} [$inst getName]]
            set master [[$inst getMaster] getName]

            # Record an ending pin
            if {[dict get $ending_masters $master]} {
                set pin "$inst_name/[[$iterm getMTerm] getName]"
                lassign [expr {[dict exists $pin_depth $pin] ? [dict get $pin_depth $pin] : {-1 -1}}] old_cells old_gates
                if {$cells > $old_cells} {
                    dict set pin_from $pin $driver
                }
                dict set pin_depth $pin [list [expr {max($cells, $old_cells)}] [expr {max($gates, $old_gates)}]]
                continue
            }

            # Pass through a cell
            set new_cells [expr {$cells + 1}]
            set new_gates [expr {$gates + ![regexp {^(BUF|INV|CKINV|HB\d)} $master]}]
            lassign [expr {[dict exists $cell_depth $inst_name] ? [dict get $cell_depth $inst_name] : {0 -1}}] old_cells old_gates
            if {$new_cells <= $old_cells && $new_gates <= $old_gates} {
                continue
            }
            if {$new_cells > $old_cells} {
                dict set cell_from $inst_name [list $driver $master]
            }
            set new_cells [expr {max($new_cells, $old_cells)}]
            set new_gates [expr {max($new_gates, $old_gates)}]
            dict set cell_depth $inst_name [list $new_cells $new_gates]
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $new_cells $new_gates $inst_name]
                }
            }
        }
    }

    # Sort the ending pins by register and owner
    set port_worst 0
    set port_worst_pin ""
    set port_gates 0
    set registers [dict create]
    set foreign {}
    dict for {pin depth} $pin_depth {
        lassign $depth cells gates
        if {$cells > $port_worst} {
            set port_worst $cells
            set port_worst_pin $pin
        }
        if {$gates > $port_gates} {
            set port_gates $gates
        }
        if {$gates > $worst_gates} {
            set worst_gates $gates
            set worst_gates_pin $pin
        }
        if {[string first $own $pin] == 0 && [string match */D $pin]} {
            regsub {(\[\d+\])?_reg.*$} [string range $pin [string length $own] end] {} register
            dict incr registers $register
        } else {
            lappend foreign $pin
        }
    }
    puts [format "beat_depth: xb_beat_sent\[%d\] reaches %d pins, worst %d cells at %s, at most %d gates" \
        $port [dict size $pin_depth] $port_worst $port_worst_pin $port_gates]
    puts "beat_depth:   own registers [lsort [dict keys $registers]]"
    if {$port_worst > $worst} {
        set worst $port_worst
        set worst_pin $port_worst_pin
    }

    # Print the cells of the longest path
    set path {}
    if {$port_worst_pin ne ""} {
        set cell [dict get $pin_from $port_worst_pin]
        while {$cell ne ""} {
            lassign [dict get $cell_from $cell] previous master
            set path [linsert $path 0 [regsub {_ASAP7_75t_\w+$} $master {}]]
            set cell $previous
        }
    }
    puts "beat_depth:   longest path $path"

    # Check the owner and the outputs
    if {[llength $foreign] > 0} {
        puts "FAIL beat_depth.owner xb_beat_sent\[$port\] reaches [llength $foreign] pins outside the D pins of $own*, first [lindex [lsort $foreign] 0]"
        incr failures
    }
    if {[llength $outputs] > 0} {
        puts "FAIL beat_depth.owner xb_beat_sent\[$port\] reaches the outputs [lsort -unique $outputs]"
        incr failures
    }
    if {[dict size $pin_depth] == 0} {
        puts "FAIL beat_depth.owner xb_beat_sent\[$port\] reaches no register"
        incr failures
    }
}

# Check the worst depths
if {$worst > $limit} {
    puts "FAIL beat_depth.depth worst $worst cells at $worst_pin, limit $limit"
    incr failures
} else {
    puts "PASS beat_depth.depth worst $worst cells at $worst_pin, limit $limit"
}
if {$worst_gates > $gate_limit} {
    puts "FAIL beat_depth.gates worst $worst_gates gates at $worst_gates_pin, limit $gate_limit"
    incr failures
} else {
    puts "PASS beat_depth.gates worst $worst_gates gates at $worst_gates_pin, limit $gate_limit"
}
if {$failures == 0} {
    puts "PASS beat_depth.owner every beat reaches only its own egress tracker's registers"
    exit 0
}
exit 1

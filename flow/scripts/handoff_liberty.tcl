# Hand-off timing model of one corner

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/handoff_common.tcl

set corner ss
if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
    set corner $::env(HANDOFF_CORNER)
}
if {![dict exists $handoff(kit_corners) $corner]} {
    error "handoff_liberty: unknown corner $corner"
}
set folder $handoff(folder)
set top $design(top)
set_thread_count $thread_count

# Load this corner alone
# With several corners in one session, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the next level.
set model_sdc $folder/${top}_model.sdc
load_handoff_timing $corner $model_sdc

# Leave the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Find each port's clock and each output's load in the constraints
set port_clocks [dict create]
set port_loads [dict create]
set channel [open $model_sdc]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
        dict set port_clocks $port [list $direction $clock]
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set port_loads $port $load
    }
}
close $channel

# Time every port with zero delay against its clock
dict for {port item} $port_clocks {
    lassign $item direction clock
    set_${direction}_delay 0 -clock $clock [get_ports $port]
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc port_slack {port min_max edge} {
    set value [get_property [get_ports $port] slack_${min_max}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Setup and hold of each input, by edge, with the constraints' derates
# write_timing_model leaves the derates out of every arc. The next level
# derates a clock-to-output arc as a cell delay, but no cell derate reaches a
# setup or hold arc, so these must carry the block's own derates on its data
# and clock paths.
proc measure_inputs {} {
    global port_clocks
    set constraints [dict create]
    dict for {port item} $port_clocks {
        lassign $item direction clock
        # Skip scan_en, which case analysis holds and the model gives no arc
        if {$direction ne "input" || $port eq "scan_en"} {
            continue
        }
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set setup [port_slack $port max $edge]
            if {$setup ne ""} {
                dict set constraints $port setup_rising $edge [expr {$period - $setup}]
            }
            set hold [port_slack $port min $edge]
            if {$hold ne ""} {
                dict set constraints $port hold_rising $edge [expr {-$hold}]
            }
        }
    }
    return $constraints
}

# Longest and shortest path to each output, by edge, without derates
proc measure_outputs {} {
    global port_clocks
    set delays [dict create]
    dict for {port item} $port_clocks {
        lassign $item direction clock
        if {$direction ne "output"} {
            continue
        }
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set setup [port_slack $port max $edge]
            set hold [port_slack $port min $edge]
            if {$setup ne "" && $hold ne ""} {
                dict set delays $port $edge [list [expr {$period - $setup}] $hold]
            }
        }
    }
    return $delays
}

# Measure the ports
# The next level derates the clock-to-output arcs, as it does any cell delay.
set input_arcs [measure_inputs]
unset_timing_derate
set outputs_first [measure_outputs]
puts "handoff_liberty: measured [dict size $input_arcs] inputs and [dict size $outputs_first] outputs"

# Write the model
# The ports are measured first, because after write_timing_model the same
# session timed the outputs up to 9 ps faster (xb_sel[19] 288.4 ps against
# 297.1 at SS). The model itself takes no port delay, derate or uncertainty,
# so the changes that the measurement made to them do not reach it.
set model $folder/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# Measure the outputs again at a second load
# A load set after the SPEF is read reaches the extracted wires only once
# the SPEF is read again. The second load sets how each arc grows with load,
# which write_timing_model takes from the output driver alone, without the
# wire from the driver to the pin.
set second_load 40.0
set_load $second_load [all_outputs]
read_spef [handoff_spef $corner]
set outputs_second [measure_outputs]
set output_arcs [dict create]
dict for {port edges} $outputs_first {
    dict for {edge first} $edges {
        if {[dict exists $outputs_second $port $edge]} {
            dict set output_arcs $port $edge [list [dict get $port_loads $port] {*}$first \
                $second_load {*}[dict get $outputs_second $port $edge]]
        }
    }
}
puts "handoff_liberty: measured [dict size $output_arcs] outputs at $second_load fF"

# Measure every port again with a slower edge at the clock pins
# The edge sets the delay of the block's first clock buffers, which shifts
# every arc of that clock (7 ps at SS for an edge of 30 ps). Each arc takes
# the clock pin's transition, and the shift is taken as linear in it.
set clock_edge 40.0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set_input_transition $clock_edge [get_ports [get_full_name $source]]
    }
}
set outputs_edge [measure_outputs]

# Apply the constraints' derates again for the inputs
set channel [open $model_sdc]
foreach line [split [read $channel] "\n"] {
    if {[string match set_timing_derate* $line]} {
        eval $line
    }
}
close $channel
set inputs_edge [measure_inputs]

# Measure the inputs again with the slower edge at the data inputs alone
# Each setup and hold arc also takes the data pin's transition, and the two
# shifts are taken as independent.
set data_edge $clock_edge
set data_inputs {}
dict for {port item} $port_clocks {
    if {[lindex $item 0] eq "input"} {
        lappend data_inputs $port
    }
}
set_input_transition 0 [all_inputs]
set_input_transition $data_edge [get_ports $data_inputs]
set inputs_data_edge [measure_inputs]

# Add the shifts from the slower edges to each arc
dict for {port edges} $output_arcs {
    dict for {edge delays} $edges {
        lassign $delays - - - - longest shortest
        if {![dict exists $outputs_edge $port $edge]} {
            error "handoff_liberty: no $edge path to $port with the slower clock edge"
        }
        lassign [dict get $outputs_edge $port $edge] longest_edge shortest_edge
        dict set output_arcs $port $edge [list {*}$delays \
            [expr {$longest_edge - $longest}] [expr {$shortest_edge - $shortest}]]
    }
}
dict for {port checks} $input_arcs {
    dict for {check edges} $checks {
        dict for {edge value} $edges {
            if {![dict exists $inputs_edge $port $check $edge] || ![dict exists $inputs_data_edge $port $check $edge]} {
                error "handoff_liberty: no $check $edge path from $port with a slower edge"
            }
            set clock_shift [expr {[dict get $inputs_edge $port $check $edge] - $value}]
            set data_shift [expr {[dict get $inputs_data_edge $port $check $edge] - $value}]
            dict set input_arcs $port $check $edge [list [list $value [expr {$value + $data_shift}]] \
                [list [expr {$value + $clock_shift}] [expr {$value + $clock_shift + $data_shift}]]]
        }
    }
}
puts "handoff_liberty: measured every port with edges of $clock_edge ps"

# Value of a Liberty table of one variable, interpolated as the timer does
proc table_value {index values x} {
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $x > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc number_list {line} {
    regexp {\("([^"]*)"\)} $line -> text
    return [lmap item [split $text ,] {string trim $item}]
}

proc quoted_numbers {numbers} {
    return "\"[join [lmap value $numbers {format %.5f $value}] {, }]\""
}

# Rewrite one timing group of a pin
# A setup or hold value becomes a table of the clock and data pins'
# transitions. A clock-to-output group becomes two tables of the clock pin's
# transition and the load. The measured delays at both loads replace the
# table's at those loads, and the difference between them is taken as
# linear in the load in between and beyond. The first group holds
# the longest path and the second the shortest, each in its own value of the
# cell's mode "path". No mode is ever selected, so the timer takes the
# larger of the two for setup and the smaller for hold. OpenSTA keeps only
# the first of two groups between the same pins that have no mode or
# condition to tell them apart, and a "when" condition that case analysis
# makes true turns off a group without one.
proc rewrite_group {pin capacitance group} {
    global input_arcs output_arcs clock_edge data_edge
    regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
    set table ""
    if {$type in {setup_rising hold_rising} && [dict exists $input_arcs $pin $type]} {
        set written {}
        foreach line $group {
            regexp {^(\s*)(\w+)_constraint\(} $line -> indent table
            if {[regexp {^\s*\w+_constraint\(scalar\)} $line] && [dict exists $input_arcs $pin $type $table]} {
                set line [regsub {\(scalar\)} $line {(clock_data_edge)}]
                lappend written $line "$indent  index_1([quoted_numbers [list 0.0 $clock_edge]]);" \
                    "$indent  index_2([quoted_numbers [list 0.0 $data_edge]]);"
                continue
            }
            if {[regexp {^(\s*)values\(} $line -> indent] && [dict exists $input_arcs $pin $type $table]} {
                lassign [dict get $input_arcs $pin $type $table] ideal slow
                lappend written "${indent}values([quoted_numbers $ideal], \\" "$indent       [quoted_numbers $slow]);"
                continue
            }
            lappend written $line
        }
        return $written
    }
    if {$type ne "rising_edge" || ![dict exists $output_arcs $pin rise] || ![dict exists $output_arcs $pin fall]} {
        return $group
    }
    set longest {}
    set shortest {}
    foreach line $group {
        regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
        if {$table in {cell_rise cell_fall} && [regexp {^(\s*)\w+\(\w+\)\s*\{} $line -> indent]} {
            set opening "$indent$table\(clock_edge_load\) \{"
            continue
        }
        if {[regexp {^\s*index_1\(} $line]} {
            set index [number_list $line]
            if {$table in {cell_rise cell_fall}} {
                continue
            }
        } elseif {[regexp {^(\s*)values\(} $line -> indent] && $table in {cell_rise cell_fall}} {
            set values [number_list $line]
            set edge [string range $table 5 end]
            lassign [dict get $output_arcs $pin $edge] load longest_first shortest_first \
                load_second longest_second shortest_second longest_edge shortest_edge
            set first [expr {$load + $capacitance}]
            set second [expr {$load_second + $capacitance}]
            set table_first [table_value $index $values $first]
            set table_second [table_value $index $values $second]
            foreach path {longest shortest} {
                set offset [expr {[set ${path}_first] - $table_first}]
                set slope [expr {([set ${path}_second] - $table_second - $offset) / ($second - $first)}]
                set ideal [lmap value $values x $index {expr {$value + $offset + $slope * ($x - $first)}}]
                set slow [lmap value $ideal {expr {$value + [set ${path}_edge]}}]
                lappend $path $opening "${indent}index_1([quoted_numbers [list 0.0 $clock_edge]]);" \
                    "${indent}index_2([quoted_numbers $index]);" \
                    "${indent}values([quoted_numbers $ideal], \\" "$indent       [quoted_numbers $slow]);"
            }
            continue
        }
        lappend longest $line
        lappend shortest $line
        if {[regexp {^(\s*)timing_type\s*:} $line -> indent]} {
            lappend longest "${indent}mode(path, \"longest\");"
            lappend shortest "${indent}mode(path, \"shortest\");"
        }
    }
    return [concat $longest $shortest]
}

# Rewrite the model
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set pin ""
set capacitance 0.0
set depth 0
foreach line $lines {
    if {$depth > 0} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend written {*}[rewrite_group $pin $capacitance $group]
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set capacitance 0.0
    }
    regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    # Drop the date line, so that a rebuilt model compares equal
    if {[regexp {^\s*date\s*:} $line]} {
        continue
    }
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        set line "${indent}comment : \"write_timing_model, with input constraints and clock-to-output arcs as measured by flow/scripts/handoff_liberty.tcl\";"
    }
    lappend written $line

    # Declare the tables that take the clock pin's transition
    if {[regexp {^\s*index_1\(} $line] && ![info exists load_index]} {
        set load_index [number_list $line]
    }
    if {[regexp {^(\s*)cell\s*\(} $line -> indent]} {
        set written [linsert $written end-1 "${indent}lu_table_template(clock_data_edge) \{" \
            "${indent}  variable_1 : related_pin_transition;" \
            "${indent}  variable_2 : constrained_pin_transition;" \
            "${indent}  index_1([quoted_numbers [list 0.0 $clock_edge]]);" \
            "${indent}  index_2([quoted_numbers [list 0.0 $data_edge]]);" "${indent}\}" \
            "${indent}lu_table_template(clock_edge_load) \{" \
            "${indent}  variable_1 : input_net_transition;" \
            "${indent}  variable_2 : total_output_net_capacitance;" \
            "${indent}  index_1([quoted_numbers [list 0.0 $clock_edge]]);" \
            "${indent}  index_2([quoted_numbers $load_index]);" "${indent}\}" ""]
    }

    # Declare the two path modes of the clock-to-output groups
    if {[regexp {^(\s*)is_macro_cell\s*:} $line -> indent]} {
        lappend written "${indent}mode_definition(path) {" "${indent}  mode_value(longest) {" "${indent}  }" \
            "${indent}  mode_value(shortest) {" "${indent}  }" "${indent}}"
    }
}
set channel [open $model w]
puts -nonewline $channel [join $written "\n"]
close $channel
set groups [regexp -all -line {mode\(path, "shortest"\);} [join $written "\n"]]
if {$groups != [dict size $output_arcs]} {
    error "handoff_liberty: $groups shortest-path groups for [dict size $output_arcs] measured outputs"
}
puts "handoff_liberty: wrote $model from $handoff(source), $groups shortest-path groups"

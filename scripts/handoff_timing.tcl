# Port timing of the hand-off model or of the flat block

set side $::env(HANDOFF_CHECK_SIDE)
set corner $::env(HANDOFF_CHECK_CORNER)
set views $::env(HANDOFF_CHECK_VIEWS)
set output $::env(HANDOFF_CHECK_OUT)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
source flow/settings.tcl
set top $design(top)
set_thread_count $thread_count
puts "handoff_timing: $side side at $corner"

# Find the clocks, derates and each port's clock in the model's constraints
# Ports without an input or output delay there, such as the resets, have no
# arc to compare.
set port_clocks [dict create]
set clocks {}
set derates {}
set channel [open $views/${top}_model.sdc]
while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock } $line]} {
        lappend clocks $line
    }
    if {[regexp {^set_(timing_derate|clock_uncertainty) } $line]} {
        lappend derates $line
    }
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
        dict set port_clocks $port [list $direction $clock]
    }
}
close $channel
if {[dict size $port_clocks] == 0} {
    error "handoff_timing: no port delays in $views/${top}_model.sdc"
}

# Load the flat block or the model
# The flat block is the routed database with this corner's Liberty and SPEF.
# The model is the block's Liberty cell with its abstract, instantiated alone
# in a top whose ports have the block's names.
if {$side eq "flat"} {
    foreach flavour $vt_flavours {
        foreach library $kit_libraries {
            read_liberty $design(platform)/lib/NLDM/[format $library $flavour $kit_corner]
        }
    }
    read_liberty $design(platform)/lib/NLDM/$design(ram_master).lib
    read_db $::env(HANDOFF_CHECK_DB)
    read_spef $views/${top}_$corner.spef
} else {
    read_lef $design(platform)/lef/asap7_tech_1x_201209.lef
    read_lef $views/$top.lef
    read_liberty $views/${top}_$corner.lib
    set channel [open $views/$top.v]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_75t_)} $line]} {
            break
        }
    }
    close $channel
    set wrapper [file join [file dirname $output] ${top}_wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join [lmap item $declarations {lindex $item 2}] {, }]);"
    set connections {}
    foreach item $declarations {
        lassign $item direction range name
        puts $channel "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $channel "  $top u_$top ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_wrapper
}

# Work in ps and fF on both sides
set_cmd_units -time ps -capacitance fF

# Apply the same port constraints on both sides
# Each port is timed with zero delay against its clock, with no driver and
# the specification's load, as the model was written. write_timing_model
# leaves out derates and uncertainty (a model written with a late derate of
# 1.5 and 300 ps of uncertainty had the same arcs), so both sides take them
# from the model's SDC, as the top will apply its own to the model. The
# RAM's derate names cells that only the flat side has.
foreach line $clocks {
    eval $line
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0 [all_inputs]
set_load 10 [all_outputs]
foreach line $derates {
    if {$side eq "model" && [string match *get_lib_cells* $line]} {
        continue
    }
    eval $line
}
dict for {port item} $port_clocks {
    lassign $item direction clock
    if {$port eq "scan_en"} {
        continue
    }
    set_${direction}_delay 0 -clock $clock [get_ports $port]
}

# Report each port's setup and hold slack
set channel [open $output w]
set count 0
dict for {port item} $port_clocks {
    if {$port eq "scan_en"} {
        continue
    }
    set pin [get_ports $port]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $channel [list $port [lindex $item 0] $setup $hold]
    incr count
}
close $channel
puts "handoff_timing: $count ports written to $output"

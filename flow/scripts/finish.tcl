# Fill, final database and layout

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

load_routed_stage [late_file 5_2_route.odb]
set block [ord::get_db_block]
set report [open_late_report 6_final]

# Fill the rows
# Only plain filler cells are used: a decap cell's own metal can come too
# close to the routed wires above the gap that it fills.
filler_placement $finish(fill_cells)
global_connect
set placement_failed [catch {check_placement -verbose} placement_message]

set fill_count 0
set tap_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $finish(fill_cells)} {
        incr fill_count
    } elseif {$name eq $design(tap_cell)} {
        incr tap_count
    }
}

# Give every net a name of its own
# Verilog gives nets and instances one name space, so a net that shares its
# name with an instance makes the written netlist unreadable. Databases from
# before the scan and clock stages named their nets apart still hold some.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# Write the database and DEF before extraction, which drops the router's
# patches from the database
write_db [late_file 6_final.odb]
write_def [late_file 6_final.def]

# Stream the layout
puts "finish: streaming [late_file 6_final.gds]"
lassign [stream_gds [late_file 6_final.def] [late_file 6_final.gds]] streamed stream_errors stream_warnings stream_log

# Extract and time
source flow/tech/extraction.tcl
extract_parasitics -ext_model_file $extraction_rules
set spef [late_file 6_final.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

puts $report "Final"
puts $report [format "  fill cells                 %10d" $fill_count]
puts $report [format "  tap cells                  %10d" $tap_count]
puts $report [format "  nets renamed               %10d" $renamed]
puts $report [format "  stream errors              %10d (log %s)" $stream_errors $stream_log]
report_corner_timing $report "Timing with extracted parasitics"
report_clock_insertion $report

puts $report "\nFinal checks"
check_result $report "legal placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement clean"}]
check_result $report "layout streamed" $streamed "[file tail [late_file 6_final.gds]], $stream_errors errors"

close $report
if {[info exists check_failures] && [llength $check_failures] > 0} {
    puts "Stage checks failed: $check_failures"
    if {![info exists ::env(FLOW_CHECKS)] || $::env(FLOW_CHECKS) ne "warn"} {
        exit 1
    }
}

# Detailed routing

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

load_routed_stage [late_file 5_1_grt.odb]
set block [ord::get_db_block]
set report [open_late_report 5_2_route]
set drc_file [file join $late(flow_dir) reports 5_2_route_drc.rpt]

# Pin the thread count
set_thread_count $drt(threads)

# Route
source flow/tech/routing_layers.tcl
file delete -force $drc_file
set start [clock seconds]
detailed_route -output_drc $drc_file -droute_end_iter $drt(end_iteration) \
    -drc_report_iter_step 1 -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Count the violations left in the router's last report and the nets left open
# The router's own messages cannot be caught with tee (STA-0574 on this
# version), so its report file is read instead.
if {![file exists $drc_file]} {
    puts "drt: the router wrote no DRC report $drc_file"
    exit 1
}
set channel [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr open_nets
    }
}

# Check antennas on the routed wires
tee -variable antenna_text -quiet {check_antennas}
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_text -> antenna_nets

puts $report "Detailed route"
puts $report [format "  threads                    %10d" $drt(threads)]
puts $report [format "  run time                   %10.1f min" $minutes]
puts $report [format "  markers in the DRC report  %10d" $markers]
puts $report [format "  signal nets without wires  %10d" $open_nets]

puts $report "\nDetailed route checks"
check_result $report "no violations" [expr {$markers == 0}] "$markers markers in $drc_file"
check_result $report "every net routed" [expr {$open_nets == 0}] "$open_nets open"
check_result $report "antennas" [expr {$antenna_nets == 0}] "$antenna_nets nets over the ratio"

close $report
finish_stage [late_file 5_2_route.odb]

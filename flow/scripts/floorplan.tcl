# Floorplan of sched

source flow/settings.tcl
source flow/scripts/common.tcl

# Read the netlist
set timing_netlist $design(netlist)
read_timing_setup

set block [ord::get_db_block]
set report [open_stage_report 1_floorplan]

# Measure the synthesized cells and the area that the scan swap adds
set std_area 0.0
set scan_delta 0.0
set flop_count 0
set ram_area 0.0
set ram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + [master_area $master]}]
        incr ram_count
        continue
    }
    set std_area [expr {$std_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne {}} {
        set scan_delta [expr {$scan_delta + [master_area [[ord::get_db] findMaster $twin]] - [master_area $master]}]
        incr flop_count
    }
}

# Add the port flops' step up to the strongest scan flop
set port_flops [find_port_flops $scan(port_patterns)]
foreach inst $port_flops {
    set name [[$inst getMaster] getName]
    set strong [[ord::get_db] findMaster [scan_twin $name $scan(port_flop)]]
    set twin [[ord::get_db] findMaster [scan_twin $name]]
    set scan_delta [expr {$scan_delta + [master_area $strong] - [master_area $twin]}]
}
set scan_area [expr {$std_area + $scan_delta}]

# Size the core from the cells after scan and the RAMs
set core_area [expr {($scan_area + $ram_area) / $floorplan(utilization)}]
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)

# Solve (W - 2m)(aspect W - 2m) = core area for the die width
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {round($die_width / $floorplan(die_grid_x)) * $floorplan(die_grid_x)}]
set die_height [expr {round($aspect * $die_width / $floorplan(die_grid_y)) * $floorplan(die_grid_y)}]

# Keep the outline fixed at RTL freeze
# The sizing above is still reported, so a netlist that has outgrown the
# outline shows as a utilization over the plan's.
if {[llength $floorplan(die_size)] == 2} {
    puts "floorplan: sized die [format %.2f $die_width] x [format %.2f $die_height] um, fixed die [join $floorplan(die_size) { x }] um"
    lassign $floorplan(die_size) die_width die_height
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site $design(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source flow/tech/tracks.tcl

# Give every tied pin a tie cell of its own
# Synthesis maps each constant to one tie cell for the whole design, which
# then drove over 700 pins at a slew of 21 ns in the first routed run.
foreach {cell port} [list $design(tie_low) L $design(tie_high) H] {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Leave the new tie cells to the placer
# They are put beside loads that have no place yet, off the rows.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $design(tie_low) $design(tie_high)]} {
        $inst setPlacementStatus NONE
    }
}

set core_util [expr {100.0 * ($scan_area + $ram_area) / ($core_width * $core_height)}]
puts $report "Core sizing"
puts $report [format "  synthesized cell area      %10.1f um2" $std_area]
puts $report [format "  flops to swap              %10d" $flop_count]
puts $report [format "  port flops (strong)        %10d" [llength $port_flops]]
puts $report [format "  scan swap adds             %10.1f um2" $scan_delta]
puts $report [format "  cell area after scan       %10.1f um2" $scan_area]
puts $report [format "  RAMs                       %10d" $ram_count]
puts $report [format "  RAM area                   %10.1f um2" $ram_area]
puts $report [format "  core area                  %10.1f um2" [expr {$core_width * $core_height}]]
puts $report [format "  core                       %10.3f x %.3f um" $core_width $core_height]
puts $report [format "  die                        %10.3f x %.3f um" $die_width $die_height]
puts $report [format "  die aspect (height/width)  %10.4f" [expr {$die_height / $die_width}]]
puts $report [format "  utilization at floorplan   %10.2f %%" $core_util]

# Place the RAMs and the pins
source flow/scripts/macros.tcl
source flow/scripts/pins.tcl

# Insert tap cells; rows are cut around each RAM and its keep-out
tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $design(tap_cell) \
    -endcap_master $design(tap_cell) \
    -halo_width_x [lindex $floorplan(ram_halo) 0] \
    -halo_width_y [lindex $floorplan(ram_halo) 1]

set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design(tap_cell)} {
        incr tap_count
    }
}
puts $report [format "\nTap cells                    %10d" $tap_count]

# Check the constraints and the macros
check_stage_setup $report
check_macros $report

close $report
write_db build/flow/1_floorplan.odb

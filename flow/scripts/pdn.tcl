# Power grid

source flow/settings.tcl
source flow/scripts/common.tcl

load_stage build/flow/1_scan.odb
set block [ord::get_db_block]
set report [open_stage_report 2_pdn]

# Connect the supplies of cells and RAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, M7 up to the M8 and M9 mesh, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# RAM grid: M5 straps across the RAM's M4 supply bars, joined to M8 above
lassign $floorplan(ram_halo) halo_x halo_y
define_pdn_grid -name ram -macro -cells $design(ram_master) -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width $pdn(m5_ram_width) -pitch $pdn(m5_ram_pitch) -offset [expr {$pdn(m5_ram_pitch) / 4.0}]
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m6_m7) -max_rows $pdn(ram_stack_rows)

pdngen

# Check the supplies and the grid
check_supplies $report

# Count the straps and vias by layer
puts $report "\nGrid shapes"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set layer_name "via"
                if {[$wire getBlockVia] ne "NULL"} {
                    set layer_name [[[$wire getBlockVia] getBottomLayer] getName]-via
                } elseif {[$wire getTechVia] ne "NULL"} {
                    set layer_name [[[$wire getTechVia] getBottomLayer] getName]-via
                }
            } else {
                set layer_name [[$wire getTechLayer] getName]
            }
            dict incr shapes $layer_name
        }
    }
    puts $report "  $net_name: [lsort -stride 2 $shapes]"
}

close $report
finish_stage build/flow/2_pdn.odb

# Global placement

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/reports.tcl
source flow/scripts/units.tcl

load_stage build/flow/2_pdn.odb
set block [ord::get_db_block]
set report [open_stage_report 3_gpl]

# Routing layers for the congestion estimate
source flow/tech/routing_layers.tcl
set_global_routing_layer_adjustment [join $route(signal_layers) -] $route(layer_adjustment)

# Place by wire length alone
set options [list -density $gpl(density) -pad_left $gpl(pad) -pad_right $gpl(pad)]
global_placement -skip_nesterov_place {*}$options

# Seed each unit where the data flow puts it
# Wire length alone heaps the units in the middle of the core, and the
# spreading that follows leaves the matcher and the register file among the
# ingress channels. Each unit's cells are moved into its own area, keeping
# their arrangement, and the spreading starts from there. No cell is held,
# so the placer still trades the seed against wire length and timing.
lassign [classify_cells $block $unit_patterns $port_units 32] unit_of seeded
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $unit_of $id]} {
        dict lappend unit_cells [dict get $unit_of $id] $inst
    }
}

# Find the centre column and the channels from the RAMs
lassign $floorplan(ram_halo) halo_x halo_y
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]
set die_middle [expr {[micron [[$block getDieArea] xMax]] / 2.0}]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rams [list $inst [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    }
}
set centre_x0 $core_x0
set centre_x1 $core_x1
foreach ram $rams {
    lassign $ram inst x0 y0 x1 y1
    if {$x1 < $die_middle} {
        set centre_x0 [expr {max($centre_x0, $x1 + $halo_x)}]
    } else {
        set centre_x1 [expr {min($centre_x1, $x0 - $halo_x)}]
    }
}

# Start the units that a region holds from the whole region, and the centre
# stack above the regions that span the centre
set seed_boxes [dict create]
set centre_y0 [micron [$core yMin]]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set corners [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
        dict set seed_boxes [regsub {_region$} [$region getName] {}] $corners
        if {[lindex $corners 0] <= $centre_x0 + 1.0 && [lindex $corners 2] >= $centre_x1 - 1.0} {
            set centre_y0 [expr {max($centre_y0, [lindex $corners 3])}]
        }
    }
}

# Stack the egress trackers, the matcher, the credit tracker and the
# register file up the centre at one density, the register file along the
# whole north edge
set centre_width [expr {$centre_x1 - $centre_x0}]
set core_width [expr {$core_x1 - $core_x0}]
set stack_units {egress matcher credit control}
set span 0.0
foreach unit $stack_units {
    set area 0.0
    foreach inst [value_of $unit_cells $unit] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    dict set unit_area $unit $area
    set width [expr {$unit eq "control" ? $core_width : $centre_width}]
    set span [expr {$span + $area / $width}]
}
set seed_density [expr {$span / ($core_y1 - $centre_y0)}]
set floor $centre_y0
foreach unit $stack_units {
    set wide [expr {$unit eq "control"}]
    set width [expr {$wide ? $core_width : $centre_width}]
    set top [expr {$floor + [dict get $unit_area $unit] / ($seed_density * $width)}]
    dict set seed_boxes $unit [list [expr {$wide ? $core_x0 : $centre_x0}] $floor [expr {$wide ? $core_x1 : $centre_x1}] $top]
    set floor $top
}

# Put each ingress unit in the channel on its RAM's pin side, between the
# RAM and the next RAM or the core edge
foreach ram $rams {
    lassign $ram inst x0 y0 x1 y1
    regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> port
    if {$x1 < $die_middle} {
        set low $core_x0
        foreach other $rams {
            if {[lindex $other 3] < $x0 && abs([lindex $other 2] - $y0) < 1.0} {
                set low [expr {max($low, [lindex $other 3] + $halo_x)}]
            }
        }
        set box [list $low $y0 [expr {$x0 - $halo_x}] $y1]
    } else {
        set high $core_x1
        foreach other $rams {
            if {[lindex $other 1] > $x1 && abs([lindex $other 2] - $y0) < 1.0} {
                set high [expr {min($high, [lindex $other 1] - $halo_x)}]
            }
        }
        set box [list [expr {$x1 + $halo_x}] $y0 $high $y1]
    }
    dict set seed_boxes ingress.$port $box
}

# Spread each unit's cells evenly over its box, in the order of their
# initial x and y, since the initial placement stacks many cells on a point
puts $report "Seed areas"
dict for {unit box} $seed_boxes {
    set cells [value_of $unit_cells $unit]
    set count [llength $cells]
    if {$count == 0} {
        continue
    }
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    set by_x [lsort -integer -indices [lmap inst $cells {lindex [$inst getLocation] 0}]]
    set by_y [lsort -integer -indices [lmap inst $cells {lindex [$inst getLocation] 1}]]
    set new_x [lrepeat $count 0]
    set new_y [lrepeat $count 0]
    for {set rank 0} {$rank < $count} {incr rank} {
        set fraction [expr {($rank + 0.5) / $count}]
        lset new_x [lindex $by_x $rank] [expr {$x0 + int($fraction * ($x1 - $x0))}]
        lset new_y [lindex $by_y $rank] [expr {$y0 + int($fraction * ($y1 - $y0))}]
    }
    foreach inst $cells x $new_x y $new_y {
        $inst setLocation $x $y
    }
    puts $report [format "  %-12s %6d cells  %8.3f %8.3f %8.3f %8.3f um" $unit $count {*}$box]
}
puts $report [format "  seed density in the centre %.2f\n" $seed_density]

# Spread from the seed
if {$gpl(timing_driven)} {
    lappend options -timing_driven -timing_driven_net_reweight_overflow $gpl(timing_overflow)
}
if {$gpl(routability_driven)} {
    lappend options -routability_driven
}
global_placement -skip_initial_place -init_density_penalty $gpl(initial_density_penalty) {*}$options

# Connect the supplies of the cells that timing-driven placement added
global_connect
estimate_parasitics -placement

puts $report "Global placement"
puts $report [format "  density target             %10.2f" $gpl(density)]
puts $report [format "  worst setup slack          %10.1f ps" [worst_slack_ps max]]
puts $report [format "  total negative slack       %10.1f ps" [total_negative_slack_ps max]]
report_unit_paths $report 20

# Check again what the flow builds on
check_stage_setup $report
check_macros $report
check_supplies $report 0

close $report
finish_stage build/flow/3_gpl.odb

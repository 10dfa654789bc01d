# RAM placement

source flow/scripts/units.tcl

# Measure each unit
lassign [classify_cells $block $unit_patterns $port_units 32] unit_of seeded
set unit_area [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cell_count
    set id [$inst getId]
    set unit [expr {[dict exists $unit_of $id] ? [dict get $unit_of $id] : "unassigned"}]
    dict set unit_area $unit [expr {[value_of $unit_area $unit] + [master_area $master]}]
}
set ingress_total 0.0
set ingress_max 0.0
for {set k 0} {$k < 16} {incr k} {
    set area [value_of $unit_area ingress.$k]
    set ingress_total [expr {$ingress_total + $area}]
    set ingress_max [expr {max($ingress_max, $area)}]
}
set ingress_mean [expr {$ingress_total / 16.0}]

puts $report "\nUnit areas (synthesized cells; $seeded of $cell_count cells named after their unit, the rest by their neighbours)"
foreach unit {egress matcher credit control unassigned} {
    puts $report [format "  %-26s %10.1f um2" $unit [value_of $unit_area $unit]]
}
puts $report [format "  %-26s %10.1f um2 (mean %.1f, largest %.1f)" "ingress units" $ingress_total $ingress_mean $ingress_max]

# Hold buffers on the RAM inputs belong to the ingress channel
set ram_master [[ord::get_db] findMaster $design(ram_master)]
set ram_inputs 0
foreach mterm [$ram_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr ram_inputs
    }
}
set hold_area [expr {$ram_inputs * $floorplan(hold_buffers_per_ram_input) * [master_area [[ord::get_db] findMaster $floorplan(hold_buffer)]]}]
set channel_cells [expr {($ingress_mean + $hold_area) * (1.0 + $scan_delta / $std_area)}]

# Split the height between the south band, the RAM rows and the north band
set ram_width [micron [$ram_master getWidth]]
set ram_height [micron [$ram_master getHeight]]
lassign $floorplan(ram_halo) halo_x halo_y
set band_util $floorplan(channel_utilization)
set south_band [expr {[value_of $unit_area egress] / ($band_util * $core_width)}]
set north_band [expr {([value_of $unit_area credit] + [value_of $unit_area control]) / ($band_util * $core_width)}]
set ram_gap [expr {($core_height - $south_band - $north_band - 4 * $ram_height) / 3.0}]
if {$ram_gap < $floorplan(min_ram_gap)} {
    set spare [expr {$core_height - 4 * $ram_height - 3 * $floorplan(min_ram_gap)}]
    set south_band [expr {$spare * $south_band / ($south_band + $north_band)}]
    set north_band [expr {$spare - $south_band}]
    set ram_gap $floorplan(min_ram_gap)
}
set ram_gap [expr {floor($ram_gap / $floorplan(macro_grid_y)) * $floorplan(macro_grid_y)}]
set row_pitch [expr {$ram_height + $ram_gap}]
set stack_height [expr {4 * $ram_height + 3 * $ram_gap}]
set core_x0 [expr {$margin}]
set core_y0 [expr {$margin}]
set core_x1 [expr {$die_width - $margin}]
set stack_y0 [expr {$core_y0 + $south_band * ($core_height - $stack_height) / ($south_band + $north_band)}]
set stack_y0 [expr {round($stack_y0 / $floorplan(macro_grid_y)) * $floorplan(macro_grid_y)}]

# Size the ingress channels for one unit beside each RAM row
set channel [expr {$channel_cells / ($band_util * $row_pitch)}]
set channel [expr {ceil($channel / $floorplan(macro_grid_x)) * $floorplan(macro_grid_x)}]

puts $report "\nRAM columns"
puts $report [format "  RAM inputs with hold buffers  %7d" $ram_inputs]
puts $report [format "  ingress unit with buffers  %10.1f um2 after scan" $channel_cells]
puts $report [format "  channel width              %10.3f um (at %.0f %%)" $channel [expr {100 * $band_util}]]
puts $report [format "  RAM keep-out               %10.3f um beside, %.3f um above and below" $halo_x $halo_y]
puts $report [format "  RAM row pitch              %10.3f um (gap %.3f um)" $row_pitch $ram_gap]
puts $report [format "  south band                 %10.3f um" [expr {$stack_y0 - $core_y0}]]
puts $report [format "  north band                 %10.3f um" [expr {$core_y0 + $core_height - $stack_y0 - $stack_height}]]

# Column positions, counted from the core edge of each side
set outer_offset [expr {$channel + $halo_x}]
set inner_offset [expr {$outer_offset + $ram_width + 2 * $halo_x + $channel}]
set centre_width [expr {$core_width - 2 * ($inner_offset + $ram_width + $halo_x)}]
puts $report [format "  centre between the columns %10.3f um" $centre_width]
set matcher_util [expr {100.0 * [value_of $unit_area matcher] / ($centre_width * $stack_height)}]
puts $report [format "  matcher in the centre      %10.1f %% of its area" $matcher_util]

# Place each RAM in the slot of its ingress port
set slots [dict create]
foreach {port side column row} $floorplan(ram_slots) {
    dict set slots $port [list $side $column $row]
}
puts $report "\n  port  side  column  row  x        y        orient  instance"
set ram_slot [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(ram_master)} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {\[(\d+)\]} $name -> port]} {
        error "RAM [$inst getName] carries no port number"
    }
    lassign [dict get $slots $port] side column row
    set offset [expr {$column == 0 ? $outer_offset : $inner_offset}]
    if {$side eq "west"} {
        set x [expr {$core_x0 + $offset}]
        set orient R0
    } else {
        set x [expr {$core_x1 - $offset - $ram_width}]
        set orient MY
    }
    set x [expr {round($x / $floorplan(macro_grid_x)) * $floorplan(macro_grid_x)}]
    set y [expr {$stack_y0 + $row * $row_pitch}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    dict set ram_slot $port [list $side $column $row $x $y]
    puts $report [format "  %4d  %-5s %6s  %3d  %-8.3f %-8.3f %-6s  %s" $port $side [expr {$column == 0 ? "outer" : "inner"}] $row $x $y $orient $name]
}
if {[dict size $ram_slot] != 16} {
    error "found [dict size $ram_slot] RAMs of $design(ram_master), expected 16"
}

# Keep units where the data flow puts them
# The crossbar budgets leave about 390 ps inside the block at each end, so the
# egress trackers' select registers and beat-sent logic sit at the south end
# of the centre, beside their pins and near the clock root. The matcher's
# all-to-all request and grant wiring meets the 16 ingress units half way, in
# the centre above them. The credit tracker takes the credit returns at the
# north edge. Wire length alone pulls the egress and credit trackers to the
# middle of the RAM stack, where the RAM read data that they take meets, and
# pushes the matcher out among the ingress channels.
set centre_x0 [expr {$core_x0 + $inner_offset + $ram_width + $halo_x}]
set centre_x1 [expr {$core_x1 - $inner_offset - $ram_width - $halo_x}]
set centre_y $core_y0
set north_y0 [expr {$stack_y0 + $stack_height + $halo_y}]
set core_y1 [expr {$core_y0 + $core_height}]
puts $report "\nRegions (inclusive)"
foreach {unit location} $floorplan(regions) {
    set need [expr {[value_of $unit_area $unit] * (1.0 + $scan_delta / $std_area) / $band_util}]
    if {$location eq "centre"} {
        set box [list $centre_x0 $centre_y $centre_x1 [expr {$centre_y + $need / ($centre_x1 - $centre_x0)}]]
        set centre_y [lindex $box 3]
    } else {
        set box [list $core_x0 $north_y0 $core_x1 $core_y1]
    }
    set region [odb::dbRegion_create $block ${unit}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region ${unit}_region]
    set members 0
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {[dict exists $unit_of $id] && [dict get $unit_of $id] eq $unit} {
            $group addInst $inst
            incr members
        }
    }
    puts $report [format "  %-8s %-6s %8.3f %8.3f %8.3f %8.3f um, %6d cells, %.1f um2 at %.0f %%" \
        $unit $location {*}$box $members $need [expr {100 * $band_util}]]
}

# Cell boxes by unit

source flow/settings.tcl
source flow/scripts/units.tcl

set source_db [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "build/flow/3_gpl.odb"}]
set boxes_file [expr {[info exists ::env(UNIT_BOXES)] ? $::env(UNIT_BOXES) : "build/flow/images/unit_boxes.txt"}]
puts "unit_boxes: $source_db to $boxes_file"
read_db $source_db
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc box_text {box} {
    global scale
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

file mkdir [file dirname $boxes_file]
set out [open $boxes_file w]
puts $out "source $source_db"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# Name each cell's unit, with the ingress units split by side
lassign [classify_cells $block $unit_patterns $port_units 32] unit_of seeded
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "ram [box_text [$inst getBBox]]"
        continue
    }
    # Taps and fill belong to no unit, and on a filled database the fill
    # would cover the die
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
        continue
    }
    set unit other
    if {[dict exists $unit_of [$inst getId]]} {
        set unit [dict get $unit_of [$inst getId]]
    }
    if {[regexp {^ingress\.(\d+)$} $unit -> port]} {
        set unit [expr {$port < 8 ? "ingress_west" : "ingress_east"}]
    }
    dict incr counts $unit
    puts $out "cell $unit [box_text [$inst getBBox]]"
}

# Group the pins by interface and edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set group other
    foreach {interface pattern} {ingress ^ing_ crossbar ^xb_ credit ^cr_ ring ^(ring_|core_ready) scan ^scan_ clock ^(clk|rst_n)$} {
        if {[regexp $pattern $name]} {
            set group $interface
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    puts $out [format "pin %s %s %.3f %.3f" $group $edge [expr {$x / $scale}] [expr {$y / $scale}]]
}
close $out

dict for {unit count} $counts {
    puts "unit_boxes: $unit $count cells"
}

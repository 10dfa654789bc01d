# Placement picture

source flow/settings.tcl
source flow/scripts/units.tcl

set source_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "build/flow/3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "build/flow/images/3_place.png"}]
read_db $source_db
set block [ord::get_db_block]
set scale_dbu [$block getDbUnitsPerMicron]
puts "picture: $source_db to $picture"

# Colour of each unit, as a palette index
set palette {
    outside    {0 0 0}
    core       {40 40 40}
    ram        {235 225 140}
    ingress    {70 130 235}
    egress     {245 140 40}
    matcher    {80 200 90}
    credit     {215 80 200}
    control    {60 210 215}
    other      {150 150 150}
}
set colour [dict create]
set index 0
foreach {name rgb} $palette {
    dict set colour $name [binary format c $index]
    incr index
}

# Blank picture of the die, 600 pixels wide
set die [$block getDieArea]
set width 600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set rows [lrepeat $height [string repeat [dict get $colour outside] $width]]

proc fill {box name} {
    global rows colour scale height width die
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale))}]
    set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
    set y0 [expr {max(0, $height - 1 - int(([$box yMax] - [$die yMin]) * $scale))}]
    set y1 [expr {min($height - 1, $height - 1 - int(([$box yMin] - [$die yMin]) * $scale))}]
    set span [string repeat [dict get $colour $name] [expr {$x1 - $x0 + 1}]]
    for {set y $y0} {$y <= $y1} {incr y} {
        lset rows $y [string replace [lindex $rows $y] $x0 $x1 $span]
    }
}

# Draw the core, the RAMs, and each cell in its unit's colour
fill [$block getCoreArea] core
lassign [classify_cells $block $unit_patterns $port_units 32] unit_of seeded
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        fill [$inst getBBox] ram
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
    }
    set unit other
    if {[dict exists $unit_of [$inst getId]]} {
        set unit [lindex [split [dict get $unit_of [$inst getId]] .] 0]
    }
    dict incr counts $unit
    fill [$inst getBBox] $unit
}

# Mark each pin at the die edge in its interface's colour
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set unit other
    foreach {interface pattern} {ingress ^ing_ egress ^xb_ credit ^cr_ control ^(ring_|scan_|core_)} {
        if {[regexp $pattern $name]} {
            set unit $interface
        }
    }
    fill [$bterm getBBox] $unit
}

# Write the PNG with one palette byte a pixel
proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach row $rows {
    append raw \x00$row
}
set rgb ""
foreach {name value} $palette {
    append rgb [binary format ccc {*}$value]
}
file mkdir [file dirname $picture]
set file [open $picture wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE $rgb]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file

puts "picture: $width x $height pixels; colours: ingress blue, egress orange, matcher green, credit magenta, register file and ring cyan, RAMs yellow"
dict for {unit count} $counts {
    puts "picture: $unit $count cells"
}

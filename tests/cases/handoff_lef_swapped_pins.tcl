# Abstract with the shapes of two crossbar select pins swapped
# Expect: handoff_lef.pin_shapes

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# Swap the names of the two pins
set first {xb_sel[0]}
set second {xb_sel[1]}
set count 0
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^(\s*(?:PIN|END)\s+)(\S+)\s*$} $line -> head name] && $name in [list $first $second]} {
        set line $head[expr {$name eq $first ? $second : $first}]
        incr count
    }
    lappend lines $line
}
if {$count != 4} {
    puts "handoff_lef_swapped_pins: found $count of 4 PIN and END lines of $first and $second in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "handoff_lef_swapped_pins: $first and $second swapped in $target"

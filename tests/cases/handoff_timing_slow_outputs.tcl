# Timing model whose clock-to-output delays are 10% longer
# Expect: handoff_timing.ss

lassign $argv source target
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Scale the delay tables of the output arcs
# Delay tables with a load template belong to the outputs, while the clock
# tree's insertion is scalar and stays as it is.
set scaled 0
set in_table 0
set output {}
foreach line $lines {
    if {[regexp {^\s*cell_(rise|fall)\(template_\d+\)} $line]} {
        set in_table 1
    } elseif {$in_table && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
        set values [lmap value [split $numbers ,] {format %.5f [expr {1.1 * [string trim $value]}]}]
        set line $head[join $values ,]$tail
        set in_table 0
        incr scaled
    }
    lappend output $line
}
if {$scaled == 0} {
    puts "handoff_timing_slow_outputs: no output delay table in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff_timing_slow_outputs: $scaled delay tables scaled by 1.1 in $target"

# Timing model without the clock-to-output arcs of one crossbar select pin
# Expect: handoff_timing.ss_arcs

lassign $argv source target
set pin {xb_sel[0]}
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Leave out every timing group of the pin
set output {}
set in_pin 0
set skipping 0
set depth 0
set dropped 0
foreach line $lines {
    if {!$in_pin && [string first "pin(\"$pin\")" $line] >= 0} {
        set in_pin 1
    } elseif {$in_pin && !$skipping && [regexp {^\s*pin\(} $line]} {
        set in_pin 0
    }
    if {$in_pin && !$skipping && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set skipping 1
        set depth 0
        incr dropped
    }
    if {$skipping} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} {
            set skipping 0
        }
        continue
    }
    lappend output $line
}
if {$dropped == 0} {
    puts "handoff_timing_dropped_arcs: no timing group of $pin in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff_timing_dropped_arcs: $dropped timing groups of $pin left out of $target"

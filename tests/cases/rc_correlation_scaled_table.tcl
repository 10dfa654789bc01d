# Layer RC table with every routing layer's capacitance scaled by 1.5
# Expect: rc_correlation.M2-M3_median

lassign $argv source target
source $source

set channel [open $target w]
puts $channel "# Layer RC table, capacitance scaled by 1.5"
puts $channel "set layer_rc \{"
dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    puts $channel [format "  %s {%s %.6g}" $layer $resistance [expr {1.5 * $capacitance}]]
}
puts $channel "\}"
puts $channel "set via_rc \{$via_rc\}"
lassign $signal_wire_rc resistance capacitance
puts $channel [format "set signal_wire_rc {%s %.6g}" $resistance [expr {1.5 * $capacitance}]]
puts $channel "set clock_wire_layers \{$clock_wire_layers\}"
close $channel
puts "rc_correlation_scaled_table: $target"

# Layer and wire RC

# Read the fitted table
# The table is written by scripts/rc_correlation.tcl from the global route and
# the OpenRCX extraction of one routed run, and installed by make layer-rc-table.
# Every stage reads it through the timing set-up, so a new table reruns the
# flow from the floorplan on.
source [file join [file dirname [info script]] layer_rc_table.tcl]

# Set the RC of each routing layer
# Global routing and the stages after it estimate wires layer by layer from
# these values. M8 and M9 carry only the power mesh but need values all the
# same, because the drop analysis stops on a layer without resistance
# (PSM-0021).
dict for {layer values} $layer_rc {
  lassign $values resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Set the resistance of each via
dict for {via resistance} $via_rc {
  set_layer_rc -via $via -resistance $resistance
}

# Set the signal wire estimate before routing
# Placement and the clock tree know no layer yet, so signal wires take the
# mix of M2 to M7 that the fitted route used.
lassign $signal_wire_rc resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance

# Average the clock layers
# Clock wires are estimated on the clock layers alone. The platform's own
# clock estimate of 51 ohm per um is over three times this average.
set resistance 0.0
set capacitance 0.0
foreach layer $clock_wire_layers {
  lassign [dict get $layer_rc $layer] layer_resistance layer_capacitance
  set resistance [expr {$resistance + $layer_resistance / [llength $clock_wire_layers]}]
  set capacitance [expr {$capacitance + $layer_capacitance / [llength $clock_wire_layers]}]
}
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
puts "layer_rc: clock wires [format %.4g $resistance] kohm/um, [format %.4g $capacitance] fF/um on $clock_wire_layers"

# Layer and wire RC

source [file join [file dirname [info script]] layer_rc_table.tcl]

# Set routing layers
dict for {layer values} $layer_rc {
  lassign $values resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Set vias
dict for {via resistance} $via_rc {
  set_layer_rc -via $via -resistance $resistance
}

# Set signal wires
lassign $signal_wire_rc resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance

# Average the clock layers
set resistance 0.0
set capacitance 0.0
foreach layer $clock_wire_layers {
  lassign [dict get $layer_rc $layer] layer_resistance layer_capacitance
  set resistance [expr {$resistance + $layer_resistance / [llength $clock_wire_layers]}]
  set capacitance [expr {$capacitance + $layer_capacitance / [llength $clock_wire_layers]}]
}
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
puts "layer_rc: clock wires [format %.4g $resistance] kohm/um, [format %.4g $capacitance] fF/um on $clock_wire_layers"

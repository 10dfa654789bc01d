# Routing layers

# Route signals on M2 to M7 and clocks on M5 to M7
# M1 is reached only through pin access, because it holds the cells' pins and
# the supply rails. M8 and M9 are left to the power mesh and the block's
# supply pins, so signal routing stops at M7. Clocks keep to M5 to M7, the
# signal layers of least resistance per um in the layer RC table.
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
puts "routing_layers: signals on [join $route(signal_layers) { to }], clocks on [join $route(clock_layers) { to }]"

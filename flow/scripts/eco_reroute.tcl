# Timing ECO, mode reroute

# Repair with the fill taken out, keeping the global routes as the start
open_route_session $spef
repair_design
repair_timing -setup -setup_margin $eco(setup_margin) -skip_last_gasp -max_iterations $eco(setup_iterations)
repair_timing -hold -hold_margin $eco(hold_margin)

source flow/scripts/eco_route.tcl

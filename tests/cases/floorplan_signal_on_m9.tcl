# Signal routing up to M9, which the check must refuse
# Expect: routing layers
set route(signal_layers) {M2 M9}

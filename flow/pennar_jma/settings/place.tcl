# ----------------------------------------------------------------------
# place.tcl   Placement and timing report settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.72
set signal_layers    M2-M7
set clock_layers     M4-M7
set min_signal_layer M2
set max_signal_layer M7

# Routing demand over capacity that the placer's cell swelling aims at
set place_route_target 0.7

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# Held in hand at placement for the clock tree and the routed wires, in ps
set setup_margin 15

# ----------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------

set timing_paths 20

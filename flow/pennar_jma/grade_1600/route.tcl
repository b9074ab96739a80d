# ----------------------------------------------------------------------
# route.tcl   Routing and ECO settings of the 1.6 GHz grade
# ----------------------------------------------------------------------

# The first layout met the clock in the ECO stage with 0.3 ps, and the
# final extraction read 2.2 ps short; the ECO's repair keeps more in hand
set eco_setup_margin 12

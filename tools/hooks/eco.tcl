# ----------------------------------------------------------------------
# eco.tcl   Layout tool settings for the routed-database ECO
# ----------------------------------------------------------------------

# The tool weighs area against period (RSZ-9933) and, at its default,
# took back every step on the 23.6 ps miss; the block's area counts for
# little against its clock
set_opt_config -area_per_period 20

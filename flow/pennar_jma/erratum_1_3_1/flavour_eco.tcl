# ----------------------------------------------------------------------
# flavour_eco.tcl   Synchronizer flavour of release 1.3.1
# ----------------------------------------------------------------------

# The grade's own settings hold for the layout that the ECO starts from
foreach settings [lsort [glob flow/pennar_jma/grade_1600/*.tcl]] {
  source $settings
}

# The core reset's first flop goes from the RVT scan flop of 1.3 to its
# SLVT twin, whose resolution time constant at SS is 10 ps against 21 ps;
# the register request's two flops are on SLVT in 1.3 already
set synchronizer_flops   {u_core_reset.meta_q*}
set synchronizer_flavour SL
set flavour_eco_cells    1

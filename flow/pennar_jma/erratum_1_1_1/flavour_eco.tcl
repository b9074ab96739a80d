# ----------------------------------------------------------------------
# flavour_eco.tcl   Synchronizer flavour of release 1.1.1
# ----------------------------------------------------------------------

# The register request's two flops and the core reset's first flop, all
# in the clk domain, go from the RVT scan flop of 1.1 to its SLVT twin,
# whose resolution time constant at SS is 10 ps against 21 ps
set synchronizer_flops   {u_regs.u_xreq_sync.* u_core_reset.meta_q*}
set synchronizer_flavour SL
set flavour_eco_cells    3

# ----------------------------------------------------------------------
# scan.tcl   Scan settings of the 1.6 GHz grade
# ----------------------------------------------------------------------

# The register request's synchronizer in the clk domain. Its RVT scan
# flops resolve with a time constant of 21 ps at SS, which gives an MTBF
# of hours at 625 ps, and their SLVT twins with about 10 ps.
set synchronizer_flops {u_regs.u_xreq_sync.*}

# ----------------------------------------------------------------------
# synth.tcl   Synthesis settings
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, the falling-edge, set/reset and scan flops are
# never wanted from synthesis, and the x1p/xp cells and the FAx1 adder are
# slow and crowd the pins.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  FAx1_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
}

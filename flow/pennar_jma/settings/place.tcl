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

# Regions whose placement density is capped, each with the share of the
# target that global placement may fill there; none in 1.0
set region_max_density {}

# Routing demand over capacity that the placer's cell swelling aims at
set place_route_target 0.7

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Groups for metal-only ECOs, about 0.5% of the placed cells (plan, 7.7)
set spare_groups 48
set spare_cells {
  flop   SDFHx1_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_L   2
  nor2   NOR2x1_ASAP7_75t_L    2
  low    TIELOx1_ASAP7_75t_L   1
  high   TIEHIx1_ASAP7_75t_L   1
  inv    INVx2_ASAP7_75t_L     2
  buf    BUFx4_ASAP7_75t_L     2
}

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# Held in hand at placement for the clock tree and the routed wires, in ps
set setup_margin 15

# Where the libraries hold SLVT cells, those that repair took beyond this
# slack (ps) go back to LVT; empty in 1.0, whose stages have no SLVT
set slvt_recovery_margin {}

# ----------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------

set timing_paths 20

# ----------------------------------------------------------------------
# route.tcl   Routing settings
# ----------------------------------------------------------------------

set route_guides      route.guide
set route_time_limit  1200

# ----------------------------------------------------------------------
# Repair after global route
# ----------------------------------------------------------------------

# In ps; hold keeps the margin of the tree stage
set route_setup_margin 5

# ----------------------------------------------------------------------
# Fill and netlist
# ----------------------------------------------------------------------

# Every flavour, since the filler of each gap follows the implant beside it
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_skip_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Full capacity on every layer; the router's own tracks decide. Held-back
# shares of 0.15 left overflow but no more routing or timing success.
set route_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

# In ps, on extracted parasitics
set eco_setup_margin 5
set eco_hold_margin  10

# Buffer of a port that repair left bare
set port_buffer_cell BUFx2_ASAP7_75t_R

# A net routed longer than this many times its bounding box plus this many
# um is routed again after the ECO
set eco_detour_ratio 3
set eco_detour_slack 30

# SLVT swaps on the late paths left after repair, within the plan's 28%,
# on the paths under this slack in ps
set eco_slvt_rounds  6
set eco_slvt_paths   2000
set eco_slvt_slack   0

# SLVT cells beyond this slack (ps) on the extracted wires go back to LVT,
# which moves no wire; empty in 1.0
set eco_slvt_recovery_margin {}

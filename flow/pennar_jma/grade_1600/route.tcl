# ----------------------------------------------------------------------
# route.tcl   Routing and ECO settings of the 1.6 GHz grade
# ----------------------------------------------------------------------

# The ECO stage met the clock with 0.3 ps on its extraction, and the final
# extraction read 2.2 ps short. More margin for the ECO's repair gained
# nothing, so the SLVT swaps on the extracted wires take every path under
# 6 ps. They took 5,300 cells to SLVT where the tree stage had left the
# block 23 ps short, and the recovery then gives back those beyond 6 ps.
set eco_slvt_slack           6
set eco_slvt_recovery_margin 6

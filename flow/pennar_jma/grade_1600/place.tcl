# ----------------------------------------------------------------------
# place.tcl   Placement settings of the 1.6 GHz grade
# ----------------------------------------------------------------------

# Repair at placement may take SLVT cells, and gives back those beyond
# this slack, which leaves room under the 28% for the later stages
set slvt_recovery_margin 25

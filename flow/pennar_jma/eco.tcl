# ----------------------------------------------------------------------
# eco.tcl   Changes on the routed database
# ----------------------------------------------------------------------

source flow/pennar_jma/setup.tcl

# An ECO starts from the routed database, which make rebuilds from the
# frozen RTL and scripts; the edits of a change follow as plain commands
load_stage routed
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage eco

# ----------------------------------------------------------------------
# clock.tcl   Clock tree settings
# ----------------------------------------------------------------------

set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_setup_margin 10
set hold_margin        10

# SLVT cells that repair after the tree took beyond this slack (ps) go back
# to LVT; empty in 1.0, whose stages have no SLVT
set clock_slvt_recovery_margin {}

# ----------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------

# Taps at the centres of a 4 x 4 grid over the core
set htree_columns 4
set htree_rows    4

# One trunk buffer at the pin, the root at the core centre and a buffer at
# each quadrant centre. The quadrant buffers drive the gates at their taps
# directly, because a tap buffer cost a stage of about 28 ps at SS.
set trunk_stages    1
set trunk_buffer    BUFx24_ASAP7_75t_L
set quadrant_buffer BUFx24_ASAP7_75t_L
set tap_buffer      ""

# Double width and spacing on the trunk's layers
set htree_ndr        htree_double
set htree_ndr_layers M6:M7
set htree_layers     M6-M7

# ----------------------------------------------------------------------
# Gates at the taps
# ----------------------------------------------------------------------

# Every gate takes the stronger master; ICGx1 gave the region trees 55 ps
# edges and 20 ps more insertion delay
set tap_gate           ICGx3_ASAP7_75t_L
set free_gate_inverter INVx2_ASAP7_75t_L

# A unit's sinks in a region where it has fewer join its nearest gate
set htree_min_gate_sinks 16

# Own buffer of each SRAM clock pin, whose 25 fF would slow a register leaf
set sram_clock_buffer BUFx16f_ASAP7_75t_L

# Delay buffers ahead of gates whose trees end early, in ps of the flow's
# derated arrivals
set htree_pad_buffer        BUFx2_ASAP7_75t_L
set htree_pad_delay         20
set htree_balance_tolerance 10
set htree_balance_rounds    4

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Insertion delay and skew of clk over every sink at each corner, in ps
set clock_max_insertion 380
set clock_max_skew      60

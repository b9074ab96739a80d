# ----------------------------------------------------------------------
# clock.tcl   Clock tree, constraints after the tree, timing repair
# ----------------------------------------------------------------------

set timing_corners {slow fast}
set ::flow_scan_enable_free 1
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/slices.tcl
source flow/lib/clock.tcl
source flow/lib/htree.tcl
source flow/lib/threshold.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $htree_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops, so their clock pins leave the net until the
# register tree stands
set sram_clocks [detach_macro_clocks]

# Trunk, H-tree and the gates at its taps are placed by script and kept from
# every later step. The tree builder works only below the gates, so every
# gate output is listed, and reg_clk gets a tree of its own.
set gated_nets [build_htree clk]
set tree_nets  [concat [lmap net $gated_nets { $net getName }] reg_clk]

# Clock wires are estimated on M5, whose resistance is far below the kit's
# default clock figure
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -clk_nets $tree_nets
attach_macro_clocks_to_taps $sram_clocks
balance_gate_trees $gated_nets

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

set sliced [sliced_registers]
foreach inst $sliced {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
functional_setup 1
repair_timing -setup -setup_margin $clock_setup_margin
if {$clock_slvt_recovery_margin ne ""} {
  recover_slvt $clock_slvt_recovery_margin $synchronizer_flops
}
functional_setup 0

foreach inst $sliced {
  $inst setDoNotTouch 0
}

# Scan loads are rejoined ahead of hold repair, which then pads the new
# buffers' short paths
rejoin_scan_loads $scan_load_buffer
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage clock

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_region_utilization $build_dir/clock_regions.txt
estimate_parasitics -placement
report_placed_timing $build_dir/clock $timing_paths
report_clock_skew > $build_dir/clock_skew.txt

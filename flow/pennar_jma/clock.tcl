# ----------------------------------------------------------------------
# clock.tcl   Clock tree, constraints after the tree, timing repair
# ----------------------------------------------------------------------

source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl
source flow/lib/floorplan.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is far below the kit's
# default clock figure
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage clock

report_region_utilization $build_dir/clock_regions.txt
estimate_parasitics -placement
report_placed_timing $build_dir/clock $timing_paths
report_clock_skew > $build_dir/clock_skew.txt

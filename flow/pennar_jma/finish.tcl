# ----------------------------------------------------------------------
# finish.tcl   Fill, final views and extracted timing
# ----------------------------------------------------------------------

# SLVT cells may stand since the ECO
set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
set timing_corners {slow fast}
set ::flow_scan_enable_free 1
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl
source flow/lib/floorplan.tcl

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
save_stage routed
report_connectivity $build_dir/routed_connectivity.txt
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# After the database is written, since extraction drops the router's patches
report_region_utilization $build_dir/routed_regions.txt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_placed_timing $build_dir/routed $timing_paths
report_clock_skew > $build_dir/routed_skew.txt

# ----------------------------------------------------------------------
# route.tcl   Global route, repair and detailed route
# ----------------------------------------------------------------------

set timing_corners {slow fast}
set ::flow_scan_enable_free 1
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/slices.tcl

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $build_dir/route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_placed_timing $build_dir/global_route $timing_paths

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

# Sliced registers keep their cells, as at placement
set sliced [sliced_registers]
foreach inst $sliced {
  $inst setDoNotTouch 1
}
repair_design
functional_setup 1
repair_timing -setup -setup_margin $route_setup_margin
functional_setup 0
foreach inst $sliced {
  $inst setDoNotTouch 0
}
rejoin_scan_loads $scan_load_buffer
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired netlist is routed again in full. Guides from an incremental
# route left the detailed router with tens of thousands of violations.
file delete -force $congestion
global_route -guide_file $build_dir/$route_guides -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_placed_timing $build_dir/repaired $timing_paths
save_stage global_route

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The detailed router runs only on a global route without overflow, which
# leaves a congestion report only where some remains
if {[file exists $congestion] && [file size $congestion] > 0} {
  puts "route: global route left overflow, see $congestion; no detailed route"
  exit 1
}
repair_antennas
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_time_limit $route_time_limit
check_antennas
save_stage detailed

# Parasitics of the routed wires for the ECO stage, written after the
# database since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detailed.spef
read_spef $build_dir/detailed.spef
report_placed_timing $build_dir/detailed $timing_paths

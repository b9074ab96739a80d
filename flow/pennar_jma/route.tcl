# ----------------------------------------------------------------------
# route.tcl   Global and detailed routing
# ----------------------------------------------------------------------

set timing_corners {slow fast}
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set congestion $build_dir/route_congestion.rpt
file delete -force $congestion
global_route -guide_file $build_dir/$route_guides -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_placed_timing $build_dir/global_route $timing_paths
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
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_time_limit $route_time_limit
save_stage routed
write_def $build_dir/final.def

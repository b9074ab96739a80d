# ----------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database
# ----------------------------------------------------------------------

# The ECO may swap a cell on a late path for its SLVT twin, which has the
# same footprint and pins, so later stages read that flavour too
set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
set timing_corners {slow fast}
set ::flow_scan_enable_free 1
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/slices.tcl
source flow/lib/eco.tcl
source flow/lib/threshold.tcl

set ::clock_tree_built 1
load_stage detailed

# The database keeps only the libraries that it was written with
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef $build_dir/detailed.spef

# Settings of the layout tool's own, where it has any
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/eco.tcl]} {
  source $::env(FLOW_HOOKS)/eco.tcl
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# Only new, resized and moved cells change place; the rest stay locked
set before [net_signatures]
set locked [lock_placed_cells]
set sliced [sliced_registers]
foreach inst $sliced {
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design
functional_setup 1
repair_timing -setup -setup_margin $eco_setup_margin
swap_late_paths_to_slvt $eco_slvt_rounds $eco_slvt_paths $eco_slvt_slack
functional_setup 0
foreach inst $sliced {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin

# Slew of the sliced registers' pins, which the first repair may not touch
repair_design

# Repair split the net of res_ready and left logic on the port itself
buffer_bare_ports $port_buffer_cell
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

set changed [changed_nets $before]
puts "eco: [llength $changed] nets changed"
unroute_nets $changed
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_time_limit $route_time_limit

# ----------------------------------------------------------------------
# SLVT swaps on the extracted wires
# ----------------------------------------------------------------------

# Hold buffers and the new wires take back some of the earlier swaps. Swaps
# move no wire, and the router then restores the patches that extraction
# drops.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
functional_setup 1
swap_late_paths_to_slvt $eco_slvt_rounds $eco_slvt_paths $eco_slvt_slack
if {$eco_slvt_recovery_margin ne ""} {
  recover_slvt $eco_slvt_recovery_margin $synchronizer_flops
}
functional_setup 0
detailed_route -output_drc $build_dir/eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_time_limit $route_time_limit

# ----------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------

# Where it is crowded, the router mends its markers by long detours: 54
# nets, most of them new buffers', came out at three to nine times their
# bounding box. Such nets are routed again on their own.
set detoured [detoured_nets $eco_detour_ratio $eco_detour_slack]
puts "eco: [llength $detoured] detoured nets routed again"
if {[llength $detoured] > 0} {
  global_route -start_incremental
  unroute_nets $detoured
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_time_limit $route_time_limit
  puts "eco: [llength [detoured_nets $eco_detour_ratio $eco_detour_slack]] nets still detoured"
}
check_placement -verbose
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_placed_timing $build_dir/eco $timing_paths

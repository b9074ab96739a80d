# ----------------------------------------------------------------------
# place.tcl   Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source flow/pennar_jma/setup.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/slices.tcl
source flow/lib/spares.tcl
source flow/lib/threshold.tcl

load_stage slice
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The sliced registers are fixed, so everything else is placed around them.
# Cells swell where routes would fill more than the target share of the
# tracks, because the summary and Jones logic at the core's centre asked
# for more than the detailed router can fill.
# A partial blockage over the full height of a region caps the share of its
# free area that global placement fills there, so that logic goes to emptier
# regions. Legalization takes it for a full blockage, so it goes once the
# cells are placed.
set caps {}
foreach {region share} $region_max_density {
  lassign [region_span $region] west east
  set cap [odb::dbBlockage_create [ord::get_db_block] [dbu $west] [dbu $core_margin] [dbu $east] [dbu [expr {$core_margin + $core_height}]]]
  $cap setMaxDensity [expr {100.0 * $share}]
  lappend caps $cap
}

global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target \
  -density $place_density
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}
save_stage global

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chains follow the flops' places, snaking in bands of ten rows. A unit
# built alone in a scratch run has no scan ports and stays unstitched.
if {[[ord::get_db_block] findBTerm scan_en] ne "NULL"} {
  set chains [stitch_scan_chains clk reg_clk $scan_core_chains $scan_port_chain [expr {10 * $row_height}]]
  write_chain_table $chains $build_dir/scan_chains.tsv
  build_enable_tree $chains scan_en $scan_en_buffer $scan_en_fanout
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Placed after the chains, which they stay out of
place_spare_cells $spare_groups clk
save_stage stitched

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Every switching port gets a buffer of its own; the scan enable, held in
# this mode, has its root buffer already
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# The sliced registers keep their cells during repair, because a larger
# flop would no longer fit its slot
set sliced [sliced_registers]
foreach inst $sliced {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {$slvt_recovery_margin ne ""} {
  recover_slvt $slvt_recovery_margin $synchronizer_flops
}
foreach inst $sliced {
  $inst setDoNotTouch 0
}
rejoin_scan_loads $scan_load_buffer
detailed_placement
check_placement -verbose
save_stage placed

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_region_utilization $build_dir/placed_regions.txt

estimate_parasitics -placement
report_placed_timing $build_dir/placed $timing_paths

# A global route of the placed cells shows the congestion early
set congestion $build_dir/placed_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion

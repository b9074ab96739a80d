# ----------------------------------------------------------------------
# metal_eco.tcl   Release 1.1 from spare cells on the 1.0 layout
# ----------------------------------------------------------------------

set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
set timing_corners {slow fast}
set ::flow_scan_enable_free 1
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/eco/lib.tcl

set base_dir $::env(FLOW_BASE)
set ::clock_tree_built 1
read_db $base_dir/routed.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::metal_eco_rewired {}
set ::metal_eco_spares {}
set groups [spare_groups]
puts "metal eco: [dict size $groups] spare groups"
set before [net_signatures]
global_route -start_incremental
hold_spares $groups 0

# ----------------------------------------------------------------------
# COUNT_FLAGGED
# ----------------------------------------------------------------------

# u_regs._1248_ gives the counter's active-low enable as the AND of three
# terms over the summary flops' inverted outputs: (~written | no alarm 0
# to 2), (~written | ~alarm 3 & ~long) and (~written | ~short & ~id).
# Its last two inputs take (~written | ~alarm 3) instead, so the framing
# flags drop out, and the two AO21 gates that held them are left unloaded.
set point [pins_centre {_0218_ net978} {u_regs._1248_/B}]
set group [nearest_spare_group $groups $point {NOR2x1* 1 INVx* 1}]
spare_gate $groups $group NOR2x1* {A _0218_ B net978} eco_flagged_alarm
spare_gate $groups $group INVx* {A eco_flagged_alarm} eco_flagged_hold
rewire u_regs._1248_ B eco_flagged_hold
rewire u_regs._1248_ C eco_flagged_hold

# ----------------------------------------------------------------------
# ID version 0x02
# ----------------------------------------------------------------------

# u_regs._0344_ decodes the ID address, and the OR4 u_regs._1241_ gives
# read data bit 8 its 1 from it, behind the register read's AND in the
# AO221 that follows. That input goes to the tie-low net of a spare group.
# Bit 9 takes the decode already ANDed with the register read
# (u_regs._0634_, which the upper ID bits use) through a spare OR ahead
# of its read hold register, since its multiplexer also carries the
# result window's data.
set point [pins_centre {u_regs._0771_ u_regs._0634_} {u_regs._1652_/B2}]
set group [nearest_spare_group $groups $point {NOR2x1* 1 INVx* 1}]
spare_gate $groups $group NOR2x1* {A u_regs._0771_ B u_regs._0634_} eco_id_bit9_n
spare_gate $groups $group INVx* {A eco_id_bit9_n} eco_id_bit9
rewire u_regs._1652_ B2 eco_id_bit9
rewire u_regs._1241_ D ${group}_low

hold_spares $groups 1

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

set changed [changed_nets $before]
puts "metal eco: [llength $changed] nets changed"
unroute_nets $changed
global_route -end_incremental -congestion_report_file $build_dir/metal_eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_time_limit $route_time_limit
check_placement -verbose

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set record [open $build_dir/metal_eco_edits.tsv w]
puts $record "kind\tpin or cell\tfrom\tto"
foreach spare $::metal_eco_spares {
  lassign $spare cell master output
  puts $record "spare\t$cell\t$master\t$output"
}
foreach edit $::metal_eco_rewired {
  lassign $edit pin from to
  puts $record "pin\t$pin\t$from\t$to"
}
foreach net $changed {
  puts $record "net\t[$net getName]\t\t"
}
close $record

save_stage routed
report_connectivity $build_dir/routed_connectivity.txt
write_def $build_dir/final.def
write_verilog -remove_cells $netlist_skip_cells $build_dir/final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_placed_timing $build_dir/routed $timing_paths
report_clock_skew > $build_dir/routed_skew.txt

# ----------------------------------------------------------------------
# Paths through the new gates
# ----------------------------------------------------------------------

functional_setup 1
sta::redirect_file_begin $build_dir/metal_eco_paths.txt
foreach spare $::metal_eco_spares {
  lassign $spare cell master output
  foreach corner {slow fast} delay {max min} {
    report_checks -through [get_nets $output] -path_delay $delay -corner $corner -digits 1
  }
}
sta::redirect_file_end
functional_setup 0

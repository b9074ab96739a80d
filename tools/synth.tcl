# ----------------------------------------------------------------------
# synth.tcl   Synthesis of pennar_jma to the ASAP7 SS libraries
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR THREADS SDC SOURCES..

lassign $argv top out_dir threads sdc_file
set sources [lrange $argv 4 end]

source flow/pennar_jma/settings/libraries.tcl
source flow/pennar_jma/settings/synth.tcl
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Cell libraries first, since the first one sets the units; SRAMs last
read_liberty -dont_use $dont_use_cells {*}$cell_libs
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# The slice placement and the sign-off register match go by register names
# with their bit indices, so every register of the RTL keeps its own cell
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay apart by name only, so cells can be counted by unit
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results                  > $out_dir/synth_results.txt
report_cell_usage               > $out_dir/synth_cells_by_module.txt
report_cell_usage -flat         > $out_dir/synth_cells.txt
report_estimate -path_count 4   > $out_dir/synth_estimate.txt
report_checks -path_count 20    > $out_dir/synth_paths.txt

write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# Every cell name of the flat netlist starts with the path of its unit
set areas {}
foreach cell [get_lib_cells */*] {
  dict set areas [get_name $cell] [get_property $cell area]
}
set units {}
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name] || ![dict exists $areas $master]} {
    continue
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  if {![dict exists $units "$unit cells"]} {
    dict set units "$unit cells" 0
    dict set units "$unit registers" 0
    dict set units "$unit area" 0.0
  }
  dict incr units "$unit cells"
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + [dict get $areas $master]}]
  if {[string match DFF* $master]} {
    dict incr units "$unit registers"
  }
}
close $netlist

set report [open $out_dir/synth_units.txt w]
puts $report [format "%-24s %8s %10s %12s" unit cells registers area_um2]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach key [lsort [dict keys $units "* cells"]] {
  set unit [lindex $key 0]
  set cells [dict get $units "$unit cells"]
  set registers [dict get $units "$unit registers"]
  set area [dict get $units "$unit area"]
  puts $report [format "%-24s %8d %10d %12.1f" $unit $cells $registers $area]
  incr total_cells $cells
  incr total_registers $registers
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %8d %10d %12.1f" total $total_cells $total_registers $total_area]
close $report

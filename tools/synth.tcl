# ----------------------------------------------------------------------
# synth.tcl   Synthesis of pennar_jma to the ASAP7 SS libraries
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP OUT_DIR THREADS SDC SOURCES..

lassign $argv top out_dir threads sdc_file
set sources [lrange $argv 4 end]

source flow/pennar_jma/settings.tcl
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
report_cell_usage               > $out_dir/synth_cells_by_unit.txt
report_cell_usage -flat         > $out_dir/synth_cells.txt
report_estimate -path_count 4   > $out_dir/synth_estimate.txt
report_checks -path_count 20    > $out_dir/synth_paths.txt

write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv

# ----------------------------------------------------------------------
# views.tcl   Abstract and timing model of the routed block
# ----------------------------------------------------------------------

# One corner a session, because with both corners loaded the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top
set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
source flow/pennar_jma/settings/libraries.tcl

set design_top $::env(FLOW_TOP)
set build_dir  $::env(FLOW_BUILD)
set view_dir   $build_dir/views
set corner     $::env(FLOW_VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [dict get [dict create slow $cell_libs fast $fast_cell_libs] $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/routed.odb

# The view's SDC is the functional one without the inputs' driving cell,
# which would otherwise count into every arc from an input, the clock's too
set ::clock_tree_built 1
read_sdc $view_dir/view.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}

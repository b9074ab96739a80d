# ----------------------------------------------------------------------
# views.tcl   Timing model of the routed block at one corner
# ----------------------------------------------------------------------

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top
set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
source flow/pennar_jma/settings/libraries.tcl

set design_top $::env(FLOW_TOP)
set build_dir  $::env(FLOW_BUILD)
set view_dir   $build_dir/views
set corner     $::env(FLOW_VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)
set ::flow_scan_enable_free 1
source flow/lib/stage.tcl
file mkdir $view_dir/raw

# TT, 0.7 V, 25 C, which only the typical model reads
set typical_cell_libs {}
foreach flavour $cell_flavours {
  lappend typical_cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
set corner_libs [dict create slow $cell_libs typical $typical_cell_libs fast $fast_cell_libs]

# ----------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/routed.odb

# The view's SDC is the functional one without the inputs' driving cell,
# which would otherwise count into every arc from an input, the clock's too
set ::clock_tree_built 1
read_sdc $view_dir/view.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# scan_en at 0 on its port would tie the enables of the always-enabled
# clock gates, and the timer would drop every register behind them, so
# only the scan flops' SE pins are held at 0
functional_setup 1

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The header is replaced by scripts/finish_liberty.py
write_timing_model -library_name ${design_top}_$corner $view_dir/raw/${design_top}_$corner.lib

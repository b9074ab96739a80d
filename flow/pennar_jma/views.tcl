# ----------------------------------------------------------------------
# views.tcl   Timing model of the routed block, one mode and corner
# ----------------------------------------------------------------------

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top
set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
source flow/pennar_jma/settings/libraries.tcl

set design_top $::env(FLOW_TOP)
set build_dir  $::env(FLOW_BUILD)
set view_dir   $build_dir/views
set corner     $::env(FLOW_VIEW_CORNER)
set mode       [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : "func"}]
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

# The view's SDC is the mode's own without the inputs' driving cell,
# which would otherwise count into every arc from an input, the clock's too
switch $mode {
  func    { set view_sdc $view_dir/view.sdc;       set model ${design_top}_$corner }
  shift   { set view_sdc $view_dir/view_shift.sdc; set model ${design_top}_shift_$corner }
  default { error "views: FLOW_VIEW_MODE is func or shift, not $mode" }
}
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# scan_en at 0 on its port would tie the enables of the always-enabled
# clock gates, and the timer would drop every register behind them, so
# only the scan flops' SE pins are held at 0. The shift model holds
# nothing, because its arcs from scan_en end at those SE pins, and an
# enable held at 1 would stop a gate's clock in the timer.
if {$mode eq "func"} {
  functional_setup 1
}

# ----------------------------------------------------------------------
# Reach of scan_en
# ----------------------------------------------------------------------

# The model keeps only the worst arc of each clock, so the session counts
# the enable pins behind scan_en that end a setup and a hold check from it
# in their own clock's group
if {$mode eq "shift"} {
  set checked {}
  foreach {delay check} {max setup min hold} {
    set report $view_dir/raw/${model}_scan_en_$check.txt
    report_checks -from [get_ports scan_en] -path_delay $delay -format end \
      -group_path_count 1000000 -endpoint_path_count 1 > $report
    set handle [open $report]
    set group ""
    foreach line [split [read $handle] \n] {
      if {[regexp {group (.+)$} $line -> group]} {
        continue
      }
      if {[regexp {^(\S+) \(} $line -> pin]} {
        dict set checked $check $group $pin 1
      }
    }
    close $handle
  }

  set reach {}
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set instance [$pin instance]
    set port [get_property $pin lib_pin_name]
    if {![regexp {^(SDFH|ICG)} [get_property $instance ref_name] -> kind] || $port ni {SE ENA}} {
      continue
    }
    set clock [get_full_name [get_property [get_pins [get_full_name $instance]/CLK] clocks]]
    set key [list $kind $port $clock]
    if {![dict exists $reach $key]} {
      dict set reach $key {0 0 0}
    }
    lassign [dict get $reach $key] reached setup hold
    incr reached
    if {[dict exists $checked setup $clock [get_full_name $pin]]} {
      incr setup
    }
    if {[dict exists $checked hold $clock [get_full_name $pin]]} {
      incr hold
    }
    dict set reach $key [list $reached $setup $hold]
  }

  set handle [open $view_dir/${model}_scan_en.tsv w]
  puts $handle [join {cell pin clock reached setup hold} \t]
  foreach key [lsort [dict keys $reach]] {
    puts $handle [join [concat $key [dict get $reach $key]] \t]
  }
  close $handle
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The header is replaced by scripts/finish_liberty.py
write_timing_model -library_name $model $view_dir/raw/$model.lib

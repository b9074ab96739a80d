# ----------------------------------------------------------------------
# stage.tcl   Loading and saving of flow stages
# ----------------------------------------------------------------------

# Later stages take the outline from the database that they read
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set ::core_width  [microns [expr {[$core xMax] - [$core xMin]}]]
  set ::core_height [microns [expr {[$core yMax] - [$core yMin]}]]
  set ::die_width   [microns [$die xMax]]
  set ::die_height  [microns [$die yMax]]
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every stage leaves a database for the next one and a DEF for the open
# tools; cells added since the grid get their supply pins tied first
proc save_stage {name} {
  global_connect
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Setup work holds the scan flops' SE pins at 0, as the functional mode
# does. With scan_en free the timer dropped the setup check of a rising D
# on some scan flops (two FFT twiddle multiplier paths, 14 ps short).
# The clock gates' SE pins stay free, since an always-enabled gate with a
# constant enable passes no clock edge in the timer.
proc scan_flop_enables {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/SE
    }
  }
  return [get_pins $pins]
}

proc functional_setup {on} {
  if {![info exists ::flow_scan_enable_free]} {
    return
  }
  if {$on} {
    set_case_analysis 0 [scan_flop_enables]
  } else {
    unset_case_analysis [scan_flop_enables]
  }
}

# ----------------------------------------------------------------------
# flavour_eco.tcl   Synchronizer flops on their flavour twins, in place
# ----------------------------------------------------------------------

set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
set timing_corners {slow fast}
set ::flow_scan_enable_free 1
source flow/pennar_jma/setup.tcl
source flow/lib/reports.tcl

set base_dir $::env(FLOW_BASE)
set ::clock_tree_built 1
read_db $base_dir/routed.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
read_spef $base_dir/final.spef

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Footprint of a master
# ----------------------------------------------------------------------

# Size, site, and every pin's name, direction, use and shapes, then the
# obstructions; two masters with equal lists fit the same place and wires.
# The threshold implant layers (RVTN, LVTP and so on) are the flavour
# itself, so only their shapes are compared.
proc master_footprint {master} {
  set footprint [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend footprint [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box isVia]} {
      set layer [[$box getTechVia] getName]
    } else {
      set layer [[$box getTechLayer] getName]
      regsub {^(SL|L|R)VT([NP])$} $layer {VT\2} layer
    }
    lappend obstructions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend footprint [lsort $obstructions]
  return $footprint
}

# Place, orientation and each pin's net of an instance
proc inst_state {inst} {
  set state [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

# ----------------------------------------------------------------------
# Synchronizer flops
# ----------------------------------------------------------------------

set swaps {}
foreach inst [lsort -command compare_names [$block getInsts]] {
  foreach pattern $synchronizer_flops {
    if {[string match $pattern [$inst getName]] &&
        [regexp {^(DFF\w+|SDFH\w+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
      lappend swaps $inst $base $flavour
      break
    }
  }
}
if {[llength $swaps] / 3 != $flavour_eco_cells} {
  error "flavour eco: [expr {[llength $swaps] / 3}] flops match {$synchronizer_flops}, the setting is $flavour_eco_cells"
}

functional_setup 1
sta::redirect_file_begin $build_dir/flavour_eco_before.txt
foreach {inst base flavour} $swaps {
  foreach corner {slow fast} delay {max min} {
    report_checks -through [get_pins [$inst getName]/QN] -path_delay $delay -corner $corner -digits 1 -fields {cap slew}
    report_checks -to [get_pins [$inst getName]/D] -path_delay $delay -corner $corner -digits 1 -fields {cap slew}
  }
}
sta::redirect_file_end
functional_setup 0

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set state_before {}
foreach inst [$block getInsts] {
  dict set state_before [$inst getName] [inst_state $inst]
}

set edits {}
foreach {inst base flavour} $swaps {
  set old [$inst getMaster]
  set new [$db findMaster ${base}_ASAP7_75t_$synchronizer_flavour]
  if {$new eq "NULL"} {
    error "flavour eco: no master ${base}_ASAP7_75t_$synchronizer_flavour for [$inst getName]"
  }
  if {[$old getName] eq [$new getName]} {
    error "flavour eco: [$inst getName] is already on [$new getName]"
  }
  if {[master_footprint $old] ne [master_footprint $new]} {
    error "flavour eco: [$old getName] and [$new getName] differ in size, site, pins or obstructions"
  }
  $inst swapMaster $new
  lappend edits [list [$inst getName] [$old getName] [$new getName]]
  puts "flavour eco: [$inst getName] [$old getName] -> [$new getName], same footprint and pin shapes"
}

# Every instance keeps its place, orientation, status and nets
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name] || [dict get $state_before $name] ne [inst_state $inst]} {
    puts "flavour eco: $name moved or rewired"
    incr changed
  }
}
if {$changed > 0 || [dict size $state_before] != [llength [$block getInsts]]} {
  error "flavour eco: $changed instances moved or rewired, [dict size $state_before] before and [llength [$block getInsts]] after"
}
puts "flavour eco: [llength $edits] cells swapped, none moved or rewired, no net routed"

set record [open $build_dir/flavour_eco_edits.tsv w]
puts $record "cell\tfrom\tto"
foreach edit $edits {
  puts $record [join $edit \t]
}
close $record

# ----------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------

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

functional_setup 1
sta::redirect_file_begin $build_dir/flavour_eco_after.txt
foreach {inst base flavour} $swaps {
  foreach corner {slow fast} delay {max min} {
    report_checks -through [get_pins [$inst getName]/QN] -path_delay $delay -corner $corner -digits 1 -fields {cap slew}
    report_checks -to [get_pins [$inst getName]/D] -path_delay $delay -corner $corner -digits 1 -fields {cap slew}
  }
}
sta::redirect_file_end
functional_setup 0

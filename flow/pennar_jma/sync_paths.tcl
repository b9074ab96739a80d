# ----------------------------------------------------------------------
# sync_paths.tcl   Synchronizer paths of a routed block, one corner
# ----------------------------------------------------------------------

# One corner a session, because with several corners loaded the fast
# corner takes the slow corner's delays
set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
source flow/pennar_jma/settings/libraries.tcl

set build_dir     $::env(FLOW_BUILD)
set corner        $::env(FLOW_VIEW_CORNER)
set mode          $::env(FLOW_VIEW_MODE)
set sdc           $::env(FLOW_VIEW_SDC)
set output        $::env(SYNC_PATHS_OUT)
set synchronizers $::env(SYNC_INSTANCES)
set_thread_count $::env(FLOW_THREADS)
set ::flow_scan_enable_free 1
source flow/lib/stage.tcl

if {$mode ni {func shift}} {
  error "sync_paths: FLOW_VIEW_MODE is func or shift, not $mode"
}
if {$corner ni {slow typical fast}} {
  error "sync_paths: FLOW_VIEW_CORNER is slow, typical or fast, not $corner"
}
file delete -force $output

# TT, 0.7 V, 25 C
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

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# The functional mode holds the scan flops' SE pins at 0, as the flow and
# the views do, and leaves the clock gates' enables free
if {$mode eq "func"} {
  functional_setup 1
}

set clk_period     [get_property [get_clocks clk] period]
set reg_clk_period [get_property [get_clocks reg_clk] period]
puts [format "sync_paths: %s %s, clk period %.1f ps, reg_clk period %.1f ps" $corner $mode $clk_period $reg_clk_period]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# A figure in ps with one decimal, or the session stops
proc picoseconds {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "sync_paths: $what is '$value', not a time"
  }
  format %.1f $value
}

# The one worst path from a flop to a pin or port, checked against both
proc worst_path {from to delay what} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "sync_paths: [llength $ends] $delay paths for $what"
  }
  set end [lindex $ends 0]
  set start_cell [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  if {$start_cell ne [get_full_name $from]} {
    error "sync_paths: $what starts at $start_cell"
  }
  if {[get_full_name [get_property $end endpoint]] ne [get_full_name $to]} {
    error "sync_paths: $what ends at [get_full_name [get_property $end endpoint]]"
  }
  return $end
}

# Instances between the launching flop and the endpoint, with their cells
proc path_cells {end} {
  set cells {}
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set inst [get_cells -of_objects $pin]
      lappend cells "[get_full_name $inst]:[get_property $inst ref_name]"
    }
  }
  if {$cells eq {}} {
    return -
  }
  return [join $cells " "]
}

# The launching flop's clock pin, early for hold and late for setup
proc launch_arrival {flop delay} {
  set property [dict get {max arrival_max_rise min arrival_min_rise} $delay]
  set arrival [get_property [get_pins [get_full_name $flop]/CLK] $property]
  picoseconds $arrival "$property of [get_full_name $flop]/CLK"
  return $arrival
}

# The scan input that a flop's QN reaches through buffers and inverters,
# or the scan output port that ends its chain
proc scan_successor {flop} {
  set found {}
  set pending [list [get_pins [get_full_name $flop]/QN]]
  for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach driver $pending {
      set net [get_nets -of_objects $driver]
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
          lappend found $port
        }
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $inst]
        if {[get_property $load lib_pin_name] eq "SI" && [string match SDFH* [get_property $inst ref_name]]} {
          lappend found $load
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend next [get_pins -of_objects $inst -filter "direction == output"]
        }
      }
    }
    set pending $next
  }
  if {[llength $found] != 1} {
    error "sync_paths: [get_full_name $flop] reaches [llength $found] scan inputs: [lmap end $found {get_full_name $end}]"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# Every two-flop synchronizer of the netlist must be one of the list
foreach meta [get_cells -quiet -hierarchical {*meta_q$_DFF_P_}] {
  set instance [string range [get_full_name $meta] 0 end-[string length {.meta_q$_DFF_P_}]]
  if {$instance ni $synchronizers} {
    error "sync_paths: synchronizer $instance is not in SYNC_INSTANCES"
  }
}

set rows {}
lappend rows [list - clk_period_ps [picoseconds $clk_period "clk period"] -]
lappend rows [list - reg_clk_period_ps [picoseconds $reg_clk_period "reg_clk period"] -]

foreach synchronizer $synchronizers {
  set meta  [get_cells -quiet "$synchronizer.meta_q\$_DFF_P_"]
  set sync  [get_cells -quiet "$synchronizer.sync_q\$_DFF_P_"]
  if {[llength $meta] != 1 || [llength $sync] != 1} {
    error "sync_paths: flops of $synchronizer not found"
  }
  lappend rows [list $synchronizer meta_cell [get_property $meta ref_name] [get_full_name $meta]]
  lappend rows [list $synchronizer sync_cell [get_property $sync ref_name] [get_full_name $sync]]

  # First to second flop
  set sync_d [get_pins [get_full_name $sync]/D]
  foreach {delay check} {max setup min hold} {
    set end [worst_path $meta $sync_d $delay "$synchronizer meta_q to sync_q"]
    set arrival [get_property $end arrival]
    set launch [launch_arrival $meta $delay]
    lappend rows [list $synchronizer meta_sync_${check}_ps [picoseconds [get_property $end slack] "$synchronizer $check slack"] [path_cells $end]]
    lappend rows [list $synchronizer meta_sync_${check}_arrival_ps [picoseconds $arrival "$synchronizer $check arrival"] \
      "launch clock [format %.1f $launch]"]
    lappend rows [list $synchronizer meta_sync_${check}_delay_ps [picoseconds [expr {$arrival - $launch}] "$synchronizer $check delay"] -]
  }

  # Scan hop out of each flop
  if {$mode eq "shift"} {
    foreach {flop stage} [list $meta meta $sync sync] {
      set successor [scan_successor $flop]
      foreach {delay check} {max setup min hold} {
        set end [worst_path $flop $successor $delay "$synchronizer ${stage}_q scan hop"]
        lappend rows [list $synchronizer ${stage}_scan_${check}_ps [picoseconds [get_property $end slack] "$synchronizer ${stage}_q scan $check slack"] \
          "[get_full_name $successor] [path_cells $end]"]
      }
    }
  }

  # Fan-out of the second flop
  if {$mode eq "func"} {
    set ends [find_timing_paths -from $sync -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "sync_paths: no setup path from $synchronizer sync_q"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    lappend rows [list $synchronizer sync_fanout_setup_ps [picoseconds [get_property $worst slack] "$synchronizer sync_q fan-out slack"] \
      [get_full_name [get_property $worst endpoint]]]
  }
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# Written whole at the end, so that a failed session leaves no table
set handle [open $output.new w]
puts $handle [join {corner mode synchronizer quantity value detail} \t]
foreach row $rows {
  puts $handle [join [concat $corner $mode $row] \t]
}
close $handle
file rename -force $output.new $output
puts "sync_paths: [llength $rows] rows in $output"

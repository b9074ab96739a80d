# ----------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew of clk at one corner
# ----------------------------------------------------------------------

# One corner is loaded alone, because with several in one session the
# latencies of the corners mix
source flow/pennar_jma/settings/libraries.tcl
source flow/pennar_jma/settings/clock.tcl

set corner       $::env(CLOCK_CORNER)
set database     $::env(CLOCK_DB)
set clock_port   clk
set listed_sinks 10

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [dict get [list slow $cell_libs fast $fast_cell_libs] $corner]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $database
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Latency is the late arrival without the on-chip variation derates of the
# SDC, and skew the spread of those arrivals; the timer's early arrivals of
# the same pins lie a few percent below and belong to the timing margins
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Register and macro clock pins reached from the port through buffers,
# inverters and clock gates
proc clock_network_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# A fault run hangs the latest sink straight on the port's net, which the
# check must catch
proc move_sink_to_root {port} {
  set latest ""
  set latest_arrival 0
  foreach iterm [clock_network_sinks $port] {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest_arrival} {
      set latest $iterm
      set latest_arrival $arrival
    }
  }
  puts "fault: [[$latest getInst] getName] moved onto the net of port $port"
  $latest disconnect
  $latest connect [[[ord::get_db_block] findBTerm $port] getNet]
}

if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
  read_spef $::env(CLOCK_PARASITICS)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "sink_at_root"} {
  move_sink_to_root $clock_port
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------

set arrivals {}
set unclocked {}
set macros 0
foreach iterm [clock_network_sinks $clock_port] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set late [get_property [sta_pin $iterm] arrival_max_rise]
  if {$late eq "" || $late > 1e6} {
    lappend unclocked $name
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macros
  }
  lappend arrivals [list $name $late]
}

set count [llength $arrivals]
if {$count == 0} {
  puts "FAIL clock $clock_port at $corner: no clocked sink"
  exit 1
}
set by_early [lsort -real -index 1 $arrivals]
set by_late  [lsort -real -decreasing -index 1 $arrivals]
set earliest [lindex $by_early 0 1]
set latest   [lindex $by_late 0 1]
set skew     [expr {$latest - $earliest}]

puts "clock $clock_port, corner $corner, $database"
puts [format "sinks           %6d (%d SRAM clock pins)" [expr {$count + [llength $unclocked]}] $macros]
puts [format "unclocked       %6d" [llength $unclocked]]
puts [format "insertion min   %8.1f ps" $earliest]
puts [format "insertion max   %8.1f ps" $latest]
puts [format "skew            %8.1f ps" $skew]
puts "latest sinks:"
foreach item [lrange $by_late 0 [expr {$listed_sinks - 1}]] {
  puts [format "  %8.1f  %s" [lindex $item 1] [lindex $item 0]]
}
puts "earliest sinks:"
foreach item [lrange $by_early 0 [expr {$listed_sinks - 1}]] {
  puts [format "  %8.1f  %s" [lindex $item 1] [lindex $item 0]]
}
foreach name [lrange $unclocked 0 [expr {$listed_sinks - 1}]] {
  puts "  unclocked  $name"
}

set passed [expr {[llength $unclocked] == 0 && $latest <= $clock_max_insertion && $skew <= $clock_max_skew}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts [format "%s clock %s at %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d unclocked" \
        $verdict $clock_port $corner $latest $clock_max_insertion $skew $clock_max_skew [llength $unclocked]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

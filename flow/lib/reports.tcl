# ----------------------------------------------------------------------
# reports.tcl   Utilization, scan and timing reports of a stage
# ----------------------------------------------------------------------

# Cells, taps and macros over the area of each region of the data flow,
# over the whole core height, with and without the spare cells
proc report_region_utilization {file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set south [microns [$core yMin]]
  set north [microns [$core yMax]]
  set area  {}
  set spare {}
  foreach {region from to} $::regions {
    dict set area $region 0.0
    dict set spare $region 0.0
  }

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set width [microns [expr {[$box xMax] - [$box xMin]}]]
    set height [microns [expr {[$box yMax] - [$box yMin]}]]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach {region from to} $::regions {
      lassign [region_span $region] west east
      if {$x >= $west && $x < $east} {
        dict set area $region [expr {[dict get $area $region] + $width * $height}]
        if {[string match spare_* [$inst getName]]} {
          dict set spare $region [expr {[dict get $spare $region] + $width * $height}]
        }
        break
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-8s %10s %10s %10s %8s %10s %12s" region west_um east_um area_um2 util_pct spare_um2 no_spare_pct]
  set total 0.0
  set total_spare 0.0
  foreach {region from to} $::regions {
    lassign [region_span $region] west east
    set region_area [expr {($east - $west) * ($north - $south)}]
    set used [dict get $area $region]
    set spares [dict get $spare $region]
    set total [expr {$total + $used}]
    set total_spare [expr {$total_spare + $spares}]
    puts $out [format "%-8s %10.2f %10.2f %10.1f %8.1f %10.1f %12.1f" $region $west $east $used \
      [expr {100.0 * $used / $region_area}] $spares [expr {100.0 * ($used - $spares) / $region_area}]]
  }
  set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * ($north - $south)}]
  puts $out [format "%-8s %10s %10s %10.1f %8.1f %10.1f %12.1f" core - - $total [expr {100.0 * $total / $core_area}] \
    $total_spare [expr {100.0 * ($total - $total_spare) / $core_area}]]
  close $out
}

proc write_chain_table {chains file} {
  set out [open $file w]
  puts $out "chain\tposition\tinstance\thop_um"
  set number 0
  foreach chain $chains {
    if {$number == $::scan_core_chains} {
      set number $::scan_port_chain
    }
    set position 0
    set total 0.0
    set longest 0.0
    foreach inst $chain {
      lassign [centre $inst] x y
      set hop [expr {$position == 0 ? 0.0 : abs($x - $last_x) + abs($y - $last_y)}]
      set total [expr {$total + $hop}]
      set longest [expr {max($longest, $hop)}]
      puts $out [format "%d\t%d\t%s\t%.2f" $number $position [$inst getName] $hop]
      lassign [list $x $y] last_x last_y
      incr position
    }
    puts [format "scan: chain %d hops %.0f um, longest %.1f um" $number $total $longest]
    incr number
  }
  close $out
}

# Setup and hold slack, the worst paths, and a one-line summary
proc report_placed_timing {prefix paths} {
  functional_setup 1
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup_paths.txt
  report_checks -path_delay max -group_path_count [expr {10 * $paths}] -format end -digits 1 > ${prefix}_setup_endpoints.txt
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  functional_setup 0

  report_checks -path_delay min -group_path_count $paths -digits 1 > ${prefix}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
  set hold_wns  [sta::worst_slack_cmd min]
  set cells [llength [[ord::get_db_block] getInsts]]
  set area [sta::format_area [rsz::design_area] 1]
  set out [open ${prefix}_timing_summary.txt w]
  puts $out [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d instances, %s um2" \
               [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $cells $area]
  close $out
}

# Signal nets with two or more pins but no wire, and supply pins on no net
proc report_connectivity {file} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set out [open $file w]
  puts $out "unrouted_nets [llength $unrouted]"
  puts $out "unconnected_supply_pins [llength $floating]"
  foreach name [lrange $unrouted 0 49] {
    puts $out "unrouted $name"
  }
  foreach name [lrange $floating 0 49] {
    puts $out "floating $name"
  }
  close $out
}

# ----------------------------------------------------------------------
# threshold.tcl   SLVT cells given back where the slack allows
# ----------------------------------------------------------------------

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Repair takes SLVT twins on every path that it shortens, more than the
# paths need. Each SLVT logic cell, most slack first, takes its LVT twin
# and keeps it only if every path through it still has the margin (ps), so
# no path falls below it. The timer is updated after each swap. Cells
# matched by the kept names, such as synchronizer flops, stay SLVT.
proc recover_slvt {margin {keep {}}} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin ne "NULL"} {
      lappend candidates [list $inst [output_slack $inst] $twin]
    }
  }

  set recovered 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack twin
    if {$slack < $margin} {
      break
    }
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[output_slack $inst] < $margin} {
      $inst swapMaster $master
    } else {
      incr recovered
    }
  }
  puts [format "threshold: %d of %d SLVT cells to LVT at a margin of %s ps, setup WNS %.1f ps" $recovered \
          [llength $candidates] $margin [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $recovered
}

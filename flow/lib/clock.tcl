# ----------------------------------------------------------------------
# clock.tcl   SRAM clock pins on the register tree
# ----------------------------------------------------------------------

# Clock pins of every macro, taken off their nets; returns {iterm net}
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend detached [list $iterm $net]
          $iterm disconnect
        }
      }
    }
  }
  return $detached
}

# Ungated leaf net of a flop's clock, or NULL behind a clock gate
proc free_leaf_net {flop root} {
  set leaf [[$flop findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $root} {
      return $leaf
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          return "NULL"
        }
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# Each macro clock pin joins the leaf net of the nearest ungated flop on the
# same root, so the SRAM is clocked with the registers around it
proc attach_macro_clocks {detached} {
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach item $detached {
    lassign $item iterm root
    lassign [[$iterm getInst] getLocation] x y
    set ranked {}
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    set leaf "NULL"
    foreach pair [lsort -integer -index 0 $ranked] {
      set leaf [free_leaf_net [lindex $pair 1] $root]
      if {$leaf ne "NULL"} {
        break
      }
    }
    if {$leaf eq "NULL"} {
      set leaf $root
    }
    $iterm connect $leaf
  }
}

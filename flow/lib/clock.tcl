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

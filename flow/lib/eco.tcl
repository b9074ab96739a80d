# ----------------------------------------------------------------------
# eco.tcl   Nets changed by an ECO on a routed database
# ----------------------------------------------------------------------

# Each signal net's pins and their cells' masters and places, so that a
# later call finds every net that repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets whose pins differ from the signatures taken before
proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

# Their wires go, so that the routers take them up again
proc unroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

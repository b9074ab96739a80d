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

# Cells on the late paths, those under the given slack in ps, take their
# SLVT twins, which have the same footprint and pins, so no wire moves.
# Returns the count swapped.
proc swap_late_paths_to_slvt {rounds paths {slack_max 0}} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $slack_max] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [string match {*DFF*} $base] || [string match {ICG*} $base]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr changed
        }
      }
    }
    incr swapped $changed
    puts [format "eco: round %d, %d cells to SLVT, setup WNS %.1f ps" $round $changed \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$changed == 0} {
      break
    }
  }
  return $swapped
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

# Placed cells become LOCKED, so that only new and resized cells move;
# returns them to be set PLACED again
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Signal nets whose routed length exceeds ratio times their pins' bounding
# box plus slack microns
proc detoured_nets {ratio slack} {
  set detoured {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[microns [$wire getLength]] > $ratio * [microns $box] + $slack} {
      lappend detoured $net
    }
  }
  return $detoured
}

# A port whose net meets logic other than a buffer or an inverter gets a
# buffer of its own beside its pin; returns the ports so buffered
proc buffer_bare_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {($input || [$iterm isOutputSignal]) && ![regexp {^(BUF|INV)x} $cell]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name [$bterm getName]
    set inside [odb::dbNet_create $block "${name}_port_net"]
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inside
    } else {
      [$buffer findITerm A] connect $inside
      [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: port $name buffered"
    lappend buffered $name
  }
  return $buffered
}

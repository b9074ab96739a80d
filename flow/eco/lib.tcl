# ----------------------------------------------------------------------
# lib.tcl   Spare cells and rewiring of a metal-only ECO
# ----------------------------------------------------------------------

# Spare groups by their cells' names, spare_<region>_<group>_<kind>_<index>,
# each with its tie-low net
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[a-z]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Repair would size or remove gates without loads, and neither DEF nor
# netlist carries the mark. The database refuses to rewire a cell or net
# under it, so it is lifted for the edits and set again after them.
proc hold_spares {groups {hold 1}} {
  set count 0
  dict for {group cells} $groups {
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch $hold
        incr count
      }
    }
    set low [[ord::get_db_block] findNet ${group}_low]
    if {$low ne "NULL"} {
      $low setDoNotTouch $hold
    }
  }
  return $count
}

# A spare is free while every input is on its group's tie net and its
# output drives nothing
proc spare_is_free {inst group} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc free_spares {groups group master_pattern} {
  set free {}
  foreach inst [dict get $groups $group] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [spare_is_free $inst $group]} {
      lappend free $inst
    }
  }
  return [lsort -command compare_names $free]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the cells on the given nets and instance pins
proc pins_centre {nets inst_pins} {
  set block [ord::get_db_block]
  set points {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend points [inst_centre [$iterm getInst]]
    }
  }
  foreach inst_pin $inst_pins {
    lappend points [inst_centre [$block findInst [lindex [split $inst_pin /] 0]]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Nearest group, by its first cell, that still has the free cells asked
# for as {master_pattern count ...}
proc nearest_spare_group {groups point needs} {
  lassign $point x y
  set best ""
  set best_distance 1e9
  dict for {group cells} $groups {
    set enough 1
    foreach {pattern count} $needs {
      if {[llength [free_spares $groups $group $pattern]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [inst_centre [lindex $cells 0]] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no spare group has $needs"
  }
  return $best
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

# Moves one instance pin onto a net, creating the net if asked
proc rewire {inst_name pin net_name {create 0}} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {!$create} {
      error "metal eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  $iterm disconnect
  $iterm connect $net
  lappend ::metal_eco_rewired [list $inst_name/$pin $old_name $net_name]
}

# One spare gate of a group joins the logic: inputs as {pin net ...}, its
# output on a new net
proc spare_gate {groups group master_pattern inputs output} {
  set inst [lindex [free_spares $groups $group $master_pattern] 0]
  if {$inst eq ""} {
    error "metal eco: $group has no free $master_pattern"
  }
  foreach {pin net} $inputs {
    find_net $net
    rewire [$inst getName] $pin $net
  }
  set output_pin [expr {[string match TIE* [[$inst getMaster] getName]] ? "H" : "Y"}]
  rewire [$inst getName] $output_pin $output 1
  lappend ::metal_eco_spares [list [$inst getName] [[$inst getMaster] getName] $output]
  return $inst
}

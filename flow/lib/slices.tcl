# ----------------------------------------------------------------------
# slices.tcl   Bit-sliced slot regions of register groups
# ----------------------------------------------------------------------

# Instance name without the escapes of the database
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Registers that the slice stage fixed in their slots
proc sliced_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Taken x spans of every row, from fixed cells, macros with their halo and
# placement blockages, in database units
proc build_row_map {} {
  global row_map row_orient row_south row_pitch
  set block [ord::get_db_block]
  set row_map {}
  set row_orient {}
  set ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    lappend ys [$box yMin]
  }
  set ys [lsort -integer -unique $ys]
  set row_south [lindex $ys 0]
  set row_pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  foreach y $ys {
    dict set row_map $y {}
  }

  set halo [dbu $::macro_halo]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    take_span [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Rows cut around macros leave gaps that count as taken too
  set core [$block getCoreArea]
  foreach y $ys {
    set covered {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y} {
        lappend covered [list [$box xMin] [$box xMax]]
      }
    }
    set edge [$core xMin]
    foreach span [lsort -integer -index 0 $covered] {
      if {[lindex $span 0] > $edge} {
        dict lappend row_map $y [list $edge [lindex $span 0]]
      }
      set edge [expr {max($edge, [lindex $span 1])}]
    }
    if {$edge < [$core xMax]} {
      dict lappend row_map $y [list $edge [$core xMax]]
    }
  }
}

proc take_span {west south east north} {
  global row_map
  dict for {y spans} $row_map {
    if {$y + $::row_pitch > $south && $y < $north} {
      dict lappend row_map $y [list $west $east]
    }
  }
}

proc span_free {y west east} {
  global row_map
  if {![dict exists $row_map $y]} {
    return 0
  }
  foreach span [dict get $row_map $y] {
    if {[lindex $span 0] < $east && $west < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# West edges of the columns of a slot region whose rows start at south:
# each column sits at the next x that is free in all of its rows
proc free_columns {west south rows count width pitch east_limit} {
  set site [dbu $::site_width]
  set columns {}
  set x [expr {$west + ($site - $west % $site) % $site}]
  while {[llength $columns] < $count} {
    if {$x + $width > $east_limit} {
      return {}
    }
    set free 1
    for {set row 0} {$row < $rows} {incr row} {
      if {![span_free [expr {$south + $row * $::row_pitch}] $x [expr {$x + $pitch}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend columns $x
      incr x $pitch
    } else {
      incr x $site
    }
  }
  return $columns
}

# Place one slot region: registers are {column bit instance}, column c in the
# c-th free column and bit b in row b above south; each slot is written to
# the table and the registers are fixed
proc place_slot_region {group tier registers west south columns pitch table} {
  set minimum [tcl::mathfunc::min {*}[lmap item $registers { lindex $item 1 }]]
  foreach item $registers {
    lassign $item column bit inst
    set x [lindex $columns $column]
    set y [expr {$south + ($bit - $minimum) * $::row_pitch}]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $table [join [list $group $tier $bit $column [plain_name $inst] \
                         [format %.3f [microns $x]] [format %.3f [microns $y]] \
                         [format %.3f [microns $x]] [format %.3f [microns $y]] \
                         [format %.3f [microns [expr {$x + $pitch}]]] \
                         [format %.3f [microns [expr {$y + $::row_pitch}]]]] "\t"]
  }
  set east [expr {[lindex $columns end] + $pitch}]
  set north [expr {$south + ([tcl::mathfunc::max {*}[lmap item $registers { lindex $item 1 }]] - $minimum + 1) * $::row_pitch}]
  take_span [lindex $columns 0] $south $east $north
  list [lindex $columns 0] $south $east $north
}

# Nearest place to a target for a region of rows x count columns, searched
# in rings of rows and columns inside the given x limits
proc find_region {target_x target_y rows count width pitch west_limit east_limit south_limit north_limit} {
  global row_south row_pitch row_map
  set site [dbu $::site_width]
  set row_count [dict size $row_map]
  set target_row [expr {int(($target_y - $row_south) / $row_pitch) - $rows / 2}]
  set step [expr {4 * $pitch}]
  set best {}
  set best_distance 1e30
  for {set ring 0} {$ring < $row_count} {incr ring 2} {
    foreach row [list [expr {$target_row - $ring}] [expr {$target_row + $ring}]] {
      set south [expr {$row_south + $row * $row_pitch}]
      if {$row < 0 || $row + $rows > $row_count || $south < $south_limit || $south + $rows * $row_pitch > $north_limit} {
        continue
      }
      for {set x [expr {max($west_limit, $target_x - 40 * $step)}]} {$x < min($east_limit, $target_x + 40 * $step)} {incr x $step} {
        set x [expr {$x - ($x % $site)}]
        set columns [free_columns $x $south $rows $count $width $pitch $east_limit]
        if {$columns eq "" || [lindex $columns end] - [lindex $columns 0] > ($count + 2) * $pitch} {
          continue
        }
        set centre_x [expr {([lindex $columns 0] + [lindex $columns end] + $pitch) / 2}]
        set centre_y [expr {$south + $rows * $row_pitch / 2}]
        set distance [expr {abs($centre_x - $target_x) + abs($centre_y - $target_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $south $columns]
        }
      }
    }
    if {$best ne "" && $ring * $row_pitch > $best_distance} {
      break
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# floorplan.tcl   Helpers for macros, pins and keep-outs
# ----------------------------------------------------------------------

# Left and right edge of a region of the data flow, in microns of the die
proc region_span {name} {
  foreach {region from to} $::regions {
    if {$region eq $name} {
      return [list [expr {$::core_margin + $from * $::core_width}] \
                   [expr {$::core_margin + $to * $::core_width}]]
    }
  }
  error "no region $name"
}

# South and north edge of FFT band k, band 0 being the northmost
proc band_span {k} {
  set height [expr {$::core_height / $::fft_bands}]
  set top    [expr {$::core_margin + $::core_height - $k * $height}]
  list [expr {$top - $height}] $top
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Place a macro by its lower left corner, keep rows off its halo and keep
# the placer off the strip in front of its pins
proc place_sram {inst x y orient pin_side} {
  lassign [macro_size $inst] width height
  # The macro is snapped so that its pins lie on the routing tracks, so the
  # keep-out strip follows where it ended
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]

  set halo $::macro_pin_halo
  set block [ord::get_db_block]
  if {$pin_side eq "east"} {
    set strip [odb::dbBlockage_create $block [dbu [expr {$x + $width}]] [dbu $y] \
                 [dbu [expr {$x + $width + $halo}]] [dbu [expr {$y + $height}]]]
  } else {
    set strip [odb::dbBlockage_create $block [dbu [expr {$x - $halo}]] [dbu $y] \
                 [dbu $x] [dbu [expr {$y + $height}]]]
  }
  $strip setSoft
}

# Spread ports evenly along one edge between two coordinates
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0.0 $along];           set layer $::pin_hor_layer }
      east  { set location [list $::die_width $along];  set layer $::pin_hor_layer }
      south { set location [list $along 0.0];           set layer $::pin_ver_layer }
      north { set location [list $along $::die_height]; set layer $::pin_ver_layer }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Bits of a bus port from low to high, as names
proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc existing_ports {names} {
  set block [ord::get_db_block]
  lmap name $names { if {[$block findBTerm $name] eq "NULL"} continue; set name }
}

# Core size for a utilization at an aspect ratio, from the linked netlist
# with its flops counted as the scan flops they become, the macros, and the
# taps that a core of that size takes; rounded to whole sites and rows
proc size_outline {utilization ratio swap_map} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
      set master [$db findMaster "[dict get $swap_map $size]_$suffix"]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set tap [$db findMaster $::tap_master]
  set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
  set core [expr {$area / $utilization}]
  for {set round 0} {$round < 4} {incr round} {
    set height [expr {sqrt($core / $ratio)}]
    set width  [expr {$height * $ratio}]
    set taps   [expr {($height / $::row_height) * ($width / (2.0 * $::tap_distance) + 2)}]
    set core   [expr {($area + $taps * $tap_area) / $utilization}]
  }
  set height [expr {$::row_height * round(sqrt($core / $ratio) / $::row_height)}]
  set width  [expr {$::site_width * round($height * $ratio / $::site_width)}]
  puts [format "outline: core %.3f x %.3f um for %.1f um2 of cells, macros and %d taps" $width $height $area [expr {round($taps)}]]
  list $width $height
}

# ----------------------------------------------------------------------
# Power grid clean-up
# ----------------------------------------------------------------------

# Where a mesh strap only grazes the end of a strap cut short at an SRAM,
# the grid generator leaves a stack whose bottom pad overhangs the strap end
# and breaks the rectangle rule. Such stacks carry next to no current, so
# the whole stack and its fill patches are taken out.
proc drop_overhanging_stacks {nets layer} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $nets {
    set net [$block findNet $name]
    set straps {}
    set vias {}
    set patches {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          lappend patches $box
        }
      }
    }

    set sites {}
    foreach box $vias {
      foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set inside 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend sites [$box getViaXY]
        }
      }
    }

    set doomed {}
    foreach site [lsort -unique $sites] {
      lassign $site x y
      foreach box $vias {
        if {[$box getViaXY] eq $site} {
          lappend doomed $box
        }
      }
      foreach box $patches {
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          lappend doomed $box
        }
      }
      puts [format "grid: stack of %s at (%.3f, %.3f) dropped, its %s pad overhangs the strap" $name [microns $x] [microns $y] $layer]
      incr dropped
    }
    foreach box [lsort -unique $doomed] {
      odb::dbSBox_destroy $box
    }

    # A strap stub between two stacked SRAMs hung on its dropped stack alone
    set left {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend left [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set near 0
        foreach site $sites {
          lassign $site x y
          if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] - 100 <= $y && $y <= [$box yMax] + 100} {
            set near 1
          }
        }
        if {!$near} {
          continue
        }
        set held 0
        foreach via $left {
          lassign $via x0 y0 x1 y1
          if {$x0 <= [$box xMax] && [$box xMin] <= $x1 && $y0 <= [$box yMax] && [$box yMin] <= $y1} {
            set held 1
            break
          }
        }
        if {!$held} {
          puts [format "grid: %s strap stub at (%.3f, %.3f) dropped with its stack" $name [microns [$box xMin]] [microns [$box yMin]]]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  return $dropped
}

# ----------------------------------------------------------------------
# spares.tcl   Spare cell groups for metal-only ECOs
# ----------------------------------------------------------------------

# Standard-cell area of the placed logic inside a box, with its centroid,
# as {area x y}
proc logic_in_box {insts west south east north} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach item $insts {
    lassign $item x y cell_area
    if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
      set area  [expr {$area + $cell_area}]
      set sum_x [expr {$sum_x + $x * $cell_area}]
      set sum_y [expr {$sum_y + $y * $cell_area}]
    }
  }
  if {$area == 0.0} {
    return [list 0.0 [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]]
  }
  return [list $area [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# Shares of a whole count in proportion to weights, by largest remainder
proc apportion {total weights} {
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  set counts {}
  set remainders {}
  set given 0
  dict for {key weight} $weights {
    set exact [expr {$total * $weight / $sum}]
    dict set counts $key [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $key [expr {$exact - int($exact)}]]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total - $given - 1}]] {
    dict incr counts [lindex $item 0]
  }
  return $counts
}

# One group: the cells side by side in a row from (x, y), every input on
# the group's tie-low cell, flops on the clock port's net
proc place_spare_group {name x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_y [expr {round($y / $::row_height) * $::row_height}]
  set site_x [expr {round($x / $::site_width) * $::site_width}]
  set low_net [odb::dbNet_create $block ${name}_low]
  set cells {}

  foreach {kind master count} $::spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
      $inst setLocation [dbu $site_x] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set site_x [expr {$site_x + [microns [[$inst getMaster] getWidth]]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low_net
        }
      }
      if {$kind eq "low"} {
        [$inst findITerm L] connect $low_net
      }
      lappend cells $inst
    }
  }

  # Repair would drop or resize gates without loads. Flops stay free, since
  # the tree builder must move their clock pins.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  return $cells
}

# Groups over the regions of the data flow in proportion to their placed
# logic, each at the logic's centroid in one tile of its region
proc place_spare_cells {groups clock_port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set south [microns [$core yMin]]
  set north [microns [$core yMax]]
  set clock_net [[$block findBTerm $clock_port] getNet]

  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend insts [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                        [expr {[microns [$box getDX]] * [microns [$box getDY]]}]]
  }

  set weights {}
  foreach {region from to} $::regions {
    lassign [region_span $region] west east
    dict set weights $region [lindex [logic_in_box $insts $west $south $east $north] 0]
  }
  set counts [apportion $groups $weights]

  set placed 0
  dict for {region count} $counts {
    if {$count == 0} {
      continue
    }
    lassign [region_span $region] west east
    set width [expr {$east - $west}]
    set height [expr {$north - $south}]
    set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
    set rows [expr {int(ceil(double($count) / $columns))}]

    # The tiles with the most logic get a group each
    set tiles {}
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set tile_west [expr {$west + $column * $width / $columns}]
        set tile_south [expr {$south + $row * $height / $rows}]
        lappend tiles [list $column $row {*}[logic_in_box $insts $tile_west $tile_south \
          [expr {$tile_west + $width / $columns}] [expr {$tile_south + $height / $rows}]]]
      }
    }
    set tiles [lsort -real -decreasing -index 2 $tiles]
    set tiles [lsort -integer -index 1 [lsort -integer -index 0 [lrange $tiles 0 [expr {$count - 1}]]]]
    set number 0
    foreach tile $tiles {
      lassign $tile column row area x y
      place_spare_group [format "spare_%s_%02d" $region $number] $x $y $clock_net
      incr number
      incr placed
    }
    puts [format "spares: %-6s %2d groups, %.0f um2 of logic" $region $count [dict get $weights $region]]
  }
  puts "spares: $placed groups of [expr {[tcl::mathop::+ {*}[lmap {kind master count} $::spare_cells { set count }]]}] cells"
}

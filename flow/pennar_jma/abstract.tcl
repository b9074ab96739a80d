# ----------------------------------------------------------------------
# abstract.tcl   LEF abstract of the routed block
# ----------------------------------------------------------------------

set ::env(FLOW_FLAVOURS) {LVT RVT SLVT}
source flow/pennar_jma/settings/libraries.tcl

set design_top $::env(FLOW_TOP)
set build_dir  $::env(FLOW_BUILD)
set raw_dir    $build_dir/views/raw
set_thread_count $::env(FLOW_THREADS)
file mkdir $raw_dir

# ----------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/routed.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The writer blocks every layer in use over the whole die, supply and
# signal pins included. scripts/finish_abstract.py opens them again.
write_abstract_lef -bloat_occupied_layers $raw_dir/$design_top.lef

# ----------------------------------------------------------------------
# Shapes on the supply pin layers
# ----------------------------------------------------------------------

# Supply pin boxes by layer
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside_supply_pin {layer net x0 y0 x1 y1} {
  foreach pin [dict get $::pin_boxes $layer] {
    lassign $pin pin_net px0 py0 px1 py1
    if {$pin_net eq $net && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

# Via boxes stand in the via's own frame, moved by the placed via's corner
proc via_layer_boxes {via x y} {
  set frame [$via getBBox]
  set dx [expr {$x - [$frame xMin]}]
  set dy [expr {$y - [$frame yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                       [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# Any shape there that is not part of a supply pin must stay obstructed.
# The file lists them in database units, one a line.
set units  [$block getDefUnits]
set shapes {}
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  set boxes {}

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes {*}[via_layer_boxes $via [$box xMin] [$box yMin]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_shapes [odb::dbWireShapeItr]
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes {*}[via_layer_boxes $via [$box xMin] [$box yMin]]
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {![dict exists $pin_boxes $layer]} {
      continue
    }
    if {![inside_supply_pin $layer $net_name $x0 $y0 $x1 $y1]} {
      lappend shapes [list $layer $net_name $x0 $y0 $x1 $y1]
    }
  }
}

set listing [open $raw_dir/supply_layer_shapes.tsv w]
puts $listing "# units $units, supply pin layers [lsort [dict keys $pin_boxes]]"
foreach entry [lsort -unique $shapes] {
  puts $listing [join $entry "\t"]
}
close $listing
puts "supply pin layers [lsort [dict keys $pin_boxes]]: [llength [lsort -unique $shapes]] other shapes"

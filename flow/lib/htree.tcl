# ----------------------------------------------------------------------
# htree.tcl   Clock trunk, 16-tap H-tree and gates at the taps
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tap grid
# ----------------------------------------------------------------------

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

# Centre of tap region (column, row), column 0 west and row 0 south
proc tap_point {column row} {
  lassign [core_box] west south east north
  set width  [expr {($east - $west) / $::htree_columns}]
  set height [expr {($north - $south) / $::htree_rows}]
  list [expr {$west + ($column + 0.5) * $width}] [expr {$south + ($row + 0.5) * $height}]
}

proc tap_region {x y} {
  lassign [core_box] west south east north
  set column [expr {int(floor(($x - $west) / ($east - $west) * $::htree_columns))}]
  set row    [expr {int(floor(($y - $south) / ($north - $south) * $::htree_rows))}]
  list [expr {min(max($column, 0), $::htree_columns - 1)}] [expr {min(max($row, 0), $::htree_rows - 1)}]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Cells of the tree
# ----------------------------------------------------------------------

proc new_clock_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A cell of the tree centred at (x, y) in microns; the legalizer moves it to
# the nearest free site
proc place_clock_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "htree: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set x [expr {$x - [microns [$master getWidth]] / 2}]
  set y [expr {$y - [microns [$master getHeight]] / 2}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::htree_cells $inst
  return $inst
}

proc clock_buffer {name master x y input} {
  set inst [place_clock_cell $name $master $x $y]
  [$inst findITerm A] connect $input
  set output [new_clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::htree_nets $output
  return $output
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Every load of the clock net and of the gates behind it, as {iterm gate},
# gate being the unit's clock gate or an empty string for ungated sinks
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$gated isOutputSignal]} {
          lappend sinks [list $gated $inst]
        }
      }
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks [list $iterm ""]
    } else {
      error "htree: [$inst getName] ($master) on the clock net is neither a register nor a clock gate"
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------

# Buffers from the clock pin to the core centre, then two H levels: the root
# drives the four quadrant centres and each quadrant buffer its four taps,
# with or without a buffer at each tap. Returns the tap nets as a dict keyed
# by "column row".
proc build_trunk {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [core_box] west south east north
  set centre_x [expr {($west + $east) / 2}]
  set centre_y [expr {($south + $north) / 2}]

  # Trunk
  set net [$bterm getNet]
  set start_x [expr {max($pin_x, $west + 2.0)}]
  set start_y [expr {max($pin_y, $south + 2.0)}]
  for {set stage 0} {$stage < $::trunk_stages} {incr stage} {
    set share [expr {double($stage) / $::trunk_stages}]
    set x [expr {$start_x + $share * ($centre_x - $start_x)}]
    set y [expr {$start_y + $share * ($centre_y - $start_y)}]
    set net [clock_buffer htree_trunk_$stage $::trunk_buffer $x $y $net]
  }
  set root [clock_buffer htree_root $::trunk_buffer $centre_x $centre_y $net]

  # Quadrants and taps
  set taps {}
  for {set quadrant_column 0} {$quadrant_column < 2} {incr quadrant_column} {
    for {set quadrant_row 0} {$quadrant_row < 2} {incr quadrant_row} {
      set columns [list [expr {2 * $quadrant_column}] [expr {2 * $quadrant_column + 1}]]
      set rows    [list [expr {2 * $quadrant_row}] [expr {2 * $quadrant_row + 1}]]
      lassign [tap_point [lindex $columns 0] [lindex $rows 0]] x0 y0
      lassign [tap_point [lindex $columns 1] [lindex $rows 1]] x1 y1
      set quadrant [clock_buffer htree_quadrant_c${quadrant_column}_r${quadrant_row} $::quadrant_buffer \
                      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $root]
      foreach column $columns {
        foreach row $rows {
          lassign [tap_point $column $row] x y
          if {$::tap_buffer eq ""} {
            dict set taps "$column $row" $quadrant
          } else {
            dict set taps "$column $row" [clock_buffer htree_tap_c${column}_r${row} $::tap_buffer $x $y $quadrant]
          }
        }
      }
    }
  }
  return $taps
}

# ----------------------------------------------------------------------
# Gates at the taps
# ----------------------------------------------------------------------

# One gate for each unit in each tap region that holds its sinks. A unit's
# own gate serves the region with most of its sinks, and clones with the
# same enable and test enable serve the others. Ungated sinks get an
# always-enabled gate. Every gate takes the stronger tap master, since it
# drives a whole region's tree. Returns the gate output nets.
proc build_tap_gates {port taps sinks} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $port] getNet]

  # Sinks by unit and region
  set units {}
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm gate
    set unit [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict set units $unit $gate
    set region [tap_region {*}[iterm_point $iterm]]
    if {[dict exists $groups $unit $region]} {
      dict set groups $unit $region [concat [dict get $groups $unit $region] [list $iterm]]
    } else {
      dict set groups $unit $region [list $iterm]
    }
  }
  set groups [merge_small_groups $groups]
  set gated_nets {}

  # Everything leaves the port's net but the trunk
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "htree_trunk_0"} {
      $iterm disconnect
    }
  }

  # An always-enabled gate takes scan_en and its inverse, so that both pins
  # stay live for the timer, since a tied pin stops OpenSTA passing the
  # rising edge. A port keeps them known in a four-state simulation, where
  # the synchronized reset was unknown before the first reset.
  # They hang on the enable tree's root buffer, because repair later split
  # the port's own net and left gates on it unbuffered
  set enable_root [$block findInst scan_en_buffer_root]
  if {$enable_root eq "NULL"} {
    error "htree: no scan_en_buffer_root to drive the always-enabled gates"
  }
  set scan_enable [[$enable_root findITerm Y] getNet]

  dict for {unit regions} $groups {
    set gate [dict get $units $unit]
    set home ""
    set most 0
    dict for {region loads} $regions {
      if {[llength $loads] > $most} {
        set most [llength $loads]
        set home $region
      }
    }
    dict for {region loads} $regions {
      lassign $region column row
      lassign [tap_point $column $row] x y
      if {$unit eq "free"} {
        set cell [place_clock_cell htree_free_gate_c${column}_r${row} $::tap_gate $x $y]
        set inverter [place_clock_cell htree_free_inverter_c${column}_r${row} $::free_gate_inverter $x [expr {$y - 0.27}]]
        set inverted [odb::dbNet_create $block htree_free_enable_c${column}_r${row}]
        [$inverter findITerm A] connect $scan_enable
        [$inverter findITerm Y] connect $inverted
        [$cell findITerm ENA] connect $inverted
        [$cell findITerm SE] connect $scan_enable
        set output [new_clock_net htree_free_gclk_c${column}_r${row}]
        [$cell findITerm GCLK] connect $output
      } elseif {$region eq $home} {
        set cell $gate
        $cell swapMaster [[ord::get_db] findMaster $::tap_gate]
        set width [microns [[$cell getMaster] getWidth]]
        $cell setLocation [dbu [expr {$x - $width / 2}]] [dbu $y]
        lappend ::htree_cells $cell
        set output [[$cell findITerm GCLK] getNet]
      } else {
        set cell [place_clock_cell "${unit}_c${column}_r${row}" $::tap_gate $x $y]
        foreach pin {ENA SE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [new_clock_net "${unit}_gclk_c${column}_r${row}"]
        [$cell findITerm GCLK] connect $output
      }
      [$cell findITerm CLK] connect [dict get $taps $region]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      lappend gated_nets $output
    }
  }
  return $gated_nets
}

# A unit's sinks in a region where it has only a few join its nearest
# larger group, since a gate over a handful of sinks gets a shallow tree
# that the others can't be balanced against
proc merge_small_groups {groups} {
  set merged {}
  dict for {unit regions} $groups {
    set large {}
    set small {}
    dict for {region loads} $regions {
      if {[llength $loads] >= $::htree_min_gate_sinks} {
        dict set large $region $loads
      } else {
        dict set small $region $loads
      }
    }
    if {[dict size $large] == 0} {
      set biggest ""
      dict for {region loads} $small {
        if {$biggest eq "" || [llength $loads] > [llength [dict get $small $biggest]]} {
          set biggest $region
        }
      }
      dict set large $biggest [dict get $small $biggest]
      dict unset small $biggest
    }
    dict for {region loads} $small {
      lassign $region column row
      set nearest ""
      set distance 0
      foreach target [dict keys $large] {
        lassign $target target_column target_row
        set steps [expr {abs($target_column - $column) + abs($target_row - $row)}]
        if {$nearest eq "" || $steps < $distance} {
          set nearest $target
          set distance $steps
        }
      }
      dict set large $nearest [concat [dict get $large $nearest] $loads]
    }
    dict set merged $unit $large
  }
  return $merged
}

# ----------------------------------------------------------------------
# Whole tree above the tree builder
# ----------------------------------------------------------------------

# Builds trunk, H-tree and gates, legalizes them, and keeps them from the
# tree builder and every later repair; returns the gate output nets
proc build_htree {port} {
  set ::htree_cells {}
  set ::htree_nets {}
  set sinks [clock_sinks [[[ord::get_db_block] findBTerm $port] getNet]]
  set taps [build_trunk $port]
  set gated [build_tap_gates $port $taps $sinks]

  detailed_placement
  foreach inst $::htree_cells {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [lmap inst $::htree_cells { $inst getName }]
  set_dont_touch [lmap net $::htree_nets { $net getName }]

  # Trunk and H-tree nets get double width and spacing on their layers
  create_ndr -name $::htree_ndr -width [list $::htree_ndr_layers *2] -spacing [list $::htree_ndr_layers *2]
  foreach net [concat [[[ord::get_db_block] findBTerm $port] getNet] $::htree_nets] {
    assign_ndr -ndr $::htree_ndr -net [$net getName]
  }
  return $gated
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf buffers of the tree builder behind always-enabled gates, as
# {x y buffer}
proc free_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || [dict exists $leaves [$leaf getName]]} {
      continue
    }
    set driver $leaf
    for {set depth 0} {$depth < 16 && $driver ne ""} {incr depth} {
      if {[string match htree_free_gate_* [$driver getName]]} {
        dict set leaves [$leaf getName] $leaf
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        break
      }
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
  }
  return [dict values $leaves]
}

# Each SRAM clock pin gets a buffer of its own near the pin, fed from the
# net that feeds the nearest leaf buffer behind an always-enabled gate, so
# the SRAM sits at the depth of the registers around it and its 25 fF pin
# loads no register leaf
proc attach_macro_clocks_to_taps {detached} {
  set leaves [free_leaf_buffers]
  foreach item $detached {
    lassign $item iterm root
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set nearest 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $leaf
        set nearest $distance
      }
    }
    if {$best eq ""} {
      error "htree: no free leaf buffer for [[$iterm getInst] getName]"
    }
    set name "htree_sram_[string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]"
    lassign [$best getLocation] leaf_x leaf_y
    set buffer [place_clock_cell $name $::sram_clock_buffer \
                  [microns [expr {$leaf_x + 0.8 * ($x - $leaf_x)}]] [microns [expr {$leaf_y + 0.8 * ($y - $leaf_y)}]]]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set output [new_clock_net ${name}_out]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  }
}

# ----------------------------------------------------------------------
# Balance of the gate trees
# ----------------------------------------------------------------------

proc sta_pin_of {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Latest clock arrival over the registers and SRAMs behind a gate net
proc latest_sink_arrival {net} {
  set latest 0.0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set arrival [get_property [sta_pin_of $iterm] arrival_max_rise]
        if {$arrival ne ""} {
          set latest [expr {max($latest, $arrival)}]
        }
      } else {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $latest
}

# Gates whose trees end early get delay buffers ahead of their clock pin
# until every gate's latest sink is within the tolerance of the latest
# gate's; the tree builder balances only below each gate
proc balance_gate_trees {gated_nets} {
  set block [ord::get_db_block]
  set padded 0
  for {set round 0} {$round < $::htree_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach net $gated_nets {
      dict set latest [$net getName] [latest_sink_arrival $net]
    }
    # The latest gate of the first round stays the reference, since pads
    # that overshoot would otherwise drag every other gate after them
    if {$round == 0} {
      set reference ""
      dict for {name arrival} $latest {
        if {$reference eq "" || $arrival > [dict get $latest $reference]} {
          set reference $name
        }
      }
    }
    set target [dict get $latest $reference]
    set added 0
    foreach net $gated_nets {
      set deficit [expr {$target - [dict get $latest [$net getName]]}]
      if {$deficit <= $::htree_balance_tolerance} {
        continue
      }
      set gate [net_driver $net]
      set count [expr {max(1, int(round($deficit / $::htree_pad_delay)))}]
      lassign [centre $gate] x y
      set clock_pin [$gate findITerm CLK]
      set tap_net [$clock_pin getNet]

      # The gate and the tap net are released for the edit only
      $gate setDoNotTouch 0
      $tap_net setDoNotTouch 0
      for {set step 0} {$step < $count} {incr step} {
        set name htree_pad_${padded}
        set pad [place_clock_cell $name $::htree_pad_buffer $x [expr {$y - 0.27 * ($step + 1)}]]
        [$pad findITerm A] connect [$clock_pin getNet]
        set output [new_clock_net ${name}_out]
        [$pad findITerm Y] connect $output
        $clock_pin disconnect
        $clock_pin connect $output
        incr padded
        incr added
      }
      $gate setDoNotTouch 1
      $tap_net setDoNotTouch 1
    }
    puts [format "htree: balance round %d, latest sink %.1f, %d delay buffers added" $round $target $added]
    if {$added == 0} {
      break
    }
  }
  detailed_placement
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match htree_pad_* [$inst getName]] || [string match htree_sram_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend pads [$inst getName]
    }
  }
  if {[llength $pads] > 0} {
    set_dont_touch $pads
  }
  return $padded
}

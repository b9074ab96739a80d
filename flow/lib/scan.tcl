# ----------------------------------------------------------------------
# scan.tcl   Scan flop swap, chain stitching and enable tree
# ----------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return "NULL"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# Replace each plain flop by the scan flop of the same drive and flavour,
# keeping its name and nets; the scan enable goes to the port for now
proc swap_scan_flops {swap_map enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
      continue
    }
    set scan_master [$db findMaster "[dict get $swap_map $size]_$suffix"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [pin_net $inst $pin]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {$enable ne "NULL"} {
      [$scan findITerm SE] connect $enable
    }
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# Flops matched by instance name take their twin of the given flavour
# (L, R or SL); returns the count
proc swap_flop_flavour {patterns flavour} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [regexp {^(DFF\w+|SDFH\w+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
        incr count
      }
    }
  }
  puts "scan: $count synchronizer flops on ${flavour} cells"
  return $count
}

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          set term [$driver findITerm $input]
          if {$term ne "NULL"} {
            set next [$term getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops of one strip: north along its west half, south along its east
# half, snaking east-west in bands of the given height
proc strip_order {flops band} {
  set xs [lsort -real [lmap inst $flops { lindex [centre $inst] 0 }]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $split} {
      lappend west [list $row $along $inst]
    } else {
      lappend east [list $row [expr {-$along}] $inst]
    }
  }
  # Sorted along the band first and by band last, since lsort is stable
  set west [lsort -integer -index 0 [lsort -real -index 1 $west]]
  set east [lsort -integer -decreasing -index 0 [lsort -real -index 1 $east]]
  concat [lmap item $west { lindex $item 2 }] [lmap item $east { lindex $item 2 }]
}

# Cut a list into parts whose sizes differ by one at most
proc balanced_parts {items parts} {
  set count [llength $items]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# A chain must not end on a synchronizer's first stage
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index == $last || $index < 0} {
    return $chain
  }
  set keep [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $keep]
}

proc connect_chain {chain number} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the chain output low; its tie cell goes if nothing else reads it
  set out [$block findBTerm "scan_out\[$number\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    remove_dead_drivers $tied
  }
  $out connect $previous
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr used
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_drivers $input
      }
    }
  }
}

# Stitch the core domain into balanced chains in strips from west to east,
# and the port domain into one chain of its own
proc stitch_scan_chains {core_clock port_clock core_chains port_chain band} {
  set core {}
  set port {}
  foreach inst [scan_flops] {
    set root [clock_root $inst]
    if {$root eq $core_clock} {
      lappend core $inst
    } elseif {$root eq $port_clock} {
      lappend port $inst
    } else {
      error "scan: [$inst getName] is clocked from '$root'"
    }
  }

  set by_x [lsort -real -index 0 [lmap inst $core { list [lindex [centre $inst] 0] $inst }]]
  set chains {}
  foreach part [balanced_parts [lmap item $by_x { lindex $item 1 }] $core_chains] {
    lappend chains [safe_end [strip_order $part $band]]
  }
  if {[llength $port] > 0} {
    lappend chains [safe_end [strip_order $port $band]]
  }

  set number 0
  foreach chain $chains {
    if {$number == $core_chains} {
      set number $port_chain
    }
    connect_chain $chain $number
    puts "scan: chain $number holds [llength $chain] flops"
    incr number
  }
  return $chains
}

# Buffer tree on the scan enable, one per chain: runs of consecutive flops
# share a buffer, runs of those buffers share the next, until one buffer
# per chain hangs on the port
proc build_enable_tree {chains enable_port buffer fanout} {
  set master [[ord::get_db] findMaster $buffer]
  set root [port_net $enable_port]

  set number 0
  foreach chain $chains {
    set loads [lmap inst $chain { $inst findITerm SE }]
    set level 0
    while {1} {
      set parents {}
      set run 0
      for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
        lappend parents [enable_buffer $master "${number}_${level}_$run" \
                           [lrange $loads $start [expr {$start + $fanout - 1}]]]
        incr run
      }
      set loads [lmap inst $parents { $inst findITerm A }]
      incr level
      if {[llength $parents] == 1} {
        break
      }
    }
    [lindex $loads 0] connect $root
    incr number
  }

  # One buffer at the port takes the chains' trees and the clock gates'
  # test enables, so that the port itself sees a single load
  enable_buffer $master root [lmap iterm [$root getITerms] { set iterm }]
  [[[ord::get_db_block] findInst scan_en_buffer_root] findITerm A] connect $root
}

# One buffer of the enable tree, placed at the centre of its loads
proc enable_buffer {master suffix loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "scan_en_$suffix"]
  set inst [odb::dbInst_create $block $master "scan_en_buffer_$suffix"]
  [$inst findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
    lassign [centre [$load getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [dbu [expr {$sum_x / [llength $loads]}]] [dbu [expr {$sum_y / [llength $loads]}]]
  $inst setPlacementStatus PLACED
  return $inst
}

# Setup repair buffers some flop outputs with inverter pairs, which hides
# the chain from a trace through buffers. Each scan input or output so
# hidden gets a buffer of its own at the chain's source, on the last net
# before the first inverter; moving the load itself would hang a long wire
# on the source.
proc rejoin_scan_loads {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set loads [lmap inst [scan_flops] { $inst findITerm SI }]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads $bterm
    }
  }

  set added 0
  foreach load $loads {
    set path [list [$load getNet]]
    if {[lindex $path 0] eq "NULL"} {
      continue
    }
    set drivers {}
    while {1} {
      set driver "NULL"
      foreach iterm [[lindex $path end] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lappend drivers $driver
      if {$driver eq "NULL" || ![string match {*[BIH][UNB][FVx]*} [[$driver getMaster] getName]]} {
        break
      }
      set input [pin_net $driver A]
      if {$input eq "NULL"} {
        break
      }
      lappend path $input
    }
    set target [expr {[llength $path] - 1}]
    while {$target > 0 && [string match {[BH][UB]*} [[[lindex $drivers [expr {$target - 1}]] getMaster] getName]]} {
      incr target -1
    }
    if {$target == 0} {
      continue
    }

    set source [lindex $drivers $target]
    # A port's bus index would read as one in the name of a new cell
    set base "[string map {\\[ _ \\] _ [ _ ] _ / _} [$load getName]]_scan_load"
    set name $base
    for {set count 1} {[$block findNet $name] ne "NULL" || [$block findInst ${name}_buffer] ne "NULL"} {incr count} {
      set name ${base}_$count
    }
    set repeater [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    if {$source ne "NULL"} {
      $repeater setLocation {*}[$source getLocation]
    } elseif {[string match *ITerm* $load]} {
      $repeater setLocation {*}[[$load getInst] getLocation]
    } else {
      lassign [$load getFirstPinLocation] found x y
      $repeater setLocation $x $y
    }
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect [lindex $path $target]
    [$repeater findITerm Y] connect $net
    $load disconnect
    $load connect $net
    remove_dead_drivers [lindex $path 0]
    incr added
  }
  return $added
}

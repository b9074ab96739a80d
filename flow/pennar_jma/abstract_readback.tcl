# ----------------------------------------------------------------------
# abstract_readback.tcl   Finished abstract read back as a macro
# ----------------------------------------------------------------------

source flow/pennar_jma/settings/libraries.tcl

set design_top $::env(FLOW_TOP)

read_lef $tech_lef
read_lef $::env(FLOW_ABSTRACT)

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "no macro $design_top in $::env(FLOW_ABSTRACT)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set die_area [expr {$width * $height}]

# ----------------------------------------------------------------------
# Pins and obstructions by layer
# ----------------------------------------------------------------------

set layers {}
set pin_shapes [dict create]
set pin_terms  [dict create]
set kinds      [dict create]
foreach mterm [$master getMTerms] {
  dict incr kinds "[$mterm getSigType] [$mterm getIoType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr pin_shapes $layer
      dict set pin_terms $layer [$mterm getName] 1
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
}

set obstructions [dict create]
set covered      [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructions $layer
  set box_area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
  dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $box_area : $box_area}]
  if {$layer ni $layers} {
    lappend layers $layer
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  lappend routing [$layer getName]
}
set layers [lsort -command {apply {{a b} {
  expr {[lsearch $::routing $a] - [lsearch $::routing $b]}
}}} $layers]

set report [open $::env(FLOW_READBACK) w]
puts $report [format "macro %s, class %s, %.3f x %.3f um, %d terminals" $design_top [$master getType] $width $height [llength [$master getMTerms]]]
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-16s %4d" $kind [dict get $kinds $kind]]
}
puts $report [format "%-6s %10s %10s %13s %10s" layer "pin shapes" terminals obstructions "die share"]
foreach layer $layers {
  set shapes [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : 0}]
  set terms  [expr {[dict exists $pin_terms $layer] ? [dict size [dict get $pin_terms $layer]] : 0}]
  set blocks [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : 0}]
  set share  [expr {[dict exists $covered $layer] ? 100.0 * [dict get $covered $layer] / $die_area : 0.0}]
  puts $report [format "%-6s %10d %10d %13d %9.2f%%" $layer $shapes $terms $blocks $share]
}
close $report

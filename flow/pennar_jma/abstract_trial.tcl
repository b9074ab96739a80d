# ----------------------------------------------------------------------
# abstract_trial.tcl   Trial top that routes to the abstract's pins
# ----------------------------------------------------------------------

source flow/pennar_jma/settings/libraries.tcl

set design_top $::env(FLOW_TOP)
set trial_dir  $::env(FLOW_TRIAL)
set_thread_count $::env(FLOW_THREADS)
file mkdir $trial_dir

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $::env(FLOW_ABSTRACT)

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "no macro $design_top in $::env(FLOW_ABSTRACT)"
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Every signal pin of the block goes straight to a port of the same name
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
    dict set widths $name [expr {$bit + 1}]
  }
}

set ports {}
set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend ports "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set netlist [open $trial_dir/trial_top.v w]
puts $netlist "module trial_top (\n[join $ports ",\n"]\n);\n  $design_top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $netlist

read_verilog $trial_dir/trial_top.v
link_design trial_top

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The block sits 20.16 um inside a die with 20 um or more on every side
set units  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set offset 20.16
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set die_x  [expr {ceil(($width + 2 * $offset) / 0.216) * 0.216}]
set die_y  [expr {ceil(($height + 2 * $offset) / 0.27) * 0.27}]
initialize_floorplan -die_area "0 0 $die_x $die_y" -core_area "10.8 10.8 [expr {$die_x - 10.8}] [expr {$die_y - 10.8}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location "$offset $offset" -orientation R0

# ----------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------

# The top's own M9 straps lie on the block's, as the integration notes ask,
# and run past the block at both ends
set block [ord::get_db_block]
foreach name {VDD VSS} type {POWER GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  add_global_connection -net $name -pin_pattern "^${name}$" -[string tolower $type]
}
global_connect

set shift [expr {round($offset * $units)}]
set straps 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set swire [odb::dbSWire_create [$block findNet [$mterm getName]] ROUTED]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [expr {round(11 * $units)}] \
        [expr {[$box xMax] + $shift}] [expr {round(($die_y - 11) * $units)}] STRIPE
      incr straps
    }
  }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5
global_route
detailed_route -output_drc $trial_dir/drc.rpt -verbose 0

set violations 0
set drc [open $trial_dir/drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc

set nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set summary "trial top: $straps M9 straps, $nets signal nets, $unrouted unrouted, $violations router violations"
puts $summary
if {$violations > 0 || $unrouted > 0 || $nets == 0} {
  error "FAIL $summary"
}

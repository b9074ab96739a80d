# ----------------------------------------------------------------------
# slice.tcl   Bit-sliced placement of pipeline registers
# ----------------------------------------------------------------------

source flow/pennar_jma/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/slices.tcl

load_stage floorplan

set block  [ord::get_db_block]
set slots  [open $build_dir/slice_slots.tsv w]
set groups [open $build_dir/slice_groups.tsv w]
puts $slots  "group\ttier\tbit\tcolumn\tinstance\tx_um\ty_um\tslot_west\tslot_south\tslot_east\tslot_north"
puts $groups "group\tpattern"

set pitch [dbu $slice_pitch]
set width [dbu $slice_width]
build_row_map

# ----------------------------------------------------------------------
# FFT registers by pipe, stage and lane
# ----------------------------------------------------------------------

# Delay lines take one column per delay and stage registers one column per
# stage; real bits lie in the lower rows and imaginary bits above them
proc add_register {var path lane item} {
  upvar 1 $var found
  set items {}
  if {[dict exists $found $path $lane]} {
    set items [dict get $found $path $lane]
  }
  lappend items $item
  dict set found $path $lane $items
}

set fft {}
set inputs {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^(.*?)u_stage(\d)\.delay_(re|im)_q\[(\d+)\]\[(\d+)\]} $name -> path stage part delay bit]} {
    add_register fft $path "stage$stage.delay" [list $delay $part $bit $inst]
  } elseif {[regexp {^(.*?)u_(stage\d|twiddle\d)\.out_(re|im)_q\[(\d+)\]} $name -> path stage part bit]} {
    add_register fft $path "$stage.out" [list 0 $part $bit $inst]
  } elseif {[regexp {^(.*?)input_(re|im)_q\[(\d+)\]} $name -> path part bit]} {
    lappend inputs [list $path [list 0 $part $bit $inst]]
  }
}

# Input registers count only in a pipe that has stages
foreach input $inputs {
  lassign $input path item
  if {[dict exists $fft $path]} {
    add_register fft $path input $item
  }
}

lassign [region_span fft] fft_west fft_east
set fft_west [dbu $fft_west]
set fft_east [dbu $fft_east]

dict for {path lanes} $fft {
  set pipe [expr {[regexp {(\d+)\D*$} $path -> number] ? $number : 0}]
  lassign [band_span $pipe] band_south band_north

  foreach {tier lane_order from_north} $fft_tiers {
    set present [lmap lane $lane_order { if {![dict exists $lanes $lane]} continue; set lane }]
    if {$present eq ""} {
      continue
    }
    set rows [tcl::mathfunc::max {*}[lmap lane $present {
      expr {2 * ([tcl::mathfunc::max {*}[lmap item [dict get $lanes $lane] { lindex $item 2 }]] + 1)}
    }]]
    set south [expr {round([dbu [expr {$band_north - $from_north}]] / double($row_pitch)) * $row_pitch}]
    set south [expr {$south - $rows * $row_pitch}]
    set x $fft_west

    foreach lane $present {
      set registers [dict get $lanes $lane]
      set bits [expr {[tcl::mathfunc::max {*}[lmap item $registers { lindex $item 2 }]] + 1}]
      set count [expr {[tcl::mathfunc::max {*}[lmap item $registers { lindex $item 0 }]] + 1}]
      set columns [free_columns $x $south [expr {2 * $bits}] $count $width $pitch $fft_east]
      if {$columns eq ""} {
        error "slice: $path$lane does not fit tier $tier of band $pipe"
      }
      set placed [lmap item $registers {
        lassign $item column part bit inst
        list $column [expr {$part eq "re" ? $bit : $bits + $bit}] $inst
      }]
      set group "fft:$path$lane"
      place_slot_region $group $tier $placed [lindex $columns 0] $south $columns $pitch $slots
      set escaped [string map {. \\. [ \\[ ] \\]} $path]
      switch -glob $lane {
        *.delay { set pattern "${escaped}u_[lindex [split $lane .] 0]\\.delay_(re|im)_q\\\[\\d+\\\]\\\[\\d+\\\].*" }
        *.out   { set pattern "${escaped}u_[lindex [split $lane .] 0]\\.out_(re|im)_q\\\[\\d+\\\].*" }
        default { set pattern "${escaped}input_(re|im)_q\\\[\\d+\\\].*" }
      }
      puts $groups "$group\t$pattern"
      set x [expr {[lindex $columns end] + $pitch}]
    }
  }
}
puts "slice: [dict size $fft] FFT pipes placed"

# ----------------------------------------------------------------------
# Booth pipeline registers
# ----------------------------------------------------------------------

# Sum and carry vectors of each multiplier, found by their path
set booth {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)(sum_q|carry_q)\[(\d+)\]} [plain_name $inst] -> path vector bit]} {
    dict lappend booth $path [list [expr {$vector eq "sum_q" ? 0 : 1}] $bit $inst]
  }
}

# A quick spread placement around the fixed FFT slices shows where each
# multiplier's logic settles; its slot region goes to the nearest free place
global_placement -density $place_density -overflow 0.3

set order {}
dict for {path registers} $booth {
  set xs [lmap item $registers { lindex [[lindex $item 2] getLocation] 0 }]
  set ys [lmap item $registers { lindex [[lindex $item 2] getLocation] 1 }]
  lappend order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $path]
}

foreach item [lsort -real -index 0 $order] {
  lassign $item target_x target_y path
  set registers [dict get $booth $path]

  # FFT twiddle multipliers stay in their pipe's band, the others in the
  # Jones and fit region
  if {[regexp {^(.*?)u_twiddle\d} $path -> pipe_path] && [dict exists $fft $pipe_path]} {
    set pipe [expr {[regexp {(\d+)\D*$} $pipe_path -> number] ? $number : 0}]
    lassign [band_span $pipe] south_limit north_limit
    lassign [region_span fft] west_limit east_limit
  } else {
    set south_limit 0
    set north_limit $die_height
    lassign [region_span $booth_region_west] west_limit
    lassign [region_span $booth_region_east] - east_limit
  }
  set bits [lmap register $registers { lindex $register 1 }]
  set rows [expr {[tcl::mathfunc::max {*}$bits] - [tcl::mathfunc::min {*}$bits] + 1}]
  set place [find_region $target_x $target_y $rows 2 $width $pitch \
               [dbu $west_limit] [dbu $east_limit] [dbu $south_limit] [dbu $north_limit]]
  if {$place eq ""} {
    error "slice: no room for the Booth registers of $path"
  }
  lassign $place south columns
  set group "booth:[string trimright $path .]"
  place_slot_region $group 0 $registers [lindex $columns 0] $south $columns $pitch $slots
  puts $groups "$group\t[string map {. \\. [ \\[ ] \\]} $path](sum_q|carry_q)\\\[\\d+\\\].*"
}
puts "slice: [dict size $booth] Booth register groups placed"

close $slots
close $groups
save_stage slice

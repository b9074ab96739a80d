# ----------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins, grid, taps and scan flops
# ----------------------------------------------------------------------

source flow/pennar_jma/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

read_verilog $build_dir/synth.v
link_design $design_top
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Until the outline is fixed, it is sized from this netlist
if {$core_width == 0} {
  lassign [size_outline $target_util $aspect_ratio $scan_swap] core_width core_height
  set die_width  [expr {$core_width  + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Input SRAMs
# ----------------------------------------------------------------------

# One per tap set at the west end of its FFT band, flush with the core's
# west edge and the band's north edge, pins facing east into the band
foreach inst [instances_of fakeram7_64x21] {
  regexp {(\d+)\D*$} [$inst getName] -> set
  lassign [macro_size $inst] width height
  lassign [band_span $set] band_south band_north
  set y [expr {$band_north - $height - ($set == 0 ? 0 : $macro_halo)}]
  place_sram $inst $core_left $y MY east
}

# ----------------------------------------------------------------------
# Bin SRAMs
# ----------------------------------------------------------------------

# The two banks of element k stacked at the east end of band k, centred on
# the band and mirrored so that their pins face the Jones region
lassign [region_span bins] bins_west bins_east
foreach inst [instances_of fakeram7_64x28] {
  regexp {(\d+)\D+(\d+)\D*$} [$inst getName] -> element bank
  lassign [macro_size $inst] width height
  lassign [band_span $element] band_south band_north
  set middle [expr {($band_south + $band_north) / 2}]
  set x [expr {$bins_east - $width - $macro_pin_halo}]
  set y [expr {$bank == 0 ? $middle : $middle - $height - $macro_stack_gap}]
  place_sram $inst $x $y MY east
}

# ----------------------------------------------------------------------
# Result SRAMs
# ----------------------------------------------------------------------

# Stacked flush with the core's east and north edges, pins facing west
set y [expr {$core_top + $macro_stack_gap}]
foreach inst [instances_of fakeram7_128x64] {
  lassign [macro_size $inst] width height
  set y [expr {$y - $height - $macro_stack_gap}]
  place_sram $inst [expr {$core_right - $width}] $y R0 west
}
set result_sram_south $y

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Tap set k enters at band k, below its input SRAM; the stream's control
# pins follow set 1, at the middle of the west edge
set input_sram_height [microns [[[ord::get_db] findMaster fakeram7_64x21] getHeight]]
for {set set 0} {$set < $fft_bands} {incr set} {
  lassign [band_span $set] band_south band_north
  set names [existing_ports [bus_bits tap_data [expr {20 * $set}] [expr {20 * $set + 19}]]]
  if {$set == 1} {
    lappend names {*}[existing_ports [concat tap_valid tap_last [bus_bits tap_sc 0 3] tap_ready]]
  }
  set pin_north [expr {$band_north - $input_sram_height - 2 * $macro_halo}]
  place_edge_pins $names west [expr {$band_south + $macro_halo}] $pin_north
}

# Result stream on the east edge below the result SRAMs
set names [existing_ports [concat res_ready res_valid res_last [bus_bits res_data 0 63]]]
place_edge_pins $names east [expr {$core_bottom + $macro_halo}] [expr {$result_sram_south - $macro_halo}]

# Register port on the north edge above the east end of the Jones region
lassign $port_pins_span from to
set names [existing_ports [concat reg_clk reg_rst_n reg_req reg_we [bus_bits reg_addr 0 9] \
                             [bus_bits reg_wdata 0 31] reg_ack [bus_bits reg_rdata 0 31]]]
place_edge_pins $names north [expr {$core_left + $from * $core_width}] [expr {$core_left + $to * $core_width}]

# Clock and core reset at the southwest corner, where the clock spine ends
place_edge_pins [existing_ports {clk rst_n}] south $core_left [expr {$core_left + 2.0}]

# Scan pins along the south edge in chain order, each chain's pair in its
# own sixteenth of the width, and the enable in the middle
set chains [expr {$scan_core_chains + 1}]
set share  [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [expr {$core_left + $chain * $share + 0.3 * $share}]
  place_edge_pins [existing_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] south $from [expr {$from + 0.4 * $share}]
}
set middle [expr {$core_left + $core_width / 2}]
place_edge_pins [existing_ports scan_en] south [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# Ports of a unit built alone in a scratch run
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run alike, so the mesh lands on the M5 straps through stacked
# vias, whose default cut pitch breaks the V6 to V8 spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run east-west on M4; M5 straps cross every one of them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing [expr {$m5_pitch / 4 - $sram_m5_width}] -pitch [expr {$m5_pitch / 2}] -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The SRAMs' M5 straps reached the mesh only through M6 and the core's
# straps beside them, and the bin SRAMs read 12% drop; they take M8 straight
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

pdngen
drop_overhanging_stacks {VDD VSS} M5

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops $scan_swap scan_en

# Synchronizer flops of a faster flavour resolve faster
if {$synchronizer_flops ne ""} {
  swap_flop_flavour $synchronizer_flops $synchronizer_flavour
}

save_stage floorplan

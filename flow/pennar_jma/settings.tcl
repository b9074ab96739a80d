# ----------------------------------------------------------------------
# settings.tcl   Flow settings of pennar_jma by stage
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# SS, 0.63 V, 100 C. LVT comes first, so it gives the units, the flops and
# the clock buffers. SLVT is left out until timing asks for it.
set cell_flavours {LVT RVT}
set cell_libs {}
foreach flavour $cell_flavours {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

set macro_masters {fakeram7_64x21 fakeram7_64x28 fakeram7_128x64}
set macro_libs    [lmap master $macro_masters { file join $lib_dir $master.lib }]
set macro_lefs    [lmap master $macro_masters { file join $lef_dir $master.lef }]

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, the falling-edge, set/reset and scan flops are
# never wanted from synthesis, and the x1p/xp cells and the FAx1 adder are
# slow and crowd the pins.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  FAx1_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set core_margin    1.080
set target_util    0.63
set aspect_ratio   1.6

set tap_master     TAPCELL_ASAP7_75t_L
set tap_distance   25

# Keep-out around every SRAM, wider on its pin side for buffers and the
# first register of each read bit
set macro_halo     1.080
set macro_pin_halo 2.160

set pin_hor_layer  M4
set pin_ver_layer  M5

# Regions along the data flow, west to east, as shares of the core width
set regions {
  west   0.00 0.06
  fft    0.06 0.37
  bins   0.37 0.45
  jones  0.45 0.91
  east   0.91 1.00
}
set fft_bands 4

# Register port pins above the east end of the Jones region
set port_pins_span {0.70 0.90}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, mesh on M8
# and M9 whose straps are the block's supply pins
set rail_width   0.018
set rail_pitch   0.540
set m5_width     0.120
set m5_pitch     5.400
set m6_width     0.288
set m6_pitch     5.400
set mesh_width   1.600
set mesh_pitch   6.400

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# One flop-wide column per stage or lane, room for the widest scan flop
set slice_width  1.458
set slice_pitch  1.620

# FFT tiers of a band: lanes from west to east and the distance of the
# tier's north edge below the band's north edge. The 32-deep delay line has
# a tier of its own, the 16- to 1-deep lines share the next.
set fft_tiers {
  1 {input stage1.delay stage1.out} 6.0
  2 {stage2.delay stage2.out twiddle1.out stage3.delay stage3.out stage4.delay stage4.out
     twiddle2.out stage5.delay stage5.out stage6.delay stage6.out} 20.0
}

# Booth sum and carry registers outside the FFT pipes
set booth_region_west jones
set booth_region_east jones

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_core_chains 15
set scan_port_chain  15
set scan_en_buffer   BUFx6f_ASAP7_75t_L
set scan_en_fanout   24

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.72
set signal_layers    M2-M7
set clock_layers     M4-M7
set min_signal_layer M2
set max_signal_layer M7

# ----------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------

set timing_paths 20

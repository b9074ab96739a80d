# ----------------------------------------------------------------------
# libraries.tcl   Libraries of the ASAP7 SS corner
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# SS, 0.63 V, 100 C. LVT comes first, so it gives the units, the flops and
# the clock buffers. SLVT is left out until timing asks for it.
set cell_flavours {LVT RVT}

# A scratch run may try other flavours
if {[info exists ::env(FLOW_FLAVOURS)] && $::env(FLOW_FLAVOURS) ne ""} {
  set cell_flavours $::env(FLOW_FLAVOURS)
}

set cell_libs {}
set cell_lefs {}
foreach flavour $cell_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $flavour]_1x_220121a.lef
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# FF views for hold behind the clock tree; the SRAMs have one view only
set fast_cell_libs {}
foreach flavour $cell_flavours {
  lappend fast_cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}

set macro_masters {fakeram7_64x21 fakeram7_64x28 fakeram7_128x64}
set macro_libs    [lmap master $macro_masters { file join $lib_dir $master.lib }]
set macro_lefs    [lmap master $macro_masters { file join $lef_dir $master.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

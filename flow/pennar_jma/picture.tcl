# ----------------------------------------------------------------------
# picture.tcl   Picture of a stage's layout from its DEF
# ----------------------------------------------------------------------

source flow/pennar_jma/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and pins only; the supply straps would hide them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$hidden $::env(FLOW_PICTURE)

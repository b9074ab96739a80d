# ----------------------------------------------------------------------
# picture.tcl   Picture of a stage's layout from its DEF
# ----------------------------------------------------------------------

source flow/pennar_jma/settings/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, pins and signal wires; the supply grid would hide them
save_image -resolution $::env(FLOW_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)

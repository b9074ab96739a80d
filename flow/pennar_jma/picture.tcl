# ----------------------------------------------------------------------
# picture.tcl   Picture of a stage's layout from its DEF
# ----------------------------------------------------------------------

source flow/pennar_jma/settings/libraries.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Whole block: cells, pins and signal wires, since the supply grid would
# hide them. A window (FLOW_AREA in um) shows the grid below M9 instead.
if {[info exists ::env(FLOW_AREA)]} {
  save_image -resolution $::env(FLOW_RESOLUTION) -area $::env(FLOW_AREA) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} \
    $::env(FLOW_PICTURE)
} else {
  save_image -resolution $::env(FLOW_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
}

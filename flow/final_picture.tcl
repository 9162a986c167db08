source [file dirname [file normalize [info script]]]/settings.tcl
source $::env(FLOW_TECH)

foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal routing over the cells and macros; the supply grid would hide it.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_PNG)]

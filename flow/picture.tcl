source $::env(FLOW_TECH)

foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply straps would hide the placement.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE_PNG)]

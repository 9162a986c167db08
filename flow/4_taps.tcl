source [file dirname [info script]]/load.tcl

open_stage 3_pins
set block [ord::get_db_block]

# Row pieces narrower than the least row width would get no tap, so they are cut away.
tapcell -distance $tap_distance -tapcell_master $TECH_TAP_CELL -endcap_master $TECH_TAP_CELL \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < $min_row_width} {
    error "row [$row getName] is narrower than $min_row_width um"
  }
}

save_stage 4_taps

source [file dirname [info script]]/load.tcl

open_stage 2_macros
set block [ord::get_db_block]

# The AXI pins keep off the north edge above the staging pair, where no port register can stand.
set west_box [[find_macro fakeram7_64x256 stage_fill] getBBox]
set east_box [[find_macro fakeram7_64x256 stage_evict] getBBox]
set keep_out [list [um [expr {min([$west_box xMin], [$east_box xMin])}]] [um [expr {max([$west_box xMax], [$east_box xMax])}]]]

exec python3 $flow_dir/pins.py --def $build/2_macros.def --core-margin $core_margin \
  --north-keep-out {*}$keep_out --horizontal-layer $pin_layer_horizontal --vertical-layer $pin_layer_vertical \
  --corner-offset $corner_pin_offset --scan-chains $scan_chains --ring-chain $scan_ring_chain > $build/pins.tcl
source $build/pins.tcl

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "PLACED"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 3_pins

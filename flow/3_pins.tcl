source [file dirname [info script]]/load.tcl

open_stage 2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The AXI pins stand over the staging pair, which holds the read and write data, and reach past it
# on both sides. Their port registers stand in the strip between the pins and the pair.
set west_box [[find_macro fakeram7_64x256 stage_fill] getBBox]
set east_box [[find_macro fakeram7_64x256 stage_evict] getBBox]
set core [$block getCoreArea]
set north_span [list [expr {max([um [$core xMin]] + 2.0, [um [expr {min([$west_box xMin], [$east_box xMin])}]] - $axi_pin_flank)}] \
  [expr {min([um [$core xMax]] - 2.0, [um [expr {max([$west_box xMax], [$east_box xMax])}]] + $axi_pin_flank)}]]

# A row that stands flush with the west edge leaves the rasterizer pins the edge above it, beside the
# input stage. The span keeps a row pair clear of the halo and of the north corner.
set west_span {}
if {[info exists west_pins_above_row] && $west_pins_above_row} {
  set row_top [um [$core yMin]]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getBBox] xMin] - [$core xMin] < $row_pair * $dbu} {
      set row_top [expr {max($row_top, [um [[$inst getBBox] yMax]])}]
    }
  }
  set west_span [list --west-span [expr {$row_top + $macro_halo + $row_pair}] [expr {[um [$core yMax]] - 2.0}]]
}

exec python3 $flow_dir/pins.py --def $build/2_macros.def --core-margin $core_margin \
  --north-span {*}$north_span {*}$west_span --horizontal-layer $pin_layer_horizontal --vertical-layer $pin_layer_vertical \
  --corner-offset $corner_pin_offset --scan-chains $scan_chains --ring-chain $scan_ring_chain > $build/pins.tcl
source $build/pins.tcl

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "PLACED"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 3_pins

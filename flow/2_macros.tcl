source [file dirname [info script]]/load.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macros' M4 pins land on their tracks when the origin is a whole number of M4 pitches.
set m4_pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
proc on_track {y} {
  return [expr {$::m4_pitch * floor($y / $::m4_pitch + 1e-6)}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

set hiz {}
set banks {}
foreach index {0 1 2 3} {
  lappend hiz [find_macro fakeram_256x128 hiz$index]
  lappend banks [find_macro fakeram_256x128 bank$index]
}
set stage_fill [find_macro fakeram7_64x256 stage_fill]
set stage_evict [find_macro fakeram7_64x256 stage_evict]

set ram_width [um [[[lindex $hiz 0] getMaster] getWidth]]
set ram_height [um [[[lindex $hiz 0] getMaster] getHeight]]
set stage_width [um [[$stage_fill getMaster] getWidth]]
set stage_height [um [[$stage_fill getMaster] getHeight]]

# STAGING PAIR
# It stands above the banks, compress and decompress logic between. The AXI pins above it reach
# their port registers in the strip between the pair and the north edge. Flush with the edge, the
# pair kept the registers 50 to 90 um from their pins, and the port wires crossed it in bundles.
set stage_y [expr {$core_top - $port_strip - $stage_height}]

# MACRO ROW
# The eight 256x128 macros form one row, centred in the height that the staging pair leaves.
set row_y [on_track [expr {$core_bottom + ($stage_y - $core_bottom - $ram_height) / 2.0}]]
set stage_y [on_track $stage_y]

# West to east: input stage, hiz0|hiz1 hiz2|hiz3, hazard and tags, bank0|bank1 bank2|bank3, dispatch.
# In each pair the first is mirrored (pins east) and the second is not (pins west), so the pin
# edges face a shared channel. The backs of neighbouring pairs stand a small gap apart, because the
# router finds abutting obstructions too near; the gap lies inside both halos, so it has no rows.
set group_width [expr {4 * $ram_width + 2 * $pair_channel + $pair_gap}]
if {$pair_gap >= 2 * $macro_halo} {
  error "a gap of $pair_gap um between pairs would hold rows too narrow for taps"
}
set middle [expr {$core_right - $core_left - $west_strip - $east_strip - 2 * $group_width}]
if {$middle < $min_row_width + 2 * $macro_halo} {
  error "the middle strip between the HiZ and bank macros is only $middle um wide"
}

proc place_group {macros x y {first_orientation MY} {second_orientation R0}} {
  foreach {first second} $macros {
    place $first $x $y $first_orientation
    place $second [expr {$x + $::ram_width + $::pair_channel}] $y $second_orientation
    set x [expr {$x + 2 * $::ram_width + $::pair_channel + $::pair_gap}]
  }
}

set hiz_x [expr {$core_left + $west_strip}]
set bank_x [expr {$hiz_x + $group_width + $middle}]
place_group $hiz $hiz_x $row_y
# The banks stand upside down, so that their read data pins, at the foot of the pin edge, face the
# staging pair, and the tile buffer that takes a line from them sits within reach of stage_evict.
# Mirrored, their M4 pins land on the tracks half a pitch above the row's origin.
place_group $banks $bank_x [expr {$row_y + $m4_pitch / 2.0}] R180 MX

set stage_pair_width [expr {2 * $stage_width + $pair_channel}]
set stage_x [expr {$bank_x + ($group_width - $stage_pair_width) / 2.0}]
place $stage_fill $stage_x $stage_y MY
place $stage_evict [expr {$stage_x + $stage_width + $pair_channel}] $stage_y R0

check_macros

# ROOM FOR HOLD CELLS
# Global placement leaves a strip along every pin edge empty, for the delay cells that hold repair
# puts at the macro inputs later. It starts half a micron beyond the halo, clear of the end caps of
# the rows, which may not stand under a blockage.
foreach inst [concat $hiz $banks $stage_fill $stage_evict] {
  set box [$inst getBBox]
  set near [expr {round(($macro_halo + 0.5) * $dbu)}]
  set far [expr {round(($macro_halo + 0.5 + $hold_strip_width) * $dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]]
  }
  $strip setSoft

  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set needed [expr {$inputs * $hold_cells_per_pin * $hold_cell_area}]
  set room [expr {$hold_strip_width * [um [$master getHeight]] * $hold_strip_fill}]
  puts [format "%-32s %-3s %3d inputs, hold cells %.0f um2, room %.0f um2" [$inst getName] [$inst getOrient] $inputs $needed $room]
  if {$needed > $room} {
    error "too little room for hold cells at [$inst getName]"
  }
}

save_stage 2_macros

source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

open_stage 10_detail_place timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The timing that placement left, for the stage margins. It is read with the clock gates' modelled
# advance, which the tree then replaces.
estimate_parasitics -placement
report_stage_paths 10_detail_place
unmodel_gate_clocks

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets never take the name of a cell, which a parasitics reader could not tell apart.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers.
# Their clock pins come off the clock now and go onto the leaves of the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the clock"

# WIRE ESTIMATES AND LAYERS
# Clock nets that reach no register (the trunk and the branches of the tree) route on the two top
# signal layers.
set_wire_rc -clock -layer $clock_trunk_layer
set_routing_layers -signal $TECH_MIN_ROUTING_LAYER-$TECH_MAX_ROUTING_LAYER -clock $clock_trunk_layers

# ROOT AND TRUNK
# The root buffer stands at the clock port in the southwest corner. Repeaters carry the clock from
# there to a tap at the centre of the core, which drives every register and clock gate.
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {max([$port_box xMin], [$core xMin]) / double($dbu) + 1.0}]
set root_y [expr {max([$port_box yMin], [$core yMin]) / double($dbu) + 1.0}]
set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set root [new_buffer $clock_root_cell clock_root $root_x $root_y]
[$root findITerm A] connect $clock_net
set trunk_cells [list $root]
set trunk_nets {}

set length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set repeaters [expr {max(0, int(ceil($length / $clock_trunk_spacing)) - 1)}]
set driver $root
for {set index 1} {$index <= $repeaters} {incr index} {
  set share [expr {double($index) / ($repeaters + 1)}]
  set repeater [new_buffer $clock_trunk_cell clock_trunk_$index \
    [expr {$root_x + $share * ($tap_x - $root_x)}] [expr {$root_y + $share * ($tap_y - $root_y)}]]
  set net [new_clock_net clock_trunk_net_$index]
  [$driver findITerm Y] connect $net
  [$repeater findITerm A] connect $net
  lappend trunk_cells $repeater
  lappend trunk_nets $net
  set driver $repeater
}
set tap [new_buffer $clock_tap_cell clock_tap $tap_x $tap_y]
set net [new_clock_net clock_trunk_net_end]
[$driver findITerm Y] connect $net
[$tap findITerm A] connect $net
lappend trunk_cells $tap
lappend trunk_nets $net

set tap_net [new_clock_net clock_tap_net]
[$tap findITerm Y] connect $tap_net
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
puts [format "trunk of %.0f um: root, %d repeaters and the tap, which drives %d registers and clock gates" \
  $length $repeaters [llength [$tap_net getITerms]]]

# The trunk nets are twice as wide and twice as far from their neighbours, for less resistance and
# coupling over their length.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
detailed_placement

# The tree builder keeps cells and nets placed by hand only under dont_touch; the tap net stays free.
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# TREE BELOW THE TAP
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree_cells -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew
file mkdir $build/reports
report_cts -out_file $build/reports/cts.txt

# MACROS ON THE LEAVES
# Each macro gets a buffer of its own beside its clock pin, fed from the input of the nearest leaf
# buffer, so that it is clocked at the level of the registers. Leaves behind clock gates are skipped.
# The walk up from a leaf ends at the tap, or at a cell with no input A, which is a clock gate.
proc ungated {inst} {
  while {[$inst getName] ne "clock_tap"} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 1
}

# Every register is a scan flop once the chains are stitched.
set drivers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_tree_cells} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
set leaves {}
foreach inst [dict values $drivers] {
  if {[ungated $inst]} {
    lappend leaves $inst
  }
}

set macro_buffers 0
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no ungated leaf of the clock tree for [$macro getName]"
  }
  set box [$macro getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {($side < 0 ? [$box xMin] : [$box xMax]) / double($dbu) + $side * ($macro_halo + 1.0)}]
  set y [expr {min($pin_y / double($dbu), [$core yMax] / double($dbu) - 1.0)}]
  set buffer [new_buffer $clock_macro_cell clock_macro_[incr macro_buffers] $x $y]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [new_clock_net "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%-32s on %-28s %.0f um away" [$macro getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# CLOCK GATE ENABLES
# The tree builder moves clock gates towards its root, up to 120 um from the cells that drive their
# enables and test enables. A small gate at the far end of such a wire gives a slow edge, on which the
# wire estimates before routing err by up to a third, and a test enable tree built before the move
# broke the slew limit at four gates (396 ps). A buffer beside each such driver carries the enable.
set enable_buffers 0
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $inst ENA $inst SE
  }
}
foreach {inst pin} $gate_pins {
  set enable [$inst findITerm $pin]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) < $enable_wire_limit * $dbu} {
    continue
  }
  set buffer [new_buffer $enable_buffer_cell enable_buffer_[incr enable_buffers] [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
  set far [odb::dbNet_create $block enable_net_$enable_buffers]
  $enable disconnect
  $enable connect $far
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far
}
puts "$enable_buffers clock gate enables buffered"

global_connect
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $cts_setup_margin -few_cells
repair_hold $cts_setup_margin -placement -hold_margin $backend_hold_margin -hold_missed_only \
  -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_paths 11_cts
report_stage_summary 11_cts

# ADVANCE OF THE CLOCK GATES
# Mean clock arrival at the registers less that at the gates, which the placement stages model.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
set advance [expr {[mean_arrival [all_registers -clock clk -clock_pins]] - [mean_arrival [gate_pins CLK]]}]
set report [open $build/reports/11_cts.txt a]
puts $report [format "gate advance     %8.1f ps (placement models %.1f)" $advance $clock_gate_advance]
close $report
puts [format "clock gates are clocked %.1f ps ahead of the registers" $advance]

save_stage 11_cts

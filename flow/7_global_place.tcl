source [file dirname [info script]]/load.tcl

open_stage 6_scan_swap timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# EDGE GROUPS
# Port registers are the first registers after an input port and the last before an output port.
proc port_registers {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![$inst isBlock]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}

# Every cell of the instances of the given modules in the RTL.
proc unit_cells {modules} {
  set patterns {}
  foreach path [exec python3 $::flow_dir/rtl_instances.py --rtl $::env(FLOW_RTL) --top $::design {*}$modules] {
    lappend patterns [string map {. {[./]}} $path]
  }
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set found [$inst getName] $inst
        break
      }
    }
  }
  return $found
}

set groups [dict create \
  west [port_registers rast_*] \
  east [dict merge [port_registers disp_*] [unit_cells $east_units]] \
  north [port_registers axi_*] \
  south [dict merge [port_registers ring_*] [unit_cells $south_units]]]

# A cell that two edges claim stays with the first.
set taken {}
dict for {edge cells} $groups {
  foreach name [dict keys $cells] {
    if {[dict exists $taken $name]} {
      dict unset cells $name
    } else {
      dict set taken $name $edge
    }
  }
  dict set groups $edge $cells
}

# EDGE REGIONS
# A strip along the edge, less the macros with their halos and the regions made before it, deepened
# until the group fills at most its share of it. The AXI strip spans the AXI pins, the others their
# whole edge. Regions never overlap, since a cell inside another group's region is misplaced.
set taken_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set macro [$inst getBBox]
    lappend taken_boxes [list [expr {[um [$macro xMin]] - $macro_halo}] [expr {[um [$macro yMin]] - $macro_halo}] \
      [expr {[um [$macro xMax]] + $macro_halo}] [expr {[um [$macro yMax]] + $macro_halo}]]
  }
}

proc free_boxes {box} {
  lassign $box left bottom right top
  set blocked {}
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach grown $::taken_boxes {
    lappend blocked $grown
    foreach x [list [lindex $grown 0] [lindex $grown 2]] {
      if {$x > $left && $x < $right} {
        lappend xs $x
      }
    }
    foreach y [list [lindex $grown 1] [lindex $grown 3]] {
      if {$y > $bottom && $y < $top} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set boxes {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set start ""
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set free 1
      foreach grown $blocked {
        lassign $grown gx0 gy0 gx1 gy1
        if {$x > $gx0 && $x < $gx1 && $y > $gy0 && $y < $gy1} {
          set free 0
          break
        }
      }
      if {$free && $start eq ""} {
        set start $x0
      } elseif {!$free && $start ne ""} {
        lappend boxes [list $start $y0 $x0 $y1]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend boxes [list $start $y0 [lindex $xs end] $y1]
    }
  }
  return $boxes
}

proc strip {edge depth span} {
  lassign $::core_box left bottom right top
  lassign $span low high
  switch $edge {
    west {return [list $left $low [expr {$left + $depth}] $high]}
    east {return [list [expr {$right - $depth}] $low $right $high]}
    south {return [list $low $bottom $high [expr {$bottom + $depth}]]}
    north {return [list $low [expr {$top - $depth}] $high $top]}
  }
}

set axi_x {}
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    set pin [$bterm getBBox]
    lappend axi_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  }
}
lassign $core_box left bottom right top
set spans [dict create west [list $bottom $top] east [list $bottom $top] south [list $left $right] \
  north [list [expr {max($left, [tcl::mathfunc::min {*}$axi_x])}] [expr {min($right, [tcl::mathfunc::max {*}$axi_x])}]]]

file mkdir $build/reports
set report [open $build/reports/edge_regions.txt w]
dict for {edge cells} $groups {
  set area 0.0
  foreach inst [dict values $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set depth $edge_region_depth
  while 1 {
    set boxes [free_boxes [strip $edge $depth [dict get $spans $edge]]]
    set room 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    if {$area <= $edge_region_fill * $room} {
      break
    }
    set depth [expr {$depth + 2.0}]
    if {$depth > 0.5 * min($right - $left, $top - $bottom)} {
      error "the $edge edge has no room for $area um2 of cells"
    }
  }

  set region [odb::dbRegion_create $block ${edge}_edge]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region ${edge}_edge]
  foreach inst [dict values $cells] {
    $group addInst $inst
  }
  lappend taken_boxes {*}$boxes
  puts $report [format "%-6s %6d cells %8.1f um2 in %2d boxes %8.1f um2, %5.1f um deep" \
    $edge [dict size $cells] $area [llength $boxes] $room $depth]
}
close $report
puts [exec cat $build/reports/edge_regions.txt]

global_placement -timing_driven -density $place_density

# PORT REGISTERS UNDER THEIR PINS
# Global placement draws a port register towards the logic behind it, up to 60 um along its edge,
# and the port wire then runs beside its neighbours' in a bundle, whose coupling the wire estimates
# miss by a third. A register that serves one data port goes under its pin instead, and legalization
# puts it in the nearest free site of its edge region. The wire to the logic has a whole cycle.
set anchored 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {rast_*} $name] && ![string match {disp_*} $name] && ![string match {axi_*} $name]} {
    continue
  }
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  if {[llength $cells] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  if {[$inst isBlock]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr anchored
}
puts "$anchored port registers placed under their pins"
detailed_placement

save_stage 7_global_place

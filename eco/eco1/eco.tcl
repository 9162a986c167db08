source [file join [pwd] flow/load.tcl]
source $flow_dir/backend.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/reports

# START
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# NETLIST CHANGE
source $::env(ECO_CHANGE)
set touched {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
  }
  dict set ::touched $name $net
  return $net
}

foreach cell $eco_added {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

foreach move $eco_rewired {
  lassign $move name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
}

foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
}

# Nets that lost every pin go with their wires.
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean position of the cells that it connects, the ones placed before it
# included, and is legalized into free sites while every other cell is locked.
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced {}
foreach cell $eco_added {
  lappend unplaced [$block findInst [lindex $cell 0]]
}
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "[llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# Only the given cells move: every other placed cell is locked while they are legalized.
proc legalize_only {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set new_cells {}
foreach cell $eco_added {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
legalize_only $new_cells
check_placement -verbose

# GLOBAL ROUTES OF THE TOUCHED NETS
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental

# SIZES OF THE NEW CELLS
# The new cells were sized by synthesis for its wire estimate. On the global routes they are sized
# again, and only they: every other cell and net is held, and no buffer is added. The margin keeps
# the paths through them clear of the difference between global routes and extraction. All of
# this comes before the one detailed route, so that the router disturbs as few wires as it can.
set eco_sizing_margin 25.0
estimate_parasitics -global_routing
set_dont_touch [get_cells -filter "name !~ *eco1_cell_*" *]
set_dont_touch [get_nets -filter "name !~ *eco1_net_*" *]
set masters {}
foreach inst $new_cells {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $eco_sizing_margin -sequence {size vt_swap} -skip_last_gasp
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set resized {}
foreach inst $new_cells {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "[llength $resized] new cells sized again"
if {[llength $resized] > 0} {
  global_route -start_incremental
  legalize_only $resized
  global_route -end_incremental
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $TECH_MIN_ROUTING_LAYER -top_routing_layer $TECH_MAX_ROUTING_LAYER -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/antennas_eco.rpt]

# FILL AND CHECKS
filler_placement $TECH_FILL_CELLS
global_connect
check_placement -verbose
check_supplies
set opens [check_wiring]
drt::check_drc -output_file $build/reports/final_drc.rpt

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
write_db $build/$design.odb
write_def $build/$design.def
write_verilog -remove_cells [concat $TECH_FILL_CELLS $TECH_TAP_CELL] $build/$design.v

# TIMING ON EXTRACTED WIRES
set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$design.spef
read_spef $build/$design.spef
report_stage_paths eco1
report_stage_summary eco1
set report [open $build/reports/eco1.txt a]
puts $report [format "%-16s %8d" cells_added [llength $eco_added]]
puts $report [format "%-16s %8d" cells_removed [llength $eco_removed]]
puts $report [format "%-16s %8d" cells_moved $moved]
puts $report [format "%-16s %8d" nets_rerouted [dict size $touched]]
puts $report [format "%-16s %8d" router_violations $violations]
puts $report [format "%-16s %8d" antennas $antennas]
puts $report [format "%-16s %8d" wiring_faults $opens]
close $report

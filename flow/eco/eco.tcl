source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
open_stage 15_final timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $build/eco
file mkdir $eco_dir $build/reports

# PARASITICS
# Those of the final extraction, or the sign-off run's own for each corner where they are given.
foreach corner {ss ff} {
  set spef $build/final/$design.spef
  if {[info exists ::env(ECO_SPEF_[string toupper $corner])]} {
    set spef $::env(ECO_SPEF_[string toupper $corner])
  }
  read_spef -corner $corner $spef
}
report_stage_summary eco_before

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $eco_setup_margin

# Hold is repaired only where it misses. The router's hold repair also pads endpoints that meet hold
# narrowly, and on the 1.1 GHz grade those buffers took 100 ps of setup from a macro write pin, more
# than its global route margin (run R28). Hold buffers on the long branches into macro pins can also
# break the slew limit, so electrical repair runs once more after them.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  repair_electrical
}

# Cells that the repair left alone are locked, so that only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTES OF THE TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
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
puts "[dict size $touched] nets touched by the repair"
global_route -end_incremental

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $TECH_MIN_ROUTING_LAYER -top_routing_layer $TECH_MAX_ROUTING_LAYER -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/antennas_eco.rpt]

# FILL AND CHECKS
filler_placement $TECH_FILL_CELLS
global_connect
check_placement -verbose
check_supplies
set opens [check_wiring]

# The database is written before extraction, which drops the router's patches.
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells [concat $TECH_FILL_CELLS $TECH_TAP_CELL] $eco_dir/$design.v

set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$design.spef
read_spef $eco_dir/$design.spef
report_stage_paths eco
report_stage_summary eco
set report [open $build/reports/eco.txt a]
puts $report [format "%-16s %8d" touched_nets [dict size $touched]]
puts $report [format "%-16s %8d" router_violations $violations]
puts $report [format "%-16s %8d" antennas $antennas]
puts $report [format "%-16s %8d" wiring_faults $opens]
close $report

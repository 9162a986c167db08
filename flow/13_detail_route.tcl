source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
open_stage 12_global_route timing
set_propagated_clock [all_clocks]

# DETAILED ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $TECH_MIN_ROUTING_LAYER -top_routing_layer $TECH_MAX_ROUTING_LAYER -verbose 1
set violations [detailed_route_num_drvs]

set antennas [check_antennas -report_file $build/reports/antennas_routed.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $TECH_MIN_ROUTING_LAYER -top_routing_layer $TECH_MAX_ROUTING_LAYER -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $build/reports/antennas_routed.rpt]
}
puts "router violations $violations, antenna violations $antennas"

# The database is written before extraction, which drops the router's patches.
save_stage 13_detail_route

# TIMING ON EXTRACTED WIRES
set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/13_detail_route.spef
read_spef $build/13_detail_route.spef
report_stage_paths 13_detail_route
report_stage_summary 13_detail_route
set report [open $build/reports/13_detail_route.txt a]
puts $report [format "%-16s %8d" router_violations $violations]
puts $report [format "%-16s %8d" antennas $antennas]
close $report

source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
open_stage 11_cts timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_trunk_layer
set_routing_layers -signal $TECH_MIN_ROUTING_LAYER-$TECH_MAX_ROUTING_LAYER -clock $clock_trunk_layers

# GLOBAL ROUTE
# The route fails on overflow, so the stage stops on a design that will not route.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# TIMING REPAIR ON THE ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $route_setup_margin -few_cells
repair_hold $route_setup_margin -global_routing -hold_margin $route_hold_margin -hold_missed_only \
  -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# ANTENNAS
# The kit's LEF states no antenna rules and the library has no diode, so violations are mended
# with metal jumpers alone.
set antennas [check_antennas -report_file $build/reports/antennas_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $build/reports/antennas_global.rpt]
}
puts "antenna violations on the global routes: $antennas"

check_placement -verbose
estimate_parasitics -global_routing
report_stage_paths 12_global_route
report_stage_summary 12_global_route

save_stage 12_global_route

set step $::env(DIAGNOSIS_STEP)

# GLOBAL ROUTES THAT THE ROUTER FOLLOWED
if {$step eq "segments"} {
  read_db $::env(DIAGNOSIS_DB)
  write_global_route_segments $::env(DIAGNOSIS_SEGMENTS)
  exit
}

# GLOBAL ROUTES OF THE CHECK'S ESTIMATE
# The placement routed again on the global grid with the flow's settings, as the layer RC check does.
if {$step eq "estimate_segments"} {
  set flow_dir [file dirname [file normalize $::env(DIAGNOSIS_SETTINGS)]]
  source $flow_dir/settings.tcl
  source $flow_dir/overlay.tcl
  source $::env(FLOW_TECH)
  set tech_dir [file dirname $::env(FLOW_TECH)]
  source $flow_dir/backend.tcl
  set_thread_count $threads
  foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
    read_lef $lef
  }
  read_def $::env(DIAGNOSIS_DEF)
  foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(DIAGNOSIS_SDC)
  set_propagated_clock [all_clocks]
  source [file join $flow_dir $layer_rc_file]
  source $tech_dir/layers.tcl
  set_wire_rc -clock -layer $clock_trunk_layer
  set_routing_layers -signal $TECH_MIN_ROUTING_LAYER-$TECH_MAX_ROUTING_LAYER -clock $clock_trunk_layers
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion
  write_global_route_segments $::env(DIAGNOSIS_SEGMENTS)
  exit
}

# THE CHECK'S PATHS ON A CHANGED ESTIMATE
# Each pair of the check's list is timed again on the SPEF given, as the check times its estimate.
if {$step ne "timing"} {
  error "DIAGNOSIS_STEP is segments or timing, not $step"
}
source $::env(DIAGNOSIS_TECH)
set_thread_count 2
foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(DIAGNOSIS_DEF)
foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(DIAGNOSIS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DIAGNOSIS_SPEF)

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" ? $pin : [get_ports $name]}
}

set paths [open $::env(DIAGNOSIS_PATHS)]
gets $paths
set table [open $::env(DIAGNOSIS_DELAYS) w]
while {[gets $paths line] >= 0} {
  lassign [split $line \t] startpoint endpoint
  set end [find_timing_paths -path_delay max -from [pin_or_port $startpoint] -to [pin_or_port $endpoint]]
  if {[llength $end] != 1} {
    error "no path from $startpoint to $endpoint"
  }
  set points [get_property $end points]
  puts $table [format "%.3f" [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
}
close $table
close $paths

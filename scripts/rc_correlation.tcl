# The flow's settings give the layer values, routing and extraction rules that are correlated.
set flow_dir [file dirname [file normalize $::env(RC_SETTINGS)]]
source $flow_dir/settings.tcl
source $flow_dir/overlay.tcl
source $::env(FLOW_TECH)
set tech_dir [file dirname $::env(FLOW_TECH)]
source $flow_dir/backend.tcl
set work $::env(RC_WORK)
set step $::env(RC_STEP)
set_thread_count $threads

foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(RC_DEF)

# OPENRCX EXTRACTION
# A first extraction keeps every wire segment a resistor of its own, with the places of its nodes,
# so that the capacitance can be put to the layers of the segments. Its cuts have no resistance, so
# that no via joins a segment's resistor. Paths are then timed on the extraction that the final
# layout gets, with the kit's via resistance.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $extraction_rules -max_res 0
  write_spef -coordinates $work/extracted_segments.spef
  set_cut_resistance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $work/extracted.spef
  exit
}

foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" ? $pin : [get_ports $name]}
}

# Every point of a path with its net, arrival and worse slew, for the nets that make the gap.
proc write_points {file ends} {
  set table [open $file w]
  puts $table "path\tpin\tnet\tarrival_ps\tslew_ps"
  set index 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      puts $table [format "%d\t%s\t%s\t%.3f\t%.3f" $index [get_full_name $pin] \
        [expr {$net ne "" ? [get_full_name $net] : ""}] [get_property $point arrival] $slew]
    }
    incr index
  }
  close $table
}

# Delay of the data path, from the launching pin or input port to the endpoint.
proc data_delay {end} {
  set points [get_property $end points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

# WORST PATHS ON EXTRACTED WIRES
if {$step eq "extracted"} {
  read_spef $work/extracted.spef
  set ends [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command compare_slack $ends] 0 [expr {$report_paths - 1}]]
  set table [open $work/extracted_paths.tsv w]
  puts $table "startpoint\tendpoint\tdelay_ps\tslack_ps"
  foreach end $ends {
    puts $table [format "%s\t%s\t%.3f\t%.3f" [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [data_delay $end] [get_property $end slack]]
  }
  close $table
  write_points $work/extracted_points.tsv $ends
  exit
}

# THE SAME PATHS ON THE FLOW'S ESTIMATES
# Global routes and layer values as the global route stage has them.
if {$step eq "estimated"} {
  source [file join $flow_dir $layer_rc_file]
  source $tech_dir/layers.tcl
  set_wire_rc -clock -layer $clock_trunk_layer
  set_routing_layers -signal $TECH_MIN_ROUTING_LAYER-$TECH_MAX_ROUTING_LAYER -clock $clock_trunk_layers
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The detailed wires go, so that the nets are routed afresh on the global grid.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion

  # The estimate's capacitance on a layer is what it gains when that layer's value is doubled.
  set file [open [file join $flow_dir $layer_rc_file]]
  set layer_values [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} [read $file]]
  close $file
  if {[llength $layer_values] == 0} {
    error "$layer_rc_file gives no layer values"
  }
  foreach {line layer resistance capacitance} $layer_values {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {2.0 * $capacitance}]
    estimate_parasitics -global_routing -spef_file $work/estimated_$layer.spef
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -global_routing -spef_file $work/estimated.spef
  set signal_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend signal_nets [$net getName]
    }
  }
  report_wire_length -net $signal_nets -global_route -verbose -file $work/global_lengths.txt

  set paths [open $work/extracted_paths.tsv]
  gets $paths
  set table [open $work/estimated_paths.tsv w]
  puts $table "startpoint\tendpoint\tdelay_ps"
  set ends {}
  while {[gets $paths line] >= 0} {
    lassign [split $line \t] startpoint endpoint
    set end [find_timing_paths -path_delay max -from [pin_or_port $startpoint] -to [pin_or_port $endpoint]]
    if {[llength $end] != 1} {
      error "no path from $startpoint to $endpoint"
    }
    puts $table [format "%s\t%s\t%.3f" $startpoint $endpoint [data_delay $end]]
    lappend ends $end
  }
  close $table
  close $paths
  write_points $work/estimated_points.tsv $ends
  exit
}

error "RC_STEP is extract, extracted or estimated, not $step"

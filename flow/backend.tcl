# CLOCK TREE
set clock_root_cell [lsearch -inline $TECH_CLOCK_BUFFERS BUFx16f*]
set clock_trunk_cell [lsearch -inline $TECH_CLOCK_BUFFERS BUFx16f*]
set clock_tap_cell [lsearch -inline $TECH_CLOCK_BUFFERS BUFx16f*]
set clock_macro_cell [lsearch -inline $TECH_CLOCK_BUFFERS BUFx12*]
set clock_tree_cells [lsearch -all -inline -not $TECH_CLOCK_BUFFERS BUFx16f*]
set clock_trunk_layer M6            ;# wire estimate of the trunk
set clock_trunk_layers M6-M7        ;# every clock net that reaches no register
set clock_trunk_spacing 120.0       ;# um between repeaters from the port to the centre
# With the kit's via resistance in the extraction, 24 registers a leaf gave six levels under the tap
# and 354 ps of insertion delay, over the limit of 350. 32 a leaf and the strongest tap gave 336 ps.
set clock_leaf_fanout 32
set clock_max_skew 40
set enable_buffer_cell BUFx4_ASAP7_75t_L
set enable_wire_limit 30.0          ;# um from an enable's driver to its clock gate

# MARGINS
# Setup slack that repair keeps at each stage, in ps. Each covers the largest loss of slack from that
# stage to the extracted final layout over the final 500 worst paths of this block's runs on the
# floorplan with the port strip (134 and 59 ps), rounded up with about 10 ps for the spread between
# runs; the placement margin is in the flow settings. Repair after placement changes only the cells of
# paths under the margin, so slack that a stage reports is not given away later.
set cts_setup_margin 140.0
set route_setup_margin 70.0

# Hold repair from the tree on mends only the ends under these margins. Padding beyond them put
# delay cells on paths with setup slack to spare, and that slack was then lost.
set backend_hold_margin 3.0
set route_hold_margin 12.0
set eco_setup_margin 0.0
set eco_hold_margin 0.0

# GLOBAL ROUTE
set route_adjustments {M2 0.30 M3 0.20 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# DETAILED ROUTE
set route_iterations 64

# EXTRACTION
# The kit's technology LEF gives the cuts no resistance, and extraction would then leave the vias out
# of every net, 44% of the resistance of this block. The cuts take the per-cut values of the kit's own
# layer settings before each extraction.
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set kit_layer_settings $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc set_cut_resistance {} {
  set file [open $::kit_layer_settings]
  set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
  close $file
  if {[llength $cuts] == 0} {
    error "$::kit_layer_settings gives no via resistance"
  }
  foreach {line layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}

# PATH REPORTS
# Each stage writes its worst setup paths at SS and the setup slack of every endpoint, for the
# margin and correlation checks.
proc report_stage_paths {stage} {
  file mkdir $::build/reports
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -scenes ss]
  set table [open $::build/reports/${stage}_endpoints.tsv w]
  puts $table "endpoint\tslack_ps"
  foreach end $ends {
    puts $table [format "%s\t%.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  close $table

  set worst [find_timing_paths -path_delay max -group_path_count $::report_paths -endpoint_path_count 1 -sort_by_slack -scenes ss]
  set worst [lrange [lsort -command compare_slack $worst] 0 [expr {$::report_paths - 1}]]
  sta::redirect_file_begin $::build/reports/${stage}_paths.rpt
  sta::report_path_ends $worst
  sta::redirect_file_end
}

proc compare_slack {first second} {
  expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}
}

# STAGE SUMMARY
# Fill and taps are left out of the cell counts.
proc report_stage_summary {stage} {
  set block [ord::get_db_block]
  set counts {cells 0 hold_cells 0 slvt_cells 0}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in [concat $::TECH_FILL_CELLS $::TECH_TAP_CELL]} {
      continue
    }
    dict incr counts cells
    if {$name in $::TECH_HOLD_BUFFERS} {
      dict incr counts hold_cells
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt_cells
    }
  }
  set report [open $::build/reports/$stage.txt w]
  puts $report [format "setup WNS (ss)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "setup TNS (ss)   %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "hold WNS (ff)    %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "hold TNS (ff)    %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict for {kind count} $counts {
    puts $report [format "%-16s %8d" $kind $count]
  }
  close $report
  puts [exec cat $::build/reports/$stage.txt]
}

# A derived level's settings win over the block's here too.
source $flow_dir/overlay.tcl

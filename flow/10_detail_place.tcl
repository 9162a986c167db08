source [file dirname [info script]]/load.tcl

open_stage 9_repair timing
set block [ord::get_db_block]

detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constraints

# TIMING AT PLACEMENT
estimate_parasitics -placement
file mkdir $build/reports
set worst [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack]
sta::redirect_file_begin $build/reports/placement_paths.rpt
sta::report_path_ends [lrange $worst 0 [expr {$report_paths - 1}]]
sta::redirect_file_end

# CELL COUNTS
set counts {instances 0 taps 0 macros 0 scan_flops 0 clock_gates 0 delay_cells 0 buffers 0 scan_enable 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts instances
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match $TECH_TAP_CELL $name]} {
    dict incr counts taps
  } elseif {[string match SDFH* $name]} {
    dict incr counts scan_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match HB* $name]} {
    dict incr counts delay_cells
  } elseif {[string match scan_enable_* [$inst getName]]} {
    dict incr counts scan_enable
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
  }
}
dict set counts without_taps [expr {[dict get $counts instances] - [dict get $counts taps]}]

set report [open $build/reports/placement.txt w]
puts $report [format "setup WNS (ss)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS (ss)   %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS (ff)    %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold TNS (ff)    %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
dict for {kind count} $counts {
  puts $report [format "%-16s %8d" $kind $count]
}
close $report
puts [exec cat $build/reports/placement.txt]
report_design_area

save_stage 10_detail_place
write_def $build/$design.def
write_verilog $build/$design.v

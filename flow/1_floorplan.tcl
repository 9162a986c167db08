source [file dirname [info script]]/load.tcl

read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE SCAN-INSERTED NETLIST
# Each flop counts as the scan twin that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] && [dict exists $scan_twin_map $base]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin_map $base]$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {$row_pair * round(sqrt($core_area / $aspect_ratio) / $row_pair)}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

file mkdir $build/reports
set report [open $build/reports/outline.txt w]
puts $report [format "netlist cells    %10d" [llength [$block getInsts]]]
puts $report [format "cell area        %10.1f um2" $cell_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "core             %10.3f x %.3f um" $core_width $core_height]
puts $report [format "aspect ratio     %10.3f" [expr {$core_width / $core_height}]]
puts $report [format "utilization      %10.2f %%" $core_utilization]
close $report
puts [exec cat $build/reports/outline.txt]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_dir/tracks.tcl

save_stage 1_floorplan

source [file dirname [info script]]/load.tcl

open_stage 10_detail_place timing

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $build/reports/congestion.rpt

# STATIC IR DROP
# Cell power comes from the SDC's activity defaults; the macros take the specification's figures.
estimate_parasitics -global_routing
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner ss
  }
}
foreach net $supply_nets {
  analyze_power_grid -net $net -corner ss
}

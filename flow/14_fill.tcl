source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

open_stage 13_detail_route

filler_placement $TECH_FILL_CELLS
global_connect
check_placement -verbose
check_supplies

save_stage 14_fill

source [file dirname [info script]]/load.tcl

open_stage 6_scan_swap timing

global_placement -timing_driven -density $place_density

save_stage 7_global_place

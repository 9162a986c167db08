source [file dirname [info script]]/load.tcl

open_stage 8_scan_stitch timing
check_constraints

# Cells are legalized before timing repair, so that it sees the wires they will have.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

global_connect
save_stage 9_repair

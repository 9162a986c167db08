source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
open_stage 14_fill timing
set_propagated_clock [all_clocks]
file mkdir $build/reports $build/final

# CHECKS
check_placement -verbose
check_supplies
set opens [check_wiring]
drt::check_drc -output_file $build/reports/final_drc.rpt
set antennas [check_antennas -report_file $build/reports/antennas_final.rpt]

# FINAL DATABASE
# Written before extraction, which drops the router's patches. The netlist leaves out the cells
# without logic.
save_stage 15_final
write_def $build/final/$design.def
write_verilog -remove_cells [concat $TECH_FILL_CELLS $TECH_TAP_CELL] $build/final/$design.v

# TIMING ON EXTRACTED WIRES
set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_stage_paths 15_final
report_stage_summary 15_final
set report [open $build/reports/15_final.txt a]
puts $report [format "%-16s %8d" wiring_faults $opens]
puts $report [format "%-16s %8d" antennas $antennas]
close $report

lassign $argv out tech sdc layer_rc
set sources [lrange $argv 4 end]
source $tech

set_thread_count 4

# LIBRARIES
# Slow corner only. The first library sets the units, so the macros' views come last.
read_liberty {*}$TECH_LIBS_SS
read_liberty {*}$TECH_MACRO_LIBS
set_dont_use $TECH_SYNTH_DONT_USE
set_tie_cells -high $TECH_TIE_HIGH -low $TECH_TIE_LOW -per_port

read_lef $TECH_LEF {*}$TECH_CELL_LEFS {*}$TECH_MACRO_LEFS
# The layout flow's own wire values, fitted to extraction of the routed block.
flow_source $layer_rc

# DESIGN RULES
# Registers pair one to one with the RTL and keep their polarity, for the register-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops -keep_macros
set_keep_hierarchy -all -across

# Synthesis aims 5% beyond the constraints' own derate, as room for what placement and routing lose.
set_layout_estimate -figures {derate 0.05}

read_rtl -top zrop {*}$sources
# A derived level's constraints source the block's from the folder above their own.
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file join [file dirname $sdc] ..]] $sdc

# SYNTHESIS
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/timing.txt
report_memories > $out/memories.txt

write_netlist $out/zrop.v

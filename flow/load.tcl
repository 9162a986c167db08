set flow_dir [file dirname [file normalize [info script]]]

# HOLD REPAIR
# Stages repair hold through this procedure, which a level's overlay may replace with one that also
# uses the stage's setup margin and parasitics estimate.
proc repair_hold {setup_margin estimate args} {
  repair_timing -hold {*}$args
}

# Slew, capacitance and fanout repair, which a level's overlay may also replace. The functional
# constraints hold scan_en and test_mode at 0, so a plain repair sees their trees as constant nets,
# while sign-off judges their slew and load. With scan_tree_repair set, repair runs again with both
# ports free.
proc repair_electrical {} {
  repair_design
  if {$::scan_tree_repair} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
  }
}

source $flow_dir/settings.tcl
source $flow_dir/overlay.tcl
source $flow_dir/checks.tcl
source $::env(FLOW_TECH)
set tech_dir [file dirname $::env(FLOW_TECH)]

set build $::env(FLOW_BUILD)
set_thread_count $threads

proc read_physical {} {
  foreach lef [concat $::TECH_LEF $::TECH_CELL_LEFS $::TECH_MACRO_LEFS] {
    read_lef $lef
  }
}

proc open_stage {stage {timing none}} {
  if {$timing eq "timing"} {
    read_libraries
  }
  read_db $::build/$stage.odb
  if {$timing eq "timing"} {
    read_timing
  }
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# QUERIES
proc find_macro {master instance} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$instance\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $instance, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Both corners are loaded: SS for setup and FF for hold.
proc read_libraries {} {
  define_corners ss ff
  foreach lib [concat $::TECH_LIBS_SS $::TECH_MACRO_LIBS] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::TECH_LIBS_FF $::TECH_MACRO_LIBS] {
    read_liberty -corner ff $lib
  }
}

# The SDC brings the clocks, uncertainty and OCV derates.
proc read_timing {} {
  set_dont_use $::TECH_DONT_USE
  read_constraints $::env(FLOW_SDC)
  source [file join $::flow_dir $::layer_rc_file]
  source $::tech_dir/layers.tcl

  # The kit gives M8 and M9 no resistance, which stops the power grid analysis.
  dict for {layer resistance} $::m8_m9_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }

  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    model_gate_clocks
  }
}

# CLOCK GATES BEFORE THE TREE
# The gates' clock pins are timed ahead of the ideal clock by the tree's advance, and their outputs
# are given the ideal clock again, so that the registers behind them keep it.
proc gate_pins {pin} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  return [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $pin"]
}

proc model_gate_clocks {} {
  if {[llength [gate_pins CLK]] == 0} {
    return
  }
  set_clock_latency [expr {-$::clock_gate_advance}] [gate_pins CLK]
  set_clock_latency 0 [gate_pins GCLK]
}

proc unmodel_gate_clocks {} {
  if {[llength [gate_pins CLK]] == 0} {
    return
  }
  unset_clock_latency [concat [gate_pins CLK] [gate_pins GCLK]]
}

source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

# One view a session: a timing model written with several corners loaded would take the slow
# corner's clock-to-output at every corner.
set view $::env(VIEW)
set views $build/views
file mkdir $views

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  read_db $build/15_final.odb
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells [concat $TECH_FILL_CELLS $TECH_TAP_CELL] $views/$design.v
  exit
}

# TIMING MODEL OF ONE CORNER
# The constraints come from a copy without set_driving_cell, since the model would count the
# port driver into every arc.
set ::clock_tree_built 1
if {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  foreach lib [concat [set ::TECH_LIBS_[string toupper $corner]] $TECH_MACRO_LIBS] {
    read_liberty $lib
  }
  read_db $build/15_final.odb
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $build/final/$design.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  exit
}

# CONSTRAINTS OF ONE MODE, AS BUILT
if {$view eq "sdc"} {
  foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
    read_liberty $lib
  }
  read_db $build/15_final.odb
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $build/final/$design.spef
  write_sdc $views/${design}_$::env(VIEW_MODE).sdc
  exit
}

error "unknown view $view"

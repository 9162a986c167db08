source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

# One view a session: a timing model written with several corners loaded would take the slow
# corner's clock-to-output at every corner.
set view $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  read_db $::env(VIEW_DB)
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells [concat $TECH_FILL_CELLS $TECH_TAP_CELL] $views/$design.v
  exit
}

# PARASITICS
# OpenRCX extracts the routed DEF with the kit's rules and via resistance, as sign-off does. The
# router's own extractor gives about 8.7% more capacitance than the extraction that the block is
# signed off with. The kit has one set of extraction rules, so one extraction serves every corner.
if {$view eq "parasitics"} {
  read_physical
  read_def $::env(VIEW_DEF)
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  set raw $::env(VIEW_SPEF).raw
  write_spef $raw

  # The layout is flat, so a slash is part of a name, and the divider becomes | as in sign-off's
  # parasitics. The date is left empty, so that the view changes only with its content.
  set in [open $raw]
  set out [open $::env(VIEW_SPEF) w]
  while {[gets $in line] >= 0 && $line ne "*NAME_MAP"} {
    regsub {^\*DATE .*} $line {*DATE ""} line
    regsub {^\*DIVIDER /$} $line {*DIVIDER |} line
    puts $out $line
  }
  puts $out $line
  fcopy $in $out
  close $in
  close $out
  file delete $raw
  exit
}

# The parasitics are read before the constraints, whose port budgets are taken from the mean clock
# arrival, and again after them, since the timer keeps the loads that it saw when the constraints
# first asked for an arrival.
proc read_constraints_on_parasitics {sdc spefs} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

# TIMING MODEL OF ONE CORNER
# The constraints come from a copy without set_driving_cell, since the model would count the
# port driver into every arc.
set ::clock_tree_built 1
if {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  foreach lib [concat [set ::TECH_LIBS_[string toupper $corner]] $TECH_MACRO_LIBS] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(VIEW_DB)
  read_constraints_on_parasitics $::env(VIEW_SDC) [list $corner $views/${design}_$corner.spef]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  exit
}

# CONSTRAINTS OF ONE MODE, AS BUILT
# Every corner is loaded, so that each port budget's reference register sits at the mean clock
# arrival at all of them.
if {$view eq "sdc"} {
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  set spefs {}
  foreach corner $corners {
    foreach lib [concat [set ::TECH_LIBS_[string toupper $corner]] $TECH_MACRO_LIBS] {
      read_liberty -corner $corner $lib
    }
    dict set spefs $corner $views/${design}_$corner.spef
  }
  read_db $::env(VIEW_DB)
  read_constraints_on_parasitics $::env(VIEW_SDC) $spefs
  set sdc $views/${design}_$::env(VIEW_MODE).sdc
  write_sdc $sdc

  # With several corners loaded, the port drivers are written with the first corner's library,
  # which no other corner has. The name is dropped, as in the committed constraints.
  set file [open $sdc]
  set text [read $file]
  close $file
  set file [open $sdc w]
  puts -nonewline $file [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
  close $file
  exit
}

error "unknown view $view"

source $::env(FLOW_TECH)
set design $::env(VIEW_DESIGN)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# NETLIST, PARASITICS AND FUNCTIONAL CONSTRAINTS OF ONE CORNER
foreach lib [concat [set ::TECH_LIBS_[string toupper $corner]] $TECH_MACRO_LIBS] {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $views/${design}_func.sdc

# Arrivals can be read once the timing is updated.
report_wns

# The port budgets count from the clock arrival at a reference register, late for max delays and
# early for min delays. The timing model counts from the clock port, which the constraints' driver
# reaches later than the clock source by the arrival at the port's loads.
set out [open $::env(VIEW_TABLE) w]
set file [open $views/${design}_func.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
close $file
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  puts $out [join [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  set loads [get_pins -of_objects [get_nets $source] -filter "direction == input"]
  set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
  set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
  puts $out [join [list clock [get_name $clock] $source $late $early] \t]
}

# Each port's slews from the constraints' driver, and the timer's own slacks for comparison.
foreach port [get_ports *] {
  set slews [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  puts $out [join [concat port [get_full_name $port] [get_property $port direction] $slews $slacks] \t]
}
close $out

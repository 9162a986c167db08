set clock_name clk
set insertion_limit 350.0       ;# ps
set skew_limit 80.0             ;# ps

# Held constant in functional operation or asynchronous, so their registers are no port registers.
set quiet_ports {scan_en test_mode rst_n rst_ring_n}

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
set flow_dir [file join $script_dir .. flow]
source $flow_dir/overlay.tcl
source $::env(FLOW_TECH)

# DESIGN AT SS
foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Port registers stay within 5% of the period of the mean arrival.
set port_register_limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
source [file join $script_dir .. flow $layer_rc_file]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# SINKS
# Register and macro clock pins of the clock; clock gates are no sinks.
set arrivals {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict set arrivals [get_full_name [get_property $pin instance]] [get_property $pin arrival_max_rise]
}
if {[dict size $arrivals] == 0} {
  puts "no register of $clock_name has a clock arrival"
  exit 1
}

set times [lsort -real [dict values $arrivals]]
set earliest [lindex $times 0]
set latest [lindex $times end]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set macros 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  incr macros [expr {[get_property [get_property $pin instance] ref_name] in $TECH_MACROS}]
}

# PORT REGISTERS
# Registers that capture from an input port or launch into an output port of the clock.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $quiet_ports} {
    lappend inputs $port
  }
}
# OpenSTA names the walks all_fanout and all_fanin, some timers get_fanout and get_fanin.
set fanout [expr {[info commands all_fanout] ne "" ? "all_fanout" : "get_fanout"}]
set fanin [expr {[info commands all_fanin] ne "" ? "all_fanin" : "get_fanin"}]
set port_registers [concat [$fanout -from $inputs -endpoints_only -only_cells] \
  [$fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_offset 0.0
set port_count 0
foreach cell $port_registers {
  set name [get_full_name $cell]
  if {[dict exists $arrivals $name]} {
    set port_offset [expr {max($port_offset, abs([dict get $arrivals $name] - $mean))}]
    incr port_count
  }
}

set report [open $::env(CLOCK_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel [format "clock pins         %8d (%d macros)" [dict size $arrivals] $macros]
  puts $channel [format "earliest arrival   %8.1f ps" $earliest]
  puts $channel [format "mean arrival       %8.1f ps" $mean]
  puts $channel [format "insertion delay    %8.1f ps (limit %.0f)" $latest $insertion_limit]
  puts $channel [format "skew               %8.1f ps (limit %.0f)" [expr {$latest - $earliest}] $skew_limit]
  puts $channel [format "port registers     %8d, furthest %.1f ps from the mean (limit %.1f)" $port_count $port_offset $port_register_limit]
}
close $report

set missed 0
if {$latest > $insertion_limit} {
  puts "insertion delay over its limit"
  set missed 1
}
if {$latest - $earliest > $skew_limit} {
  puts "skew over its limit"
  set missed 1
}
if {$port_count == 0 || $port_offset > $port_register_limit} {
  puts "port registers too far from the mean arrival, or none found"
  set missed 1
}
exit $missed

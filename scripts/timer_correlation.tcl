source [file join [pwd] flow/load.tcl]
source $flow_dir/backend.tcl
set_thread_count $::env(CORRELATION_THREADS)

# LAYOUT
# The set-up is that of the flow's final report and of the recovery. The open timer can't read the
# router's database, so it gets the DEF.
set ::clock_tree_built 1
read_libraries
set layout $::env(CORRELATION_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_physical
  read_def $layout
}
read_timing
set_propagated_clock [all_clocks]

# PARASITICS
# OpenRCX writes hierarchy with a divider of its own, which the open timer must be given before it
# reads the file, or most nets stay unannotated. The flow's timer takes it from the header.
if {[info commands sta::set_path_divider] ne ""} {
  set spef [open $::env(CORRELATION_SPEF)]
  set divider /
  while {[gets $spef line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $spef
  sta::set_path_divider $divider
  read_spef $::env(CORRELATION_SPEF)
  sta::set_path_divider /
} else {
  read_spef $::env(CORRELATION_SPEF)
}
report_parasitic_annotation

# ENDPOINT TABLES
set out $::env(CORRELATION_OUT)
file mkdir $out
foreach {scene delay file} {ss max setup_ss.tsv ff min hold_ff.tsv} {
  set table [open $out/$file w]
  puts $table "endpoint\tstartpoint\tslack_ps"
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
    puts $table [format "%s\t%s\t%.3f" [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }
  close $table
}

# PATHS TAKEN APART
# One line a path: max or min, its endpoint and its startpoint (a port, or a register output pin
# that the path passes). Both edges are reported, so that each timer's path can be set beside the
# same path of the other.
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" ? $pin : [get_ports $name]}
}

if {[info exists ::env(CORRELATION_PATHS)] && $::env(CORRELATION_PATHS) ne ""} {
  set list [open $::env(CORRELATION_PATHS)]
  sta::redirect_file_begin $out/paths.rpt
  while {[gets $list line] >= 0} {
    lassign [split $line "\t"] delay name start
    set scene [expr {$delay eq "max" ? "ss" : "ff"}]
    set from [expr {[string first / $start] < 0 ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    foreach edge {-rise_to -fall_to} {
      report_checks -path_delay $delay -scenes $scene {*}$from $edge [pin_or_port $name] \
        -format full_clock_expanded -fields {slew cap input_pin} -digits 3
    }
  }
  sta::redirect_file_end
  close $list
}

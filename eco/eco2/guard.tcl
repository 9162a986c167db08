source [file join [pwd] flow/load.tcl]
source $flow_dir/backend.tcl
source [file join [pwd] eco/eco2/settings.tcl]
source [file join [pwd] eco/eco2/endpoints.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(GUARD_DB)
if {[info exists ::env(ECO_TIMER_SETTINGS)] && $::env(ECO_TIMER_SETTINGS) ne ""} {
  source $::env(ECO_TIMER_SETTINGS)
}
read_timing
set_propagated_clock [all_clocks]

# NOMINAL EXTRACTION
read_spef $::env(GUARD_SPEF)
set classes [endpoint_classes]
set nominal [endpoint_slacks]

# SLOW WIRES WITH COUPLING
# Every resistance and capacitance of the scaled file is already raised by the corner's factor, and
# coupling capacitance is counted again by the Miller factor of an aggressor that switches the other way.
read_spef -coupling_reduction_factor $guard_miller_factor $::env(GUARD_SCALED_SPEF)
set slow [endpoint_slacks]

set table [open $::env(GUARD_TABLE) w]
puts $table "endpoint\tclass\tnominal_ps\tslow_ps\tloss_ps"
dict for {name slack} $nominal {
  if {![dict exists $slow $name]} {
    error "$name is not timed on the slow wires"
  }
  set after [dict get $slow $name]
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name [endpoint_class $classes $name] $slack $after [expr {$slack - $after}]]
}
close $table
puts "[dict size $nominal] endpoints written to $::env(GUARD_TABLE)"
dict for {kind guard} [class_guards $::env(GUARD_TABLE) $guard_class_paths] {
  puts [format "%-12s largest loss over its %d worst endpoints %7.1f ps" $kind $guard_class_paths $guard]
}

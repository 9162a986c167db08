# ENDPOINT CLASSES
# Endpoints that a macro output reaches are macro reads, macro input pins are macro writes, and
# the rest are registers and ports.
proc endpoint_classes {} {
  set macros [get_cells -filter "ref_name =~ fakeram*" *]
  set classes {}
  foreach end [find_timing_paths -path_delay max -from $macros -group_path_count 1000000 -endpoint_path_count 1 -scenes ss] {
    dict set classes [get_full_name [get_property $end endpoint]] macro_read
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    dict set classes [get_full_name $pin] macro_write
  }
  return $classes
}

proc endpoint_class {classes name} {
  if {[dict exists $classes $name]} {
    return [dict get $classes $name]
  }
  return register
}

# Worst setup slack of each endpoint at SS in the functional mode, in ps, on the flow's extraction
# (scene ss) or on sign-off's (ss_signoff).
proc endpoint_slacks {{scene ss}} {
  set slacks {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc read_endpoint_table {path} {
  set table [open $path]
  gets $table
  set slacks {}
  while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name slack
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  close $table
  if {[dict size $slacks] == 0} {
    error "$path has no endpoints"
  }
  return $slacks
}

# The largest loss on slow wires among the worst endpoints of each class, from the guard table.
proc class_guards {path count} {
  set table [open $path]
  gets $table
  set rows {}
  while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name kind nominal slow loss
    dict lappend rows $kind [list $nominal $loss]
  }
  close $table
  set guards {}
  foreach kind {register macro_read macro_write} {
    if {![dict exists $rows $kind]} {
      error "$path has no $kind endpoints"
    }
    set worst [lrange [lsort -real -index 0 [dict get $rows $kind]] 0 [expr {$count - 1}]]
    set guard 0.0
    foreach row $worst {
      set guard [expr {max($guard, [lindex $row 1])}]
    }
    dict set guards $kind $guard
  }
  return $guards
}

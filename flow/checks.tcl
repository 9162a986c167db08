# CONSTRAINTS
# While the SDC is read, every object query must find something for each of its patterns.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [::sta::unchecked_$command {*}$args]
  if {"-quiet" in $options || "-of_objects" in $options} {
    return $result
  }
  foreach pattern $patterns {
    if {[::sta::unchecked_$command -quiet {*}$options $pattern] eq ""} {
      error "constraint matches nothing: [concat $command $options [list $pattern]]"
    }
  }
  return $result
}

proc read_constraints {sdc} {
  foreach command $::strict_queries {
    rename ::sta::$command ::sta::unchecked_$command
    proc ::sta::$command {args} "strict_query $command {*}\$args"
    interp alias {} ::$command {} ::sta::$command
  }
  set status [catch {read_sdc $sdc} message]
  foreach command $::strict_queries {
    interp alias {} ::$command {}
    rename ::sta::$command {}
    rename ::sta::unchecked_$command ::sta::$command
    namespace eval :: [list namespace import -force ::sta::$command]
  }
  if {$status} {
    error $message
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $::allowed_orientations} {
      error "macro $name stands in [$inst getOrient], not in $::allowed_orientations"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != $::macro_count} {
    error "found [llength $macros] macros, not $::macro_count"
  }
}

# SUPPLIES
proc check_supplies {{stage placed}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net $::supply_nets {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

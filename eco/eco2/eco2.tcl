source [file join [pwd] flow/load.tcl]
source $flow_dir/backend.tcl
source [file join [pwd] eco/eco2/settings.tcl]
source [file join [pwd] eco/eco2/endpoints.tcl]
source [file join [pwd] scripts/cell_classes.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $build/reports

# FUNCTIONAL MODE
# The flow's extraction times the stage floors, since the stage margin check reads it. OpenRCX's,
# which sign-off times, has a scene of its own for the guard.
set_mode func
source $::env(ECO_TIMER_SETTINGS)
read_timing
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
read_spef -name signoff $::env(ECO_SIGNOFF_SPEF)
define_scene ss_signoff -mode func -liberty [concat $::TECH_LIBS_SS $::TECH_MACRO_LIBS] -spef signoff

# A file read without a scene replaces the parasitics of every scene, sign-off's too, so the flow's
# extraction is read again scene by scene.
proc read_flow_parasitics {spef} {
  foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $spef
  }
}

# START
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# LIBRARY FIGURES
# State-averaged leakage and mean table delay of every cell at SS.
set leakage {}
set mean_delay {}
set table [open $::env(ECO_FLAVOURS)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] master nanowatts picoseconds
  dict set leakage $master $nanowatts
  dict set mean_delay $master $picoseconds
}
close $table

# ENDPOINT FLOORS
# Each endpoint keeps its guard on sign-off's extraction and, on the flow's, at every earlier stage of
# the run that made the base layout, the slack of that stage less the stage's margin. Endpoints that
# the base already has under a floor may lose no more than the tolerance there, which swaps far from
# their paths take through edge rates and clock leaves.
set endpoint_kinds [endpoint_classes]
set base_setup [endpoint_slacks]
set base_signoff [endpoint_slacks ss_signoff]
set losses {}
set table [open $::env(ECO_GUARD)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name kind nominal slow loss
  dict set losses $name $loss
}
close $table
set class_guard [class_guards $::env(ECO_GUARD) $guard_class_paths]
dict set class_guard macro_read [expr {[dict get $class_guard macro_read] + $guard_macro_read}]
dict set class_guard macro_write [expr {[dict get $class_guard macro_write] + $guard_macro_write}]

set stage_margins [list 10_detail_place $setup_margin 11_cts $cts_setup_margin 12_global_route $route_setup_margin]
set stage_slacks {}
foreach {stage margin} $stage_margins {
  dict set stage_slacks $stage [read_endpoint_table $::env(ECO_STAGES)/${stage}_endpoints.tsv]
}
set replaced {}
if {[info exists ::env(ECO_REPLACED)] && $::env(ECO_REPLACED) ne ""} {
  set replaced [read_endpoint_table $::env(ECO_REPLACED)]
}

set floors {}
set floor_rule {}
set guards {}
set signoff_floors {}
set below 0
dict for {name slack} $base_setup {
  set kind [endpoint_class $endpoint_kinds $name]
  set floor [dict get $class_guard $kind]
  if {[dict exists $losses $name]} {
    set own [dict get $losses $name]
    if {$kind eq "macro_read"} {
      set own [expr {$own + $guard_macro_read}]
    } elseif {$kind eq "macro_write"} {
      set own [expr {$own + $guard_macro_write}]
    }
    if {$own > $floor} {
      set floor $own
    }
  }
  dict set guards $name $floor
  set start [dict get $base_signoff $name]
  if {$floor > $start} {
    set floor [expr {$start - $recovery_floor_tolerance}]
    incr below
  }
  dict set signoff_floors $name $floor

  # No stage binds an endpoint that no stage table lists.
  set floor -1e30
  set rule none
  foreach {stage margin} $stage_margins {
    if {[dict exists $replaced $name]} {
      set earlier [dict get $replaced $name]
    } elseif {[dict exists $stage_slacks $stage $name]} {
      set earlier [dict get $stage_slacks $stage $name]
    } else {
      continue
    }
    if {$earlier - $margin + $recovery_floor_tolerance > $floor} {
      set floor [expr {$earlier - $margin + $recovery_floor_tolerance}]
      set rule $stage
    }
  }
  if {$floor > $slack} {
    set floor [expr {$slack - $recovery_floor_tolerance}]
    set rule "$rule, under it at the start"
    incr below
  }
  dict set floors $name $floor
  dict set floor_rule $name $rule
}
puts "[dict size $floors] setup floors on each extraction, $below already under theirs"

# CANDIDATES
# Data-path cells with a slower flavour of the same footprint. Clock-tree cells, clock gates, macros,
# taps, ties, fill and the flops of the synchronizers are left as they are.
proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    return $suffix
  }
  return {}
}

proc slower_masters {master} {
  set base [regsub {_(SL|L|R)$} $master {}]
  switch [flavour $master] {
    SL {set suffixes {R L}}
    L {set suffixes {R}}
    default {set suffixes {}}
  }
  set found {}
  foreach suffix $suffixes {
    set name ${base}_$suffix
    if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $::TECH_DONT_USE && [dict exists $::leakage $name]} {
      lappend found $name
    }
  }
  return $found
}

set sync_patterns [sync_patterns $flow_dir $::env(FLOW_RTL) $design $sync_modules]
set cell_kinds [cell_classes $sync_patterns]

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e29} {
    return $value
  }
  return {}
}

# Pins are looked up again each time, because a swapped cell's old pin objects go stale.
proc cell_pins {name direction} {
  return [get_pins -quiet -of_objects [sta::find_instance $name] -filter "direction == $direction"]
}

proc worst_arrival {pins} {
  set worst {}
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [number [get_property $pin $property]]
      if {$value ne {} && ($worst eq {} || $value > $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

# A swap costs about the cell's own delay times the ratio of the flavours' mean table delays.
proc swap_cost {name master target} {
  set ratio [expr {[dict get $::mean_delay $target] / [dict get $::mean_delay $master] - 1.0}]
  set out [worst_arrival [cell_pins $name output]]
  set in [worst_arrival [cell_pins $name input]]
  if {$out ne {} && $in ne {} && $out > $in} {
    return [expr {($out - $in) * $ratio}]
  }
  return [expr {[dict get $::mean_delay $master] * $ratio}]
}

proc output_slack {name} {
  set worst {}
  foreach pin [cell_pins $name output] {
    set value [number [get_property $pin slack_max]]
    if {$value ne {} && ($worst eq {} || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# The timer's names carry no escapes, so cells are kept by those and written with the database's.
set class_counts {}
set candidates {}
set db_names {}
foreach inst [$block getInsts] {
  set kind [dict get $cell_kinds [$inst getName]]
  dict incr class_counts $kind
  if {$kind ni {logic flop hold port}} {
    continue
  }
  if {[llength [slower_masters [[$inst getMaster] getName]]] == 0} {
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  set name [get_full_name $cell]
  dict set db_names $name [$inst getName]
  lappend candidates [list $name $kind [[$inst getMaster] getName]]
}
set candidates [lsort -index 0 $candidates]
puts "classes: $class_counts"
puts "[llength $candidates] candidates"
if {![dict exists $class_counts sync]} {
  error "no synchronizer flops found"
}

# Costs and slacks are read before the shift mode is added, so that they are those of the functional
# mode at SS.
proc moves_for {candidates choice} {
  set moves {}
  foreach candidate $candidates {
    lassign $candidate name kind master
    set targets [slower_masters $master]
    if {[llength $targets] == 0} {
      continue
    }
    set target [expr {$choice eq "slowest" ? [lindex $targets 0] : [lindex $targets end]}]
    set saving [expr {[dict get $::leakage $master] - [dict get $::leakage $target]}]
    if {$saving <= 0} {
      continue
    }
    set cost [swap_cost $name $master $target]
    set slack [output_slack $name]
    lappend moves [list $name $kind $master $target $saving $cost $slack [expr {$saving / max($cost, 0.1)}]]
  }
  return [lsort -real -decreasing -index 7 $moves]
}
set first_moves [moves_for $candidates slowest]

# SHIFT MODE
read_sdc -mode shift [file join [file dirname $::env(FLOW_SDC)] zrop_shift.sdc]
define_scene shift_ss -mode shift -liberty [concat $::TECH_LIBS_SS $::TECH_MACRO_LIBS]
define_scene shift_ff -mode shift -liberty [concat $::TECH_LIBS_FF $::TECH_MACRO_LIBS]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
read_flow_parasitics $::env(ECO_SPEF)

# HOLD AND SHIFT FLOORS
proc scene_slacks {scene delay} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

set scene_floors {}
foreach {scene delay bar} [list ff min 0.0 shift_ff min 0.0 shift_ss max [dict get $class_guard register]] {
  set floors_here {}
  dict for {name slack} [scene_slacks $scene $delay] {
    dict set floors_here $name [expr {min($bar, $slack)}]
  }
  dict set scene_floors $scene [list $delay $floors_here]
}
dict set scene_floors ss [list max $floors]
dict set scene_floors ss_signoff [list max $signoff_floors]

proc electrical_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set base_electrical [electrical_counts]
puts "slew, capacitance and fanout violations at the start: $base_electrical"

# CHECK
# Every endpoint of both modes is timed again after each batch. The result lists the path ends that
# break their floor.
proc violations {} {
  set found {}
  dict for {scene entry} $::scene_floors {
    lassign $entry delay floors_here
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {[dict exists $floors_here $name]} {
        set floor [dict get $floors_here $name]
      } else {
        set floor [expr {$delay eq "min" ? 0.0 : [dict get $::class_guard register]}]
      }
      if {$slack < $floor} {
        lappend found [list $end $delay $scene]
      }
    }
  }
  return $found
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return {}
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc path_instances {end} {
  set found {}
  foreach point [get_property $end points] {
    set inst [instance_of [get_property $point pin]]
    if {$inst ne {}} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

# The timer carries the worst edge over every input of a cell, so a slower driver of a side input
# lengthens the edges along a path too. Neighbours are the cells on every net of the path's cells.
proc path_neighbours {end} {
  set found {}
  foreach inst [path_instances $end] {
    foreach pin [get_pins -quiet -of_objects [sta::find_instance $inst]] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          set neighbour [instance_of $other]
          if {$neighbour ne {}} {
            lappend found $neighbour
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc cone_instances {end delay scene} {
  set found {}
  foreach other [find_timing_paths -path_delay $delay -to [get_property $end endpoint] -group_path_count 200 \
      -endpoint_path_count 200 -scenes $scene] {
    lappend found {*}[path_neighbours $other]
  }
  return [lsort -unique $found]
}

# BATCHES
set applied {}
set refused {}
set refusal {}

proc apply_move {move} {
  lassign $move name kind master target
  replace_cell [sta::find_instance $name] $target
  dict set ::applied $name $move
}

proc undo_move {name {reason batch}} {
  set move [dict get $::applied $name]
  replace_cell [sta::find_instance $name] [lindex $move 2]
  dict unset ::applied $name
  dict set ::refused $name $move
  dict set ::refusal $name $reason
}

# The rule that an endpoint under its floor breaks.
proc broken_rule {entry} {
  lassign $entry end delay scene
  if {$delay eq "min"} {
    return "hold at FF ($scene)"
  }
  if {$scene eq "ss_signoff"} {
    return "setup floor: guard"
  }
  if {$scene ne "ss"} {
    return "setup ($scene)"
  }
  set name [get_full_name [get_property $end endpoint]]
  if {[dict exists $::floor_rule $name]} {
    return "setup floor: [dict get $::floor_rule $name]"
  }
  return "setup floor: none"
}

proc run_batch {moves} {
  set batch {}
  foreach move $moves {
    lassign $move name kind master target saving cost slack
    if {$slack ne {} && $slack - $cost < [dict get $::class_guard register]} {
      dict set ::refused $name $move
      dict set ::refusal $name "own slack under the guard"
      continue
    }
    apply_move $move
    lappend batch $name
  }
  set round 0
  while {1} {
    set bad [violations]
    set electrical [electrical_counts]
    set over_limit 0
    foreach count $electrical base $::base_electrical {
      if {$count > $base} {
        set over_limit 1
      }
    }
    if {[llength $bad] == 0 && !$over_limit} {
      break
    }
    incr round
    set undone 0

    # Path objects go stale once a cell is swapped back, so what each step needs is read first.
    set failing {}
    foreach entry $bad {
      set end [lindex $entry 0]
      set name [get_full_name [get_property $end endpoint]]
      lappend failing [list $name [get_property $end slack] [broken_rule $entry] [path_instances $end]]
    }

    if {$round > $::recovery_rounds} {
      foreach name $batch {
        if {[dict exists $::applied $name]} {
          undo_move $name
          incr undone
        }
      }
      puts "  round $round: whole batch undone ($undone cells)"
      foreach item [lrange $failing 0 4] {
        lassign $item name slack
        puts "    $slack $name [expr {[dict exists $::floors $name] ? [dict get $::floors $name] : {none}}] base [expr {[dict exists $::base_setup $name] ? [dict get $::base_setup $name] : {none}}]"
      }
      if {[llength [violations]] > 0} {
        error "violations remain with the batch undone"
      }
      break
    }
    foreach item $failing {
      lassign $item name slack rule instances
      foreach inst $instances {
        if {[dict exists $::applied $inst] && $inst in $batch} {
          undo_move $inst $rule
          incr undone
        }
      }
    }
    # A swapped cell changes the load on the nets it reads, the clock leaves of flops included, so
    # where no swapped cell lies on a failing path its neighbours on the path's nets go next.
    if {$undone == 0} {
      set found {}
      foreach entry $bad item $failing {
        lappend found [list [lindex $item 2] [path_neighbours [lindex $entry 0]]]
      }
      foreach pair $found {
        lassign $pair rule instances
        foreach inst $instances {
          if {[dict exists $::applied $inst] && $inst in $batch} {
            undo_move $inst $rule
            incr undone
          }
        }
      }
    }
    # Then the cells of the endpoint's other paths and their neighbours.
    if {$undone == 0} {
      set found {}
      foreach entry $bad item $failing {
        lappend found [list [lindex $item 2] [cone_instances {*}$entry]]
      }
      foreach pair $found {
        lassign $pair rule instances
        foreach inst $instances {
          if {[dict exists $::applied $inst] && $inst in $batch} {
            undo_move $inst $rule
            incr undone
          }
        }
      }
    }
    # A slower driver lengthens edges: the batch's strongest remaining drivers of slow edges go first.
    if {$over_limit} {
      set slews {}
      foreach name $batch {
        if {[dict exists $::applied $name]} {
          set slew 0.0
          foreach pin [cell_pins $name output] {
            set value [number [get_property $pin slew_max]]
            if {$value ne {}} {
              set slew [expr {max($slew, $value)}]
            }
          }
          lappend slews [list $name $slew]
        }
      }
      set slews [lsort -real -decreasing -index 1 $slews]
      foreach entry [lrange $slews 0 [expr {max(1, [llength $slews] / 10) - 1}]] {
        undo_move [lindex $entry 0] "slew, capacitance or fanout"
        incr undone
      }
    }
    puts "  round $round: [llength $bad] endpoints under their floor, electrical $electrical, $undone cells undone"
    if {$undone == 0} {
      set round $::recovery_rounds
    }
  }
}

proc run_pass {label moves} {
  set count [llength $moves]
  for {set start 0} {$start < $count} {incr start $::recovery_batch} {
    set batch [lrange $moves $start [expr {$start + $::recovery_batch - 1}]]
    run_batch $batch
    puts "$label: moves [expr {min($start + $::recovery_batch, $count)}] of $count, [dict size $::applied] swapped, [dict size $::refused] refused"
  }
}

run_pass "first pass" $first_moves

# Moves undone with a whole batch are tried again in smaller batches.
set retry {}
foreach name [lsort [dict keys $refusal]] {
  if {[dict get $refusal $name] eq "batch"} {
    lappend retry [dict get $refused $name]
    dict unset refused $name
    dict unset refusal $name
  }
}
set batch_size $recovery_batch
set recovery_batch [expr {$batch_size / 10}]
run_pass "retry" [lsort -real -decreasing -index 7 $retry]
set recovery_batch $batch_size

# Cells that could not take the slowest flavour try the one between.
set second {}
foreach name [lsort [dict keys $refused]] {
  lassign [dict get $refused $name] name kind master
  if {[flavour $master] eq "SL"} {
    lappend second [list $name $kind $master]
  }
}
set second_moves {}
foreach move [moves_for $second middle] {
  if {[lindex $move 3] ne [lindex [slower_masters [lindex $move 2]] 0]} {
    lappend second_moves $move
  }
}
run_pass "second pass" $second_moves

# REFUSALS
# What each refused move broke, with the leakage that it would have saved.
set refused_by_rule {}
set refused_count {}
dict for {name reason} $refusal {
  if {[dict exists $applied $name]} {
    continue
  }
  dict incr refused_count $reason
  set saving [lindex [dict get $refused $name] 4]
  dict set refused_by_rule $reason [expr {([dict exists $refused_by_rule $reason] ? [dict get $refused_by_rule $reason] : 0.0) + $saving}]
}

# SWAP LIST
set swaps [open $build/reports/swaps.tsv w]
puts $swaps "instance\tclass\tfrom\tto\tsaving_nw\tcost_ps"
set swapped_by_class {}
set saved 0.0
foreach name [lsort [dict keys $applied]] {
  lassign [dict get $applied $name] name kind master target saving cost
  puts $swaps [format "%s\t%s\t%s\t%s\t%.4f\t%.2f" [dict get $db_names $name] $kind $master $target $saving $cost]
  dict incr swapped_by_class $kind
  set saved [expr {$saved + $saving}]
}
close $swaps

# FILL
# Fill takes the flavour of the cell to its left, so it is placed again around the new flavours.
remove_fillers
filler_placement $TECH_FILL_CELLS
global_connect
check_placement -verbose
check_supplies

# FINAL DATABASE
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master in $TECH_FILL_CELLS} {
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr changed
  }
}
write_db $build/$design.odb
write_def $build/$design.def
write_verilog -remove_cells [concat $TECH_FILL_CELLS $TECH_TAP_CELL] $build/$design.v

# TIMING ON EXTRACTED WIRES
set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$design.spef
read_flow_parasitics $build/$design.spef
report_stage_paths eco2
report_stage_summary eco2
set remaining [llength [violations]]

# Endpoints within 20 ps of their guard, before and after.
proc near_guard {slacks} {
  set count 0
  dict for {name slack} $slacks {
    if {[dict exists $::guards $name] && $slack < [dict get $::guards $name] + 20.0} {
      incr count
    }
  }
  return $count
}
set near_before [near_guard $base_signoff]
set near_after [near_guard [endpoint_slacks ss_signoff]]
set report [open $build/reports/eco2.txt a]
dict for {kind guard} $class_guard {
  puts $report [format "%-16s %8.1f ps" guard_$kind $guard]
}
foreach kind {logic flop hold port} {
  puts $report [format "%-16s %8d" swapped_$kind [expr {[dict exists $swapped_by_class $kind] ? [dict get $swapped_by_class $kind] : 0}]]
}
puts $report [format "%-16s %8d" cells_swapped [dict size $applied]]
puts $report [format "%-16s %8d" masters_changed $changed]
puts $report [format "%-16s %8d" cells_moved $moved]
puts $report [format "%-16s %8.1f uW" library_saving [expr {$saved / 1000.0}]]
puts $report [format "%-16s %8d" under_floor $remaining]
puts $report [format "%-16s %8d %8d" near_guard $near_before $near_after]
dict for {reason saving} $refused_by_rule {
  puts $report [format "refused %6d %8.1f uW  %s" [dict get $refused_count $reason] [expr {$saving / 1000.0}] $reason]
}
close $report
puts [exec cat $build/reports/eco2.txt]
if {$moved > 0 || $changed != [dict size $applied] || $remaining > 0} {
  error "$moved cells moved, $changed masters changed for [dict size $applied] swaps, $remaining endpoints under their floor"
}

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $script_dir .. flow]
source $flow_dir/settings.tcl
source $flow_dir/overlay.tcl

# INPUTS
foreach name {FLOW_TECH FLOW_SDC MACRO_DB MACRO_SPEF MACRO_THRESHOLD MACRO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "macro_inputs: $name is not set (needs FLOW_TECH FLOW_SDC MACRO_DB MACRO_SPEF MACRO_THRESHOLD MACRO_OUT)"
    exit 1
  }
}
foreach name {FLOW_TECH FLOW_SDC MACRO_DB MACRO_SPEF} {
  if {![file readable $::env($name)]} {
    puts "macro_inputs: $name names $::env($name), which cannot be read"
    exit 1
  }
}
if {![string is double -strict $::env(MACRO_THRESHOLD)]} {
  puts "macro_inputs: MACRO_THRESHOLD must be a slack in ps, not $::env(MACRO_THRESHOLD)"
  exit 1
}
set threshold $::env(MACRO_THRESHOLD)
set out_dir $::env(MACRO_OUT)
file mkdir $out_dir
source $::env(FLOW_TECH)

# DESIGN AT SS AND FF
# Setup is read at SS and hold at FF, both on the layout's own extraction.
foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
  read_lef $lef
}
define_corners ss ff
foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
  read_liberty -corner ss $lib
}
foreach lib [concat $TECH_LIBS_FF $TECH_MACRO_LIBS] {
  read_liberty -corner ff $lib
}
read_db $::env(MACRO_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)

# PARASITICS CHECK
# A SPEF of another layout leaves most drivers bare. Only drivers of nets without loads, such as
# the unused carry outputs of adders, may stay unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> found partly]} {
    dict set counts [expr {$partly eq "" ? "unannotated" : "partial"}] $found
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend bare $name
  } elseif {[string trim $line] ne ""} {
    puts "macro_inputs: unparsed line of the annotation report: $line"
    exit 1
  }
}
if {[dict size $counts] != 2} {
  puts "macro_inputs: the annotation report gave no counts"
  exit 1
}
if {[llength $bare] != [tcl::mathop::+ {*}[dict values $counts]]} {
  puts "macro_inputs: the annotation report names [llength $bare] drivers for its counts $counts"
  exit 1
}
foreach name $bare {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "macro_inputs: $name drives loads but has no parasitics in $::env(MACRO_SPEF)"
    exit 1
  }
}

# MACRO INPUTS
set macros {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macros $cell
  }
}
if {[llength $macros] != $macro_count} {
  puts "macro_inputs: found [llength $macros] macros of $macro_masters, the floorplan has $macro_count"
  exit 1
}
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    lappend inputs $pin
  }
}
set untimed 0
foreach pin $inputs {
  if {![string is double -strict [get_property $pin slack_max]] || [get_property $pin slack_max] > 1e6} {
    puts "macro_inputs: [get_full_name $pin] has no setup check"
    incr untimed
  }
}
if {$untimed > 0} {
  exit 1
}

set ends [find_timing_paths -path_delay max -to $inputs -scenes ss -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
set period [get_property [get_clocks clk] period]
puts [format "%d of %d macro inputs under %.1f ps of setup slack at SS, clk period %.1f ps" \
  [llength $ends] [llength $inputs] $threshold $period]

# RECORDS
set records [open $out_dir/records.tsv w]
puts $records [join [list run $::env(MACRO_DB) $::env(MACRO_SPEF) $::env(FLOW_SDC) $period $threshold \
  [llength $inputs] [llength $ends]] \t]

proc ps {value} {
  format %.2f $value
}

proc is_hold_cell {cell} {
  expr {[get_property $cell ref_name] in $::TECH_HOLD_BUFFERS}
}

proc data_inputs {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

# Cell delay of one path point, from the arrival at the cell's input before it.
proc stage_delays {points} {
  set stages {}
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [get_property $previous direction] eq "input"
        && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]]} {
      lappend stages [list [get_cells -of_objects $pin] $previous $pin [expr {$arrival - $previous_arrival}] $arrival]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return $stages
}

proc worst_path {delay scene args} {
  lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args] 0
}

proc path_slack {path} {
  if {$path eq ""} {
    return inf
  }
  ps [get_property $path slack]
}

proc start_name {path} {
  if {$path eq ""} {
    return -
  }
  get_full_name [get_property $path startpoint]
}

set paths_report $out_dir/paths.rpt
file delete $paths_report

# A hold cell on the trunk from the last gate that joins several inputs to the pin delays every path
# into the pin. Gates before that trunk are searched this many joins back for the branches that join.
set join_depth 3

foreach end $ends {
  set pin [get_property $end endpoint]
  set pin_name [get_full_name $pin]
  set slack [get_property $end slack]
  set stages [stage_delays [get_property $end points]]
  set hold [worst_path min ff -to $pin]
  set starts [get_fanin -to $pin -startpoints_only]
  puts $records [join [list pin $pin_name [ps $slack] [start_name $end] [path_slack $hold] [start_name $hold] \
    [llength $starts]] \t]

  set report_file [open $paths_report a]
  puts $report_file "MACRO INPUT $pin_name"
  close $report_file
  report_checks -path_delay max -to $pin -scenes ss -fields {fanout cap slew} -digits 2 >> $paths_report
  report_checks -path_delay min -to $pin -scenes ff -fields {fanout cap slew} -digits 2 >> $paths_report

  # Stages of the worst setup path, from the pin back to the start
  set trunk 1
  set joins 0
  set index [llength $stages]
  foreach stage [lreverse $stages] {
    lassign $stage cell input output delay arrival
    incr index -1
    set inputs_of_cell [data_inputs $cell]
    if {[llength $inputs_of_cell] > 1} {
      set trunk 0
      incr joins
    }
    set kind [expr {$trunk ? "shared" : ([llength $inputs_of_cell] > 1 ? "gate" : "buffer")}]
    puts $records [join [list stage $pin_name $index [get_full_name $cell] [get_property $cell ref_name] \
      [ps $delay] [ps $arrival] $kind $joins] \t]

    # Hold cells on the path, with their delay at FF on the earliest path through them
    if {[is_hold_cell $cell] && $joins < $join_depth} {
      set early [worst_path min ff -through $output -to $pin]
      set early_delay nan
      if {$early ne ""} {
        set early_stages [stage_delays [get_property $early points]]
        foreach early_stage $early_stages {
          if {[get_full_name [lindex $early_stage 0]] eq [get_full_name $cell]} {
            set early_delay [ps [lindex $early_stage 3]]
          }
        }
      }
      puts $records [join [list hold_cell $pin_name [get_full_name $cell] [get_property $cell ref_name] [ps $delay] \
        $early_delay [expr {$trunk ? "shared" : "branch"}] [llength [get_fanin -to $output -startpoints_only]]] \t]
    }

    # Inputs that join the path here, each with its own cone
    if {[llength $inputs_of_cell] > 1 && $joins <= $join_depth} {
      foreach side $inputs_of_cell {
        if {[get_full_name $side] eq [get_full_name $input]} {
          continue
        }
        set side_starts [get_fanin -to $side -startpoints_only]
        if {[llength $side_starts] == 0} {
          puts $records [join [list join $pin_name [get_full_name $side] 0 inf inf - - 0] \t]
          continue
        }
        set late [worst_path max ss -through $side -to $pin]
        set early [worst_path min ff -through $side -to $pin]

        # Hold cells already on the branch, back to the next gate or register
        set branch_cells {}
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $side] -filter "direction == output"] 0]
        while {$driver ne ""} {
          set driver_cell [get_cells -of_objects $driver]
          set driver_inputs [data_inputs $driver_cell]
          if {[llength $driver_inputs] != 1} {
            break
          }
          if {[is_hold_cell $driver_cell]} {
            lappend branch_cells [get_full_name $driver_cell]
          }
          set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $driver_inputs] -filter "direction == output"] 0]
        }
        puts $records [join [list join $pin_name [get_full_name $side] [llength $side_starts] [path_slack $late] \
          [path_slack $early] [start_name $late] [start_name $early] [llength $branch_cells] {*}$branch_cells] \t]
      }
    }
  }

  # Every startpoint of the pin, with its own worst setup and hold slack into it
  foreach start $starts {
    set late [worst_path max ss -from $start -to $pin]
    set early [worst_path min ff -from $start -to $pin]
    puts $records [join [list start $pin_name [get_full_name $start] [path_slack $late] [path_slack $early]] \t]
  }
}
puts $records end
close $records
puts "records in $out_dir/records.tsv, paths in $paths_report"

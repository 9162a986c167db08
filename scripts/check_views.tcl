source $::env(FLOW_TECH)
set load $::env(VIEW_LOAD)
set design $::env(VIEW_DESIGN)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)

proc write_names {file names} {
  set out [open $file w]
  puts $out [join [lsort $names] \n]
  close $out
}

proc read_cell_libraries {corner} {
  foreach lib [concat [set ::TECH_LIBS_[string toupper $corner]] $::TECH_MACRO_LIBS] {
    read_liberty $lib
  }
}

proc link_netlist {corner} {
  read_cell_libraries $corner
  read_verilog $::views/$::design.v
  link_design $::design
  puts "netlist $::design.v: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
  write_names $::work/netlist.ports [lmap port [get_ports *] { get_full_name $port }]
}

# ABSTRACT, WITH THE KIT'S TECHNOLOGY AND CELLS
if {$load eq "lef"} {
  foreach lef [concat $TECH_LEF $TECH_CELL_LEFS $TECH_MACRO_LEFS] {
    read_lef $lef
  }
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "Error: $design.lef has no macro $design"
    exit 1
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [lmap term [$master getMTerms] { $term getName }]
  set signals {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend signals [$term getName]
    }
  }
  puts [format "lef %s: class %s, %.3f x %.3f um, %d pins (%d signal)" $design [$master getType] \
    [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [llength $pins] [llength $signals]]
  write_names $work/lef.ports $signals
  set size [open $work/lef.size w]
  puts $size [format "%.3f %.3f" [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
  close $size
  exit
}

# TIMING MODEL OF ONE CORNER, WITH THE KIT'S LIBRARIES
if {$load eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  read_cell_libraries $corner
  read_liberty $views/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    puts "Error: ${design}_$corner.lib has no cell $design"
    exit 1
  }
  set pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]
  puts "liberty ${design}_$corner.lib: cell $design, [llength $pins] pins"
  write_names $work/liberty_$corner.ports $pins
  exit
}

# PARASITICS OF ONE CORNER ON THE NETLIST
if {$load eq "spef"} {
  set corner $::env(VIEW_CORNER)
  link_netlist $corner
  read_spef $views/${design}_$corner.spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts -nonewline $annotation
  set partial [string first "partially" $annotation]
  if {![regexp {Found 0 partially unannotated} $annotation]} {
    puts "Error: nets with part of their wiring unannotated"
  }

  # A driver whose net reaches no pin has no wire to extract.
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} [string range $annotation 0 $partial]] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
      puts "unannotated driver $name has no load and no wire"
    } else {
      puts "Error: unannotated driver $name has $loads loads"
    }
  }
  exit
}

# CONSTRAINTS OF ONE MODE ON THE NETLIST, AT THE SLOW CORNER
if {$load eq "sdc"} {
  set mode $::env(VIEW_MODE)
  link_netlist ss
  read_spef $views/${design}_ss.spef
  read_sdc $views/${design}_$mode.sdc
  puts "sdc ${design}_$mode.sdc: [llength [all_clocks]] clocks ([lmap clock [all_clocks] { get_name $clock }])"

  # The open timer passes no clock edge through a gate whose enable or test enable is held at 1.
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set held 0
  foreach gate $gates {
    foreach enable {ENA SE} {
      if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == $enable"]] eq "1"} {
        incr held
        break
      }
    }
  }
  puts "clock gates held open by case analysis: $held of [llength $gates]"
  check_setup -verbose
  exit
}

puts "Error: unknown load $load"
exit 1

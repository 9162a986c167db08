# HOLD REPAIR BESIDE THE MACROS
# Hold repair pads a short path into a macro input with delay cells on the pin's own net, and then
# every path into the pin pays for them, about 80 ps at SS for one HB1xp67. At the shorter period
# that sent the HiZ enables of ECO 1 under the clock. Macro inputs within the stage's setup margin
# plus macro_hold_room lose such cells, and their nets are held while hold repair runs, so that the
# delay goes onto the branches of the short paths (reset gate, address or data register), which
# have setup slack to spare. A pin that those branches can't mend is repaired again with its net free.
proc repair_hold {setup_margin estimate args} {
  set setup_limit [expr {$setup_margin + $::macro_hold_room}]
  set pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $::macro_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock] && [get_property $pin slack_max] < $setup_limit} {
        lappend pins $pin
      }
    }
  }

  # Delay cells that drive the pin alone, back to the first other cell
  set chains {}
  foreach pin $pins {
    set load $pin
    while 1 {
      set net [get_nets -of_objects $load]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell ref_name] ni $::TECH_HOLD_BUFFERS} {
        break
      }
      lappend chains [get_full_name $cell]
      set load [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  if {[llength $chains] > 0} {
    remove_buffers [get_cells $chains]
    estimate_parasitics $estimate
  }
  puts [format "%d macro inputs under %.0f ps of setup slack, %d delay cells taken off their nets" \
    [llength $pins] $setup_limit [llength $chains]]

  if {[llength $pins] == 0} {
    repair_timing -hold {*}$args
    return
  }
  set nets [get_nets -of_objects $pins]
  set_dont_touch $nets
  repair_timing -hold {*}$args
  unset_dont_touch $nets
  repair_timing -hold -hold_missed_only {*}$args
}

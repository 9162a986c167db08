source [file dirname [info script]]/load.tcl

open_stage 8_scan_stitch timing
check_constraints

# PORT BUFFERS
# Every port gets a buffer at its pin, which later repairs keep.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -buffer_cell $port_buffer_cell
buffer_ports -outputs -buffer_cell $port_buffer_cell

# INPUT DELAY CELLS
# An input's minimum delay of 0 from the mean clock arrival leaves the registers behind it short of
# hold where the tree clocks them late. A delay cell on the port's own branch, beside its loads,
# gives that delay once, off the register paths that share the register's input, where hold repair
# would put it; the port buffer drives the wire to it.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $input_delay_cell]
set delays 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer_cell]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set net [[$buffer findITerm Y] getNet]
  set sinks [$net getITerms]
  set x 0
  set y 0
  set moved {}
  foreach iterm $sinks {
    if {[$iterm getInst] ne $buffer} {
      lappend moved $iterm
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
  }
  if {[llength $moved] == 0} {
    continue
  }
  set name "input_delay_[incr delays]"
  set delay [odb::dbInst_create $block $delay_master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $delay setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $delay setPlacementStatus PLACED
}
global_connect
puts "$delays input delay cells"

# Cells are legalized before timing repair, so that it sees the wires they will have.
estimate_parasitics -placement
repair_electrical
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin -placement -hold_margin $hold_margin -max_utilization $max_utilization

global_connect
save_stage 9_repair

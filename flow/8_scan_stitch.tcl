source [file dirname [info script]]/load.tcl

open_stage 7_global_place timing
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# SYNCHRONIZERS
# Their flops are found by the instances of the synchronizer modules in the RTL. The netlist may
# join the levels of a name with dots or slashes.
set sync_patterns {}
foreach path [exec python3 $flow_dir/rtl_instances.py --rtl $::env(FLOW_RTL) --top $design {*}$sync_modules] {
  lappend sync_patterns [string map {. {[./]}} $path]
}

proc is_sync {inst} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# CLOCK OF EACH SCAN FLOP
# Traced back from the clock pin through buffers, inverters and clock gates to a port.
set clock_ports {}
proc clock_port {net} {
  set name [$net getName]
  if {[dict exists $::clock_ports $name]} {
    return [dict get $::clock_ports $name]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net $name has no driver"
    }
    set gate [string match ICG* [[[$driver getInst] getMaster] getName]]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && (!$gate || [$mterm getName] eq "CLK")} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "clock net $name is driven by [[$driver getInst] getName], which is no buffer, inverter or clock gate"
    }
    set port [clock_port [[lindex $inputs 0] getNet]]
  }
  dict set ::clock_ports $name $port
  return $port
}

set flops {clk {} clk_ring {}}
set sync_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] is clocked from $port"
  }
  dict lappend flops $port [concat [centre $inst] $inst]
  incr sync_flops [is_sync $inst]
}
if {$sync_flops == 0} {
  error "no synchronizer flops found"
}
puts "synchronizer flops: $sync_flops"
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set ring_flops [dict get $flops clk_ring]
puts "scan flops: [llength $core_flops] on clk, [llength $ring_flops] on clk_ring"

# CHAIN ORDER
# A chain climbs the west half of its slice of the core and comes down the east half, so that both
# ends lie at the south edge under its scan pins. No chain ends on a synchronizer flop, and none on a
# flop that also drives a port.
proc good_end {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {![is_sync $inst] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}]
}

proc order_slice {slice} {
  set slice [lsort -integer -index 0 $slice]
  set half [expr {[llength $slice] / 2}]
  set up [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $slice $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 2]
  }
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {[good_end [lindex $order $i]]} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "no flop of the slice can end a chain"
}

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend chains [list $chain clk [order_slice [lrange $core_flops $first $last]]]
}
lappend chains [list $scan_ring_chain clk_ring [order_slice $ring_flops]]

# STITCHING
# SDFH drives only QN, so the shift data is inverted at every flop.
proc remove_dead {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } elseif {[driver_of $net] ne ""} {
      lappend sources [[driver_of $net] getInst]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach source $sources {
    remove_dead $source
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set gate_enables {}
foreach entry $chains {
  lassign $entry chain clock order
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
    }
    set previous [$qn getNet]
  }

  # A gate takes the place of the constant that the RTL ties to the port. It passes the last flop
  # while scan_en is high and drives 0 in functional operation, as the RTL does, because the last
  # flop has no reset and would leave the port unknown after one. A buffer of its own drives the
  # port, since the port buffering of the repair stage passes over an output that is constant in
  # functional operation.
  set out [port_net "scan_out\[$chain\]"]
  set old_drivers {}
  foreach iterm [$out getITerms] {
    lappend old_drivers [$iterm getInst]
    $iterm disconnect
  }
  set last [lindex $order end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gate_net_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $buffer setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  lappend gate_enables [concat [centre $last] [$gate findITerm B]]
  foreach inst $old_drivers {
    remove_dead $inst
  }
}

# SCAN ENABLE TREE
# Every SE pin, the clock gates' test enables and the scan output gates hang on a tree of buffers
# clustered by place.
proc cluster {items fanout} {
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set box [[ord::get_db_block] getCoreArea]
  set columns [expr {max(1, round(sqrt($groups * double([$box dx]) / [$box dy])))}]
  set items [lsort -integer -index 0 $items]
  set result {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $items] / $columns}]
    set last [expr {($column + 1) * [llength $items] / $columns - 1}]
    set strip [lsort -integer -index 1 [lrange $items $first $last]]
    for {set i 0} {$i < [llength $strip]} {incr i $fanout} {
      lappend result [lrange $strip $i [expr {$i + $fanout - 1}]]
    }
  }
  return $result
}

set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads [concat [centre [$iterm getInst]] $iterm]
  $iterm disconnect
}
foreach entry $chains {
  foreach inst [lindex $entry 2] {
    lappend loads [concat [centre $inst] [$inst findITerm SE]]
  }
}
lappend loads {*}$gate_enables

set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [lindex $scan_enable_cells [expr {min($level, 1)}]]]
  set inputs {}
  set index 0
  foreach group [cluster $loads $scan_enable_fanout] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 2] connect $net
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set loads $inputs
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $enable_net
}
global_connect

# CHAIN FILE
# For the scan shift simulation: each chain from scan_in to scan_out, flops in shift order, under
# their names in the netlist.
set file [open $build/scan_chains.json w]
puts $file "{\"inverting_flops\": true, \"chains\": \["
set separator ""
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain clock order
  set names {}
  foreach inst $order {
    lappend names "\"[string map {\\\[ \[ \\\] \] \" \\\"} [$inst getName]]\""
  }
  puts -nonewline $file "$separator  {\"index\": $chain, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": [llength $order],\n   \"flops\": \[[join $names {, }]\]}"
  set separator ",\n"
  puts "chain $chain on $clock: [llength $order] flops"
}
puts $file "\n\]}"
close $file

check_constraints
check_supplies floorplan

save_stage 8_scan_stitch
write_verilog $build/8_scan_stitch.v

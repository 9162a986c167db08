source [file dirname [info script]]/load.tcl

open_stage 5_pdn
set block [ord::get_db_block]

# SCAN TWINS
# DFFHQN and SDFH both store D and drive only QN, so D, CLK and QN move across unchanged and the
# function stays the same. SE and SI stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> base suffix] || ![dict exists $scan_twin_map $base]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twin_map $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "swapped $swapped flops for their scan twins"

# Full scan: no other storage cell may stay.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect
check_supplies floorplan

save_stage 6_scan_swap

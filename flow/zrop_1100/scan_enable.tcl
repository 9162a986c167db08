# SCAN ENABLE TREE
# The functional constraints hold scan_en and test_mode at 0, so repair sees their trees as constant
# nets without slew. On the record run of this level a BUFx2 of the scan enable tree drove eight
# loads at 0.42 ns at sign-off, over the 0.32 ns limit. Repair of slew and capacitance therefore runs
# once more with both ports free.
proc repair_electrical {} {
  repair_design
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design
  set_case_analysis 0 $ports
}

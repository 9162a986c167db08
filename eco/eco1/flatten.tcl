source [file join [pwd] flow/load.tcl]

# The synthesized netlist of the patched RTL, flattened with the names of the routed netlist
foreach lib [concat $TECH_LIBS_SS $TECH_MACRO_LIBS] {
  read_liberty $lib
}
read_physical
read_verilog $::env(ECO_NETLIST)
link_design $design
write_verilog $::env(ECO_FLAT)

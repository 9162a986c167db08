# FUNCTIONAL MODE AT 1.1 GHZ
set core_period 908
set ring_period 10000

# The neighbours' delays stay as at 1.0 GHz, so the budgets stay in picoseconds.
set rast_budget 400
set disp_budget 450
set axi_budget 550

# Scan enable and test mode are held low in functional operation. The layout flow may set
# scan_pins_free to 1 to leave them timed as plain inputs, so that shift paths get hold repair.
if {![info exists scan_pins_free] || !$scan_pins_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] .. zrop_shared.sdc]

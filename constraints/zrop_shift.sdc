# SCAN SHIFT MODE
set core_period 10000
set ring_period 10000

set rast_budget [expr {0.4 * $core_period}]
set disp_budget [expr {0.4 * $core_period}]
set axi_budget [expr {0.4 * $core_period}]

# Shift holds scan enable high, and test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] zrop_shared.sdc]

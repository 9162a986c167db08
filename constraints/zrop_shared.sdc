# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_ring}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays carry twice the usual derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival clk_ring]

# RASTERIZER
set_input_delay {*}$core_edge -max $rast_budget [get_ports -filter "direction == input" rast_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" rast_*]
set_output_delay {*}$core_edge -max $rast_budget [get_ports -filter "direction == output" rast_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" rast_*]

# SHADER DISPATCH
set_input_delay {*}$core_edge -max $disp_budget [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" disp_*]
set_output_delay {*}$core_edge -max $disp_budget [get_ports -filter "direction == output" disp_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" disp_*]

# AXI4 TO L2
set_input_delay {*}$core_edge -max $axi_budget [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_edge -max $axi_budget [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" axi_*]

# REGISTER RING
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# TEST
# Chains 0 to 14 shift on clk and chain 15 on clk_ring.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget $core_chain_in
set_input_delay {*}$core_edge -min 0 $core_chain_in
set_output_delay {*}$core_edge -max $scan_budget $core_chain_out
set_output_delay {*}$core_edge -min 0 $core_chain_out

set_input_delay {*}$ring_edge -max $ring_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Scan enable and test mode reach registers and clock gates of both clocks.
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_edge -max $ring_budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports {scan_en test_mode}]

# RESETS
# Both resets are asserted asynchronously and enter each clock domain through a reset synchronizer.
# Each carries the budget of a port of its own clock, so that the first flops of its synchronizers
# are timed.
set reset_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0 [get_ports rst_ring_n]

# Each reset is bounded by its budget and one core period, which also covers its way into the
# synchronizers of the other clock.
set_max_delay -ignore_clock_latency [expr {$reset_budget + $core_period}] -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$ring_budget + $core_period}] -from [get_ports rst_ring_n]
# Hold has no meaning against an asynchronous edge; the bounds above stay.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# CROSSINGS
# The ring FIFO's Gray pointers and words, the status request and acknowledge, and nothing else,
# cross between the two clocks. Each path must arrive within one core period, which keeps the
# bits of a pointer within one cycle of each other at the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks clk_ring]
# The clocks are asynchronous, so hold between them has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# ALL STAGES
set design zrop
set threads 8
set supply_nets {VDD VSS}

# FLOORPLAN
set utilization 0.52
set utilization_tolerance 0.01  ;# the check's allowance once the outline is frozen
set aspect_ratio 1.6
set core_margin 2.16            ;# die edge to core, eight rows
set row_pair 0.54               ;# core height is a whole number of rail pairs
set site asap7sc7p5t
set site_width 0.054

# Frozen at RTL freeze: 9,870.4 um2 of cells on the scan-ready netlist and 14,348.0 um2 of macros over
# 52% give 46,574 um2, and 1.6:1 rounded to whole sites and rail pairs gives this core.
set core_size {272.916 170.640}

# MACROS
set macro_masters {fakeram_256x128 fakeram7_64x256}
set macro_count 10
set macro_halo 2.0              ;# no rows this close to a macro
set port_strip 16.0              ;# AXI port registers, between the north edge and the staging pair
set pair_channel 20.0           ;# between the pin edges of a mirrored pair
set pair_gap 1.0                ;# between the backs of neighbouring pairs, inside both halos
set west_strip 17.0             ;# input stage, west of hiz0
set east_strip 17.0             ;# dispatch queue, east of bank3
set min_row_width 14.0          ;# narrower rows get no taps and are cut away
set allowed_orientations {R0 MY MX R180}

# Hold delay cells go next to the macro input pins, about five for each, in a strip along each pin
# edge that global placement leaves empty.
set hold_cells_per_pin 5
set hold_cell_area 0.073        ;# HB2xp67, mean of the delay cells
set hold_strip_width 3.0
set hold_strip_fill 0.8         ;# share of the strip that the delay cells may take

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set corner_pin_offset 1.0       ;# clk and rst_n from the southwest corner
set axi_pin_flank 30.0          ;# AXI pins reach this far beyond the staging pair on each side

# ROUTING LAYERS
# The technology set-up's layers file sets them; signals stay at or below this layer.
set top_signal_layer M7

# WIRE ESTIMATES
# Per-layer R and C taken from extraction of this block's routed layout, in the flow folder.
set layer_rc_file layer_rc.tcl
set m8_m9_resistance {M8 8.4e-3 M9 8.9e-3}   ;# ohm per square, from the extraction rules

# TAPS
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.5}
set m7_strap {width 0.544 spacing 0.48 pitch 10.0 offset 2.5}
set m8_strap {width 1.6 spacing 1.6 pitch 10.0 offset 2.5}
set m9_strap {width 1.6 spacing 1.6 pitch 10.0 offset 2.5}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set macro_grid_halo 1.0         ;# inside the row halo, so the rails next to a macro keep their vias
set macro_power {fakeram_256x128 0.008 fakeram7_64x256 0.006}   ;# W, for the drop estimate

# SCAN
set scan_chains 15              ;# on clk; one more on clk_ring
set scan_ring_chain 15
set scan_twin_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_modules {zrop_sync zrop_reset_sync}
set scan_enable_fanout 24
set scan_enable_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}   ;# leaves, then upper levels
set scan_out_gate_cell AND2x2_ASAP7_75t_L   ;# scan_out driven low while scan_en is low

# PORT REGISTERS AND EDGE UNITS
# Registers next to a port, and the units that the floorplan puts at an edge, are held in regions
# along that edge: a strip of this depth, filled to at most this share by its group.
set edge_region_depth 12.0
set edge_region_fill 0.5
set south_units {zrop_ring zrop_regs zrop_reset_sync}
set east_units {zrop_dispatch}

# GLOBAL PLACEMENT
set place_density 0.62

# The tree clocks the clock gates this much ahead of the registers, from the gate's own delay and
# the branch behind it (mean over the gates of the clock tree stage's report). Until the tree is
# built their clock pins are timed that early, so that placement repairs the enables.
set clock_gate_advance 60.0

# REPAIR
set port_buffer_cell BUFx4_ASAP7_75t_L
set input_delay_cell HB2xp67_ASAP7_75t_L

# Placement loses up to 169 ps to the final layout on this block, most of it at clock gate enables,
# because the tree moves gates up to 120 um towards its root. The margin covers that.
set setup_margin 180.0
set hold_margin 0.0
set max_utilization 80

# The released layout of zrop was built without the repair of the scan enable and test mode trees,
# and keeps its layout. Every later level sets this in its overlay.
set scan_tree_repair 0
set report_paths 500

# FLOORPLAN
# Fixed before the first layout: 9,846.9 um2 of cells on the scan-ready netlist and 14,348.0 um2 of
# macros over 60% give 40,325 um2, and 1.6:1 rounded to whole sites and rail pairs gives this core.
set utilization 0.60
set core_size {254.016 158.760}

# MACROS
# The row stands flush with the west edge, so that the middle strip keeps rows for taps, and the input
# stage moves to the band above hiz0. A shallower port strip leaves the row equal bands above and below.
set west_strip 0.0
set port_strip 11.96

# PINS
set west_pins_above_row 1

# CLOCK TREE
# With the block's tree cells the latest sinks hung on BUFx4 leaves behind the clock gates of the tag
# lines, where one leaf took 61 ps to reach 17 flops, and came to 349.7 ps, 0.3 ps under the insertion
# limit. The tree here starts at BUFx8.
set clock_tree_cells {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# REPAIR
set scan_tree_repair 1

# The timing models of the first layout with ECO 3 left the AXI read data inputs 1.4 ps short of their
# hold budget at FF with the block's delay cell on each input's branch, as on the 1.1 GHz grade. The
# next larger cell gives them room.
set input_delay_cell HB3xp67_ASAP7_75t_L

# MARGINS
# Set on this level's routed database before the recovery, which only reads them. With BUFx8 leaves
# the clock tree stage lost up to 138.9 ps on the layout of ECO 1's function, and 150.6 ps on the first
# layout with ECO 3, at a bank data register (run R28), so this level's margin is 160 ps. The placement
# and global route margins are the block's.
set cts_setup_margin 160.0

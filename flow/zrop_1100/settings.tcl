# WIRE ESTIMATES
# The estimate before routing put 7.2% more capacitance on the block's layout than extraction, though
# its global routes lay no more wire than the router. These values are the block's fitted ones with
# every layer's capacitance scaled so that the estimate's total meets extraction.
set layer_rc_file zrop_1100/layer_rc.tcl

# REPAIR
# Stage margins of the 1.1 GHz grade, from its own runs. With the block's margins the trial run lost
# at most 113.8, 82.9 and 30.0 ps from placement, the clock tree and global routing to the final
# layout. Margins cut to those losses plus 10 ps left repair short at the clock gate enables, which
# then lost 168.3 and 97.4 ps, and the final slack fell from 47.5 to 14.2 ps. The block's margins
# stay. The level's later runs lost at most 158.5, 129.3 and 43.1 ps.
set setup_margin 180.0
set cts_setup_margin 140.0
set route_setup_margin 70.0

# The timing models of a run with the block's delay cell on each input's branch left the AXI read
# data inputs 0.0 ps of their hold budget at FF, and the rasterizer's 2.1 ps. The next larger cell
# gives them room, and the inputs keep over 40 ps of their setup budgets at SS.
set input_delay_cell HB3xp67_ASAP7_75t_L

# Delay cells on a macro pin's net cost every path into the pin, so hold repair puts them on the
# short branches of macro inputs within this much of a stage's setup margin.
set macro_hold_room 100.0       ;# ps at SS, about one HB1xp67 with its wire
source [file join [file dirname [info script]] hold_repair.tcl]

# On the grade's first record run a BUFx2 of the scan enable tree drove eight loads at 0.42 ns at
# sign-off, over the 0.32 ns limit, where the functional constraints had hidden it from repair.
set scan_tree_repair 1

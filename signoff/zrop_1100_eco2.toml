include = "signoff/zrop_1100.limits.toml"
name = "zrop_1100_eco2"
design = "build/zrop_1100/design.json"
patience = 3

[files]
synth = "build/zrop_1100/synth/zrop.v"
def = "build/zrop_1100_eco2/layout/zrop.def"
gds = "build/zrop_1100_eco2/layout/zrop.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zrop_1100/zrop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_1100/zrop_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco3/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco3/tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_gray", "u_ring.read_gray", "u_ring.snapshot_request", "u_ring.snapshot_ack"]
reason = "Gray pointers of the ring FIFO and the toggles of the status handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage", "u_rst_core_ring.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously by the system and synchronized into both domains"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.stage", "u_rst_ring_core.stage"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously by the system and synchronized into both domains"

[[crossing]]
scheme = "qualified"
from = ["u_ring.storage"]
reason = "FIFO words written in clk_ring and read in clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_hold"]
to = ["u_ring.shadow"]
reason = "the status snapshot is held in clk and taken into the ring shadow only after the synchronized request toggle"

# FROZEN LAYOUT
# The swaps are made on the layout of the grade's own ECO round. Every cell keeps its place, and only
# masters of another flavour with the same footprint stand in for the swapped ones.
[frozen]
start = "build/zrop_1100/flow/eco/zrop.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the leakage recovery changes flavours of data-path cells in place, with no cell moved and no wire changed"

# ECO TARGETS
# No cell is added, removed or moved and no net is routed again. Power on the workload may not rise
# above that of the grade's layout before its recovery in release 1.4 (zrop_1100, run R17), since the
# level's own routed database is not signed off on its own.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "power_mw"
max = 132.65

# FAULTS
# The swap list names a flop of a synchronizer.
[[fault]]
name = "synchronizer_flop_swapped"
build = "python3 tests/cases/faults/synchronizer_flop_swapped.py build/zrop_1100_eco2/layout/reports/swaps.tsv build/zrop_1100/flow/eco/zrop.def"
command = "make zrop_1100-eco2-swap-check"
says = "a synchronizer flop"
needs = ["build/zrop_1100_eco2/layout/reports/swaps.tsv", "build/zrop_1100_eco2/layout/zrop.def", "build/zrop_1100/flow/eco/zrop.def"]

# The layer values of this level give M4 15% more capacitance. The check makes the estimate again on
# the kept extraction of the final layout and judges M4 alone, since other layers miss without the fault.
[[fault]]
name = "layer_rc_value_off"
build = "python3 tests/cases/faults/layer_rc_value_off.py"
command = "make zrop_1100-eco2-rc-correlation-again RC_JUDGE='--judge M4'"
says = "FAIL layers: M4"
needs = ["build/zrop_1100_eco2/layout/zrop.def", "build/zrop_1100_eco2/rc_correlation/extracted.spef",
  "build/zrop_1100_eco2/rc_correlation/extracted_segments.spef", "build/zrop_1100_eco2/rc_correlation/extracted_paths.tsv",
  "build/zrop_1100_eco2/rc_correlation/extracted_points.tsv"]

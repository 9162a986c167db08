include = "signoff/zrop.limits.toml"
name = "zrop_eco1"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/zrop.v"
def = "build/eco1/layout/zrop.def"
gds = "build/eco1/layout/zrop.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/tb/models/fakeram7_64x256.sv"]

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
# The change is made on the routed database of release 1.0. The cells under except are those that the
# netlist change leaves without a load (eco1-patch lists them in build/eco1/patch/change.json).
[frozen]
start = "build/flow/final/zrop.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_fill_evict/_10307_",
  "u_fill_evict/_10329_",
  "u_fill_evict/_10330_",
  "u_fill_evict/_10331_",
  "u_fill_evict/_10332_",
  "u_fill_evict/_10337_",
  "u_fill_evict/_10338_",
  "u_fill_evict/_10339_",
  "u_fill_evict/_10340_",
  "u_fill_evict/_10341_",
  "u_fill_evict/_10342_",
  "u_fill_evict/_10343_",
  "u_fill_evict/_10344_",
  "u_fill_evict/_10345_",
  "u_fill_evict/_10346_",
  "u_fill_evict/_10391_",
  "u_fill_evict/_11148_",
  "u_fill_evict/_12536_",
  "u_fill_evict/_12540_",
  "u_fill_evict/_12544_",
  "u_fill_evict/_13284_",
  "u_fill_evict/_13286_",
  "u_fill_evict/_13290_",
  "u_fill_evict/_13291_",
  "u_fill_evict/_13292_",
  "u_fill_evict/_13293_",
  "u_fill_evict/_13294_",
  "u_fill_evict/_13295_",
  "u_fill_evict/_13296_",
  "u_fill_evict/_13298_",
  "u_hiz/_3515_",
  "u_hiz/_3516_",
  "u_hiz/hiz0/_158_",
  "u_hiz/hiz1/_207_",
  "u_hiz/hiz2/_215_",
  "u_hiz/hiz2/hold14850",
  "u_hiz/hiz3/_279_",
  "u_hiz/rebuffer1493"
]
reason = "the logic of the old victim order and HiZ enables that the patch replaces has no load left and is removed"

# ECO TARGETS
# Set from the planned change (make eco1-patch) before the layout change is run. The patch rebuilds
# six endpoints (victim_way[1:0] and the four HiZ enables) from 64 cells of the patched synthesis and
# removes the 38 cells that lose their loads. Every other cell is locked during legalization, so none
# moves, and only the new cells are sized, so no start cell is resized. 207 nets change their wires:
# the 64 new ones, those on moved pins and new cells' inputs, and those of the removed cells. The
# router may also reroute neighbours of those nets to clear its own violations, which the bound allows
# for by half as many again. An earlier statement of this bound (245) left out the nets of removed
# cells, which sign-off counts as rerouted.
[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 38

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 310

# FAULTS
# A start cell that the change does not touch is moved by one site in the ECO's final layout.
[[fault]]
name = "eco_start_cell_moved"
build = "python3 tests/cases/faults/eco_start_cell_moved.py"
fails = "frozen"
needs = ["build/eco1/layout/zrop.def", "build/flow/final/zrop.def"]

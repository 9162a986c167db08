include = "signoff/zrop_compact.limits.toml"
name = "zrop_compact"
design = "build/zrop_compact/design.json"
patience = 3

# The final layout is the recovered one, the level's last stage.
[files]
synth = "build/zrop_eco2/synth/zrop.v"
def = "build/zrop_compact/layout/zrop.def"
gds = "build/zrop_compact/layout/zrop.gds"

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

# FAULTS
# The start DEF given back an outline near that of the 1.0 block, at about 52%, must fail the
# floorplan check that holds this level at 60%.
[[fault]]
name = "start_outline_grown"
build = "python3 tests/cases/faults/start_outline_grown.py"
command = "make zrop_compact-flow-check"
says = "FAIL utilization: starting utilization"
needs = ["build/zrop_compact/flow/zrop.def", "build/zrop_compact/flow/6_scan_swap.def", "build/zrop_compact/flow/scan_chains.json"]

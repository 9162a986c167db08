include = "signoff/zrop_1100.limits.toml"
name = "zrop_1100"
design = "build/zrop_1100/design.json"
patience = 3

[files]
synth = "build/zrop_1100/synth/zrop.v"
def = "build/zrop_1100/flow/final/zrop.def"
gds = "build/zrop_1100/flow/final/zrop.gds"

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

# FAULTS
# The layer values of this level give M4 15% more capacitance. The check makes the estimate again on
# the kept extraction and judges M4 alone, since the level's M5 to M7 miss without the fault.
[[fault]]
name = "layer_rc_value_off"
build = "python3 tests/cases/faults/layer_rc_value_off.py"
command = "make zrop_1100-rc-correlation-again RC_JUDGE='--judge M4'"
says = "FAIL layers: M4"
needs = ["build/zrop_1100/flow/final/zrop.def", "build/zrop_1100/flow/rc_correlation/extracted.spef",
  "build/zrop_1100/flow/rc_correlation/extracted_segments.spef", "build/zrop_1100/flow/rc_correlation/extracted_paths.tsv",
  "build/zrop_1100/flow/rc_correlation/extracted_points.tsv"]

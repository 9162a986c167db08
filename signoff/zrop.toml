include = "signoff/zrop.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/zrop.v"
def = "build/flow/final/zrop.def"
gds = "build/flow/final/zrop.gds"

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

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
# The own checks run on copies of the built layout. A copy of a large build keeps only its small
# files, so the built files that a check reads are listed in needs, and make is told to take some
# of them as they are (-o) or to run a check's script again (-W).

# Floorplan and scan check
[[fault]]
name = "pin_on_wrong_edge"
build = "python3 tests/cases/faults/pin_on_wrong_edge.py"
command = "make flow-check"
says = "FAIL pins: rast_valid is on the east edge, not the west"
needs = ["build/flow/zrop.def", "build/flow/6_scan_swap.def", "build/flow/scan_chains.json"]

[[fault]]
name = "chain_order_swapped"
build = "python3 tests/cases/faults/chain_order_swapped.py"
command = "make flow-check"
says = "FAIL chains: chain 3 is not stitched in the layout as the file says"
needs = ["build/flow/zrop.def", "build/flow/6_scan_swap.def", "build/flow/scan_chains.json"]

[[fault]]
name = "start_outline_shrunk"
build = "python3 tests/cases/faults/start_outline_shrunk.py"
command = "make flow-check"
says = "FAIL utilization: starting utilization"
needs = ["build/flow/zrop.def", "build/flow/6_scan_swap.def", "build/flow/scan_chains.json"]

# Scan shift and four-state reset simulations
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/faults/scan_enable_tied_low.py"
command = "make scan-shift SCAN_NETLIST=build/flow/final/zrop.v"
says = "FAIL UNKNOWN chain"
needs = ["build/flow/final/zrop.v"]

[[fault]]
patch = "tests/cases/faults/dispatch_queue_no_reset.patch"
command = "make reset-xcheck"
says = "UNKNOWN disp_valid"

# Layout figures
[[fault]]
name = "final_slack_drop"
build = "python3 tests/cases/faults/final_slack_drop.py"
command = "make -W scripts/stage_margins.py build/flow/reports/stage_margins.txt"
says = "a stage lost more slack than its margin"
needs = ["build/flow/reports/10_detail_place_endpoints.tsv", "build/flow/reports/11_cts_endpoints.tsv",
  "build/flow/reports/12_global_route_endpoints.tsv", "build/flow/reports/15_final_endpoints.tsv"]

[[fault]]
name = "low_vt_to_slvt"
build = "python3 tests/cases/faults/low_vt_to_slvt.py"
command = "make -o build/flow/final/zrop.def -W scripts/slvt_share.py build/flow/reports/slvt_share.txt"
says = "SLVT share over its limit"
needs = ["build/flow/final/zrop.def"]

[[fault]]
name = "slow_clock_leaf"
build = "python3 tests/cases/faults/slow_clock_leaf.py"
command = "make -o build/flow/final/zrop.spef -W scripts/clock_figures.tcl build/flow/reports/clock_figures.txt"
says = "insertion delay over its limit"
needs = ["build/flow/15_final.odb", "build/flow/final/zrop.spef"]

# Checks of the layout flow
# Touching its stamp runs a stage again from the databases before it, which the copy keeps.
[[fault]]
patch = "tests/cases/faults/macro_left_unfixed.patch"
command = "touch build/flow/stamps/2_macros && make flow-2_macros"
says = "is not fixed"
needs = ["build/flow/1_floorplan.odb"]

[[fault]]
patch = "tests/cases/faults/ground_pin_pattern.patch"
command = "touch build/flow/stamps/5_pdn && make flow-5_pdn"
says = "supply pins are unconnected"
needs = ["build/flow/1_floorplan.odb", "build/flow/2_macros.odb", "build/flow/3_pins.odb", "build/flow/4_taps.odb"]

# Synthesis and global placement are held as built, so that the constraints reach the stage that
# checks them.
[[fault]]
patch = "tests/cases/faults/dispatch_output_delay_dropped.patch"
command = "touch build/flow/stamps/8_scan_stitch && make -o build/synth/zrop.v -o build/flow/7_global_place.odb flow-8_scan_stitch"
says = "unconstrained endpoints"
needs = ["build/flow/7_global_place.odb"]

[[fault]]
patch = "tests/cases/faults/scan_port_misnamed.patch"
command = "touch build/flow/stamps/8_scan_stitch && make -o build/synth/zrop.v -o build/flow/7_global_place.odb flow-8_scan_stitch"
says = "constraint matches nothing: get_ports {scan_in[16]}"
needs = ["build/flow/7_global_place.odb"]

# Comilla-ZROP

ZROP is the hierarchical-Z depth test unit of one shader cluster of a mobile GPU. It takes one 2x2 quad a
cycle from the rasterizer, rejects or trivially accepts it against 16-bit bounds of its 8x8 tile, resolves
the surviving quads per pixel against a 64-tile depth cache, and sends quads with coverage left to shader
dispatch. The cache fills from and writes back to the GPU L2 over a 256-bit AXI4 master, with
base-plus-delta compression. Configuration arrives on a daisy-chained register ring.

The block is built flat on ASAP7 with ten SRAM macros. Three levels are delivered, each with the function of
ECO 3 and the leakage recovery as its last stage: `zrop_eco2` at 1.0 GHz, `zrop_1100_eco2` at 1.1 GHz on the
same floorplan, and `zrop_compact` at 1.0 GHz on a 13% smaller die for a lower-cost part. `zrop`, the frozen
design of release 1.0, still builds as released (netlist and LEF hashes of release 1.0, SIGNOFF PASS with 30
passed in run R28).

![Floorplan of the routed block: macros, cells by unit, clock root and pin sides](doc/layout.png)

The picture shows the routed layout of `zrop_eco2`. The 1.1 GHz grade has a layout of its own on the same
floorplan ([picture](doc/layout_1100.png)), and the compact part one on a floorplan of its own
([picture](doc/layout_compact.png)).

**Status of release 2.0: in progress, not signed off.** ECO 3 mends four defects of the RTL against the ZROP
interface (run R27), and the three delivered levels are laid out again from its netlist, with the scan enable
and test mode trees now repaired in the flow (run R28). On the working build each delivered level passes the
sign-off command (SIGNOFF PASS: `zrop_eco2` and `zrop_1100_eco2` 30 passed, `zrop_compact` 29 passed), with
its figures written to `runs/signoff.csv` by that run. The record run and the release run of release 2.0 have
not been made, so the figures below come from run R28 in the working build, not from a clean checkout. The
layer RC correlation of requirement 4 stays missed on every level and stands in `signoff/pending`.

## Targets and results

Measured in run R28 (`runs/r28_eco3_layouts.rst`) in the working build, whose build inputs are those of commit
b9d1f8f (the commit that holds this section adds only records and documents), each level with its whole
sign-off, own checks and view checks. Slow corner SS, 0.63 V, 100 C with 5% OCV; hold also at FF. SRAM timing and power rest on typical-only models, so macro-path,
power and IR figures are estimates. Leakage is the power tool's at its default activities.

| Target | Limit | 1.0 GHz compact, `zrop_compact` | 1.0 GHz, `zrop_eco2` | 1.1 GHz, `zrop_1100_eco2` | Checked by |
|---|---|---|---|---|---|
| Setup, func mode, 30 ps uncertainty | slack >= 0 | +120.0 ps at 1 ns | +116.7 ps at 1 ns | +32.8 ps at 0.908 ns | sign-off slack |
| Hold, every corner, 8 ps uncertainty | slack >= 0 | +3.0 ps (FF) | +4.6 ps (FF) | +7.4 ps (FF) | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +4.54 ns | setup +4.68 ns | setup +4.78 ns | sign-off slack |
| Core clock insertion delay, all sinks with macros | <= 350 ps | 323.3 ps | 316.9 ps | 314.4 ps | `scripts/clock_figures.tcl` |
| Core clock skew | <= 80 ps | 35.1 ps | 31.2 ps | 33.9 ps | `scripts/clock_figures.tcl` |
| Port registers from the mean clock arrival | 5% of the period | 14.6 ps (50.0 ps) | 13.7 ps (50.0 ps) | 17.4 ps (45.4 ps) | `scripts/clock_figures.tcl`, sign-off clocks |
| Port budgets (400, 450, 550 ps, ring and scan 40%) | as stated | met; smallest margins 129.6 ps late (dispatch input), 7.6 ps early (rasterizer input) | met; smallest margins 137.3 ps late (AXI input), 7.3 ps early (AXI input) | met; smallest margins 77.3 ps late (AXI input), 8.9 ps early (AXI input) | sign-off sdc; `make ...-eco2-views-budgets` |
| SLVT share of instances | <= 28% | 6.70% (12.33% before the recovery) | 6.81% (11.67% before the recovery) | 10.04% (16.58% before the recovery) | `scripts/slvt_share.py` |
| Standard-cell leakage at SS, 100 C | half of the base's (aim) | **745.8 uW, 25.8% below 1,004.9** | **697.4 uW, 26.2% below 945.3** | **891.9 uW, 23.1% below 1,159.2** | `make ...-eco2-leakage` |
| Standard-cell leakage at TT, 25 C | (reported) | 104.1 uW (145.4) | 96.7 uW (135.4) | 128.4 uW (170.2) | `make ...-eco2-leakage` |
| Static IR drop per rail, macros at 8/6 and 8.8/6.6 mW | <= 3% | 1.12% (7.0 mV) | 1.07% (6.8 mV) | 1.19% (7.5 mV) | sign-off ir |
| Power on the workload, SS | (reported); not above the base's (goal of the recovered grades) | 119.9 mW | 119.6 mW | 131.8 mW | sign-off power, goals |
| Starting utilization | 60% (compact), 52% (others) | 60.24% | 52.16% | 52.14% | `scripts/check_floorplan.py` |
| Outline (locked goal) | die <= 42,700 um2 (compact), <= 48,506 um2 | 258.336 x 163.080 um (42,129 um2) | 277.236 x 174.960 um (48,505 um2) | the same as `zrop_eco2` | sign-off goals |
| Signal layers M1 to M7, M8 and M9 power only | as stated | met | met | met | sign-off routing, floorplan check |
| Hit throughput, hit write latency | 100%, <= 9 cycles | 100%, 8 | 100%, 8 | 100%, 8 | bench workload |
| Stage margins (requirement 5), final layout | final slack no worse than each stage less its margin | met: 179.1, 135.0, 69.5 ps against 180, 160, 70 (before the recovery 153.2, 91.3, 29.4) | met: 156.1, 110.1, 69.5 ps against 180, 140, 70 (before the recovery 151.9, 120.4, 49.0) | met: 148.0, 101.8, 68.3 ps against 180, 140, 70 (before the recovery 148.9, 94.1, 38.8) | `scripts/stage_margins.py` |
| Layer RC against extraction (requirement 4), paths | 500 worst within 5% | **39 beyond 5% (largest +16.96%)** | **14 beyond 5% (largest +11.06%)** | **52 beyond 5% (largest -9.40%)** | `scripts/rc_correlation.py` |
| Layer RC against extraction, layers | each within 5% | **M2 +11.56%, M3 +15.50%, M4 +6.08%, M5 -17.08%, M6 +19.07%, M7 +7.97% beyond** | **M2 +10.46%, M3 +9.69%, M5 -18.31%, M6 +20.18%, M7 +25.15% beyond** | **M5 -23.47%, M6 +9.62%, M7 +12.03% beyond** | `scripts/rc_correlation.py` |
| Equivalence, DRC, LVS, router | equal to the RTL; clean | met | met | met | sign-off equiv, rtl, drc, lvs, routing |
| Record of the figures | within 2% of `runs/signoff.csv` | written by the level's `--record` sign-off | written by the level's `--record` sign-off | written by the level's `--record` sign-off | sign-off record |
| Size | about 71,000 placed instances (corrected plan) | 73,371 placed cells | 72,966 placed cells | 72,575 placed cells | sign-off placement, size |

## Closed and open

Closed in release 2.0 so far:

- ECO 3 (`eco/eco3`, run R27): a line's bounds widen only by the pixels written, a quad behind a parked
  quad on its x and y keeps its HiZ verdicts and is counted, a flush drops the lines allocated on cleared
  tiles so that L2 and the cache agree after a later `CLEAR_DEPTH`, and every fill pixel is clamped, so the
  unit writes only well-formed tiles. Each mend has a test in ECO 3's bench patch that fails on ECO 1's RTL,
  and the patched bench catches 30 of 30 and 20 of 20 mutants with no survivor.
- A timing patch of the dispatch credit count (`eco/eco3/credit_count.patch`), since the path from the S3
  hazard compare into the count missed on the 1.1 GHz grade after placement repair and after a round of
  repair on the routed database (run R28).
- The scan enable and test mode trees are repaired in the flow on every delivered level (`scan_tree_repair`),
  and the flow notes' steps for a new level name the setting. `zrop` keeps its released layout and rests on
  sign-off alone for these nets. The 1.1 GHz grade takes the flow's ECO round on its routed database, which
  mends the slew misses that no stage after detailed routing repairs.
- The ZROP interface states what the unit does in five more places: waiting quads and a full in-flight table,
  one fill for the quads of a missing tile, the order of quads on one quad, the bounds of a line allocated on
  a cleared tile, and the first read after a reset.
- The level `zrop_compact` on its own locked limits, at 60% on a die of 42,129 um2, with a floorplan designed
  for the outline (ZROP specification, section Die-cost derivative zrop_compact; runs R24, R25 and R28).
- The timer correlation of the released layouts (run R23), and the recovery's guard held on sign-off's
  extraction (run R26).

`zrop_eco1` and `zrop_1100`, the levels of releases 1.1 and 1.2, have left the build with their sign-off
configurations. They, ECO 1's database scripts (`eco/eco1/eco1.mk`, `eco.tcl`, `flatten.tcl`,
`scripts/netlist_patch.py`) and the recovery's table of ECO 1's changed endpoints
(`eco/eco2/changed_endpoints.py`) stay in the tree outside the build and CI, and run at commit a535dcc.
ECO 1's two patches still apply, under ECO 3's copy.

Open:

- **Record and release runs of release 2.0** have not been made, from a clean checkout and an empty build
  folder. The GDS hashes of release 2.0 come from the release run.
- **Layer RC correlation** (`signoff/pending`) on every level, after five attempts. The block is not signed
  off.
- **Leakage aim** (`signoff/pending`): half the standard-cell leakage at SS is reached on no level
  (26.2% on `zrop_eco2`, 23.1% on `zrop_1100_eco2` and 25.8% on `zrop_compact`, run R28).
- Under the guard's own slow-wire assumption some endpoints of every recovered layout fall below zero
  (`doc/integration.rst`, section Slow wires; worst -15.3, -56.5 and -12.2 ps, run R28), because the guard is
  measured on the base layout and does not bound the recovered one. These are estimates, not targets.
- Size: each level places more cells than the requirements' estimate of 50,000 and the corrected plan of
  about 71,000 (ZROP specification, section Size).
- The items left open by release 1.1 stand: the bench judges macro enables in reset from the second held edge,
  RTL assertions can fire in the first cycle of a two-state run from a random start, and the earliest
  rasterizer and AXI inputs keep only a few ps of their hold budget in the timing models at FF (estimates).
- How far the chip's clock slew at `clk` moves hold at FF has not been measured; the integration notes ask
  for flat hold timing at FF on the chip. Hold at FF on the new layouts is +4.6 ps on `zrop_eco2` and +3.0 ps
  on `zrop_compact`, against +7.2 and +7.0 ps before (run R28).
- The flow's stages keep their own timer set-up, which is up to 7.6 ps pessimistic at gates whose inputs
  carry one net (run R23).
- ECO 3's bench leaves some cases to the random runs: the reject behind a waiting quad is tested with LESS and
  one waiting quad only, the well-formed pixels of a malformed tile are not checked after a fill, and the
  bank-read bound of the macro check is loose where older quads on one x and y are never dispatched (run R27).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | ZROP specification: function, pipeline, memories, clocks, floorplan, budgets, size, the ECOs, the 1.1 GHz grade, the leakage recovery, the compact part's outline, floorplan and path budgets |
| `doc/interface.rst` | ZROP interface: ports, registers, ring protocol, resets, what happens when requests meet |
| `doc/integration.rst` | ZROP integration notes: the delivered levels, views, port timing, clock, resets, ring, power, keep-outs, the eight instances, slow-wire estimates |
| `doc/flow.rst` | Layout flow notes for the next block: stages, the ECOs, the leakage recovery and its guard, settings, derived levels and the steps for a new one, checks, run times |
| `doc/design_review.rst` | Design review findings, their fixes and the tests that cover them |
| `runs/` | Table of runs and a record of each run that decided something |

## Building

The project needs the installed `signoff` command, OpenROAD, KLayout, Verilator, Python 3, `patch` and the
ASAP7 platform of the flow scripts (`$FLOW_HOME`, `$PDK_ROOT`). Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`, 12 min 25 s in a dry run on a fresh clone of 543629d): reference model tests, the bench with coverage and mutants, ECO 3's patched bench with coverage and mutants, the frozen block's flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off of the placed DEF and the floorplan and scan check, then the same for each delivered level (the 1.1 GHz grade also runs its bench at 0.908 ns) |
| `make layout`, `make views` | RTL to routed GDS of the frozen design (`zrop`) in `build/flow/final/`, and its hand-off views |
| `make eco3-copy`, `make eco3-mutants` | ECO 3's patched copy of the RTL and bench in `build/eco3/`, and its bench with coverage and mutants |
| `make zrop_eco2-TARGET`, `make zrop_1100-TARGET`, `make zrop_compact-TARGET` | The block's `TARGET` for a delivered level in its own folder: `-layout`, `-eco2` (the recovery, the level's last stage), `-eco2-views` (with `-check`, `-budgets`), `-eco2-leakage`, `-ci` and the rest; `zrop_eco2-checks`, `zrop_1100_eco2-checks` and `zrop_compact-checks` run the own checks; the 1.1 GHz grade's `-eco` is the ECO round on its routed database |
| `make timer-correlation`, `make slow-wires` | The flow's timer against sign-off's on each level's layout (after its sign-off); a layout timed under the recovery's slow-wire assumption (`SLOW_WIRES_DB`, `SLOW_WIRES_SPEF`, `SLOW_WIRES_OUT`) |
| `make signoff` | From a clean build: `zrop` and the three delivered levels, each with its layout, views, whole sign-off, own checks and view checks, the sign-offs in `SIGNOFF_LANES` (2) lanes of `SIGNOFF_THREADS` (6). `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` (with `SIGNOFF_LANES=1`), `--release` applies the release bars |
| `make rc-diagnosis` (and with a level's prefix) | After the layer RC check: its failing paths timed again on estimates that lose parts of each net's capacitance error, and each layer's routed wire split by the global route that the router followed |
| `make model` | The two Murphi models (outside CI; needs the Debian package rumur) |

`build/` is a link to a folder under `/var/cache`, made by hand, so that CI and release runs start empty.

## Hand-off

The 1.0 GHz level goes to chip integration as the views of `zrop_eco2` in `build/zrop_eco2/views/`, the 1.1
GHz grade as those of `zrop_1100_eco2` in `build/zrop_1100_eco2/views/`, and the compact part as those of
`zrop_compact` in `build/zrop_compact/views/`, with its own outline and pin positions: GDS, LEF abstract,
netlist, Liberty and SPEF for SS, TT and FF, and SDC for func and shift (`doc/integration.rst`). The next block
team takes the RTL, the constraints, the flow and technology scripts with their cell lists, margins and layer
values, the ECO flow, the leakage recovery and the derived-level pattern (`doc/flow.rst`), and the correlation
and margin records (runs R07, R08, R10, R11, R13, R19, R23, R24 and R28).

## Release 2.0 (in progress)

Release 2.0 will be the commit that holds the record run and the release run of `zrop` and the three delivered
levels, each from a clean checkout and an empty build folder, with the view hashes of every level, the GDS
included. Those runs have not been made. The commit that holds this section carries the build inputs of
release 2.0 as they stand: ECO 3 on every delivered level, the compact level, the scan tree repair, the
recovery with its guard on sign-off's extraction, and GDS written without time stamps.

## Release 1.4

Release 1.4 is the commit that holds this section; its build inputs are those of commit 0d63b56. The record
run R21 (`runs/r21_record_run.rst`) and the release run R22 (`runs/r22_release.rst`) each took a clean
checkout of 0d63b56 in an empty build folder and ran `make signoff`, with `--record` and `--release`. Both
rebuilt the layouts and views of all five levels, with the netlist and LEF hashes of releases 1.0, 1.1 and
1.2 and the recovered layouts equal to those of R19, and both passed the sign-off command at every level:
SIGNOFF PASS for `zrop`, `zrop_eco1`, `zrop_1100`, `zrop_eco2` and `zrop_1100_eco2`, under the release bars
in R22 (lock, goals, faults and the record of every level among them). R21 wrote every figure of
`runs/signoff.csv` again unchanged. Every own check and view check passed on the five layouts but the layer RC
correlation. The block is released **not signed off**, with `rc_correlation` open in `signoff/pending`.

Views of the 1.0 GHz grade in `build/zrop_eco2/views/` and of the 1.1 GHz grade in
`build/zrop_1100_eco2/views/` (sha256 of the views written by the release run R22; the GDS stream carries its
write time):

| View | `zrop_eco2` | `zrop_1100_eco2` |
|---|---|---|
| `zrop.gds` | `f417772a269127aab617e200faf1b6d042d74d36c64a90453e6429e7bfb2874d` | `25a1b1c6a06ed87989b58117e08e27bb6590b3ea107189299730ad2a351b5b37` |
| `zrop.lef` | `3967613b6d450c41761eba5b27f1239c668d0a6546a1c06065f04ed732c31c3e` | `c7c3de93d6308858470f37994cb05cf7846a91f51da44c30d12efa24f6fbc422` |
| `zrop.v` | `ee23309dbed6a24b1607d292ccb6e225b861daa6c8112798db7c8bb5e5d392c0` | `12340165ffdfc1834f116d0de6961b517cd885db40f772cd7b801a0c769aecbf` |
| `zrop_ss.lib` | `4683fcb6fb6fe1f4b0e09afe70a71913ab7d49bd6007f660360a398249df5f52` | `3a2780f9b6fa5cea18e26ca60ee7fbf6b7da7a951ced8b65162844851e64d5a7` |
| `zrop_tt.lib` | `e413dc195fdb7e0660749085036a0c709ec8660d1aa2fc8f844bd3b5bb9f65e0` | `706da86115758b4b80424ee79d1f234621723fb7d7a2bade1beb6976f985364c` |
| `zrop_ff.lib` | `03516a5c3f796fad4b76abb9124a0607548ceeef0577ab9869c52908622c6d2f` | `c2f0ae5d0b97691c7fa169ba516fab8ead1441c07359ede72de20f78360f04c2` |
| `zrop_ss.spef`, `_tt`, `_ff` | `f1d90011038adb92893d6be7a579f469654e977ad03fb3331cc4d6f891cb67cd` | `4ff612a3bb019e0669295c884915373d582c59230015c16d95aef29e18fc8e00` |
| `zrop_func.sdc` | `0b0242f6b93ac85acd9b9760772b8453ccdb0c2903a11c5b9f45dc94a43e9f91` | `c3c0683ae2f87d00f3904dfcc787cdb92fa7ee8be9e228b420871543e046c900` |
| `zrop_shift.sdc` | `4b341152de43e5602ebfa2b1197610943d4c571e6575ddc9161e95e61f5015de` | `a74213f85333f7fbb38e2eb0addc2951a892f1c8ec48509f3256258bd516e689` |

## Release 1.3

Release 1.3 is the commit that holds this section; its build inputs are those of release 1.2, as in commit
ea67bfe. The record run R15 (`runs/r15_record_run.rst`) built ea67bfe from a clean checkout and an empty build
folder: SIGNOFF PASS for `zrop` (29 passed), `zrop_eco1` (30 passed) and `zrop_1100` (29 passed), with the
locked limits compared, every figure of `runs/signoff.csv` as in R13, and every own check and view check
passing on the three layouts but the layer RC correlation. The release run R17 (`runs/r17_release.rst`) took a clean checkout of commit 70c21df, whose build inputs are
those of ea67bfe, in an empty build folder and ran `make signoff SIGNOFF_FLAGS=--release` (107 minutes):
SIGNOFF PASS for `zrop` (30 passed), `zrop_eco1` (31 passed) and `zrop_1100` (30 passed), with lock, goals,
faults and record (17 of 17) passing at every level, and the own checks and view checks as on R15. The block is released **not
signed off**, with `rc_correlation` open in `signoff/pending`.

The views of every level hash as in releases 1.0 (LEF and netlist of `zrop`), 1.1 (`zrop_eco1`) and 1.2
(`zrop_1100`) below, but the GDS, whose stream carries its write time.

## Release 1.2

Release 1.2 is the commit that holds this section; its build inputs are those of commit b7e0802. The record
run R13 (`runs/r13_record_and_release.rst`) built commit 20c85fe from a clean checkout and an empty build
folder: SIGNOFF PASS for `zrop` (29 passed), `zrop_eco1` (30 passed) and `zrop_1100` (29 passed), with the
locked limits compared, and every own check and view check passing on the three layouts but the layer RC
correlation. The release run took a clean checkout of b7e0802, which adds R13's `runs/signoff.csv` and one
updated comment of the level's overlay, in R13's build folder: SIGNOFF PASS for `zrop_1100` under the release
bars (30 passed, lock 3 of 3, record 17 of 17), its layout rebuilt with the same DEF, LEF and netlist. The
release run R14 (`runs/r14_release.rst`) then took a clean checkout of commit 9181474, whose build inputs are
those of b7e0802, in a copy of R13's build folder and ran `make signoff SIGNOFF_FLAGS=--release` on all three
levels: SIGNOFF PASS for `zrop` (30 passed, lock 3 of 3, record 17 of 17), `zrop_eco1` (31 passed, lock 2 of
2, record 17 of 17) and `zrop_1100` (30 passed, lock 3 of 3, record 17 of 17), with the own checks and view checks as on
R13. The block is released **not signed off**, with `rc_correlation` open in `signoff/pending`.

The views of the 1.1 GHz grade in `build/zrop_1100/flow/views/` (sha256 from the release run of b7e0802, which
R14 kept unchanged; all but the GDS, whose stream carries its write time, equal those of the record run). The
views of the 1.0 GHz grade are those of release 1.1 below, which R13 and R14 reproduced but for the GDS.

| View | sha256 |
|---|---|
| `zrop.gds` | `472afeffadf6368c07351af23ddceddff995e68e3294e8caf3a5c158a9beda80` |
| `zrop.lef` | `e8e8c00a9307ad3f5104781cf48a112fe8421233b60c2fed588b06e5a0b0299c` |
| `zrop.v` | `cb20c9b283bae234a1e07727756b687211ec472339dd747188f1f063454aa746` |
| `zrop_ss.lib` | `ccf3b16d4062373e10f7c46136a34e198192d5fb4734727e0d4c3cb830ed0352` |
| `zrop_tt.lib` | `fbf12aab84a989ff196ce068e171917b08c37b0efdb488fcbc6ff30ae0c947c1` |
| `zrop_ff.lib` | `f3cb3ddf17d891954f69b3c28685ff4c167206e44146daf4ed4212b43a90367e` |
| `zrop_ss.spef`, `_tt`, `_ff` | `6a8e5073f293317c3d6f0fb33e5f1c88660a23213a082058b753bc1b1796018f` |
| `zrop_func.sdc` | `75de0e6d3bb2fc42f756e8bb0fce66a2000e65affc48a1bc2499fddb58b3da53` |
| `zrop_shift.sdc` | `b41fcc0f543688ebc803c31525c091e30e040e6693f743eb180bf8567a69ad48` |

## Release 1.1

Release 1.1 is the commit that holds this section; its build inputs are those of commit 4c2c81f, which the
release run built. That run (`runs/r10_eco1.rst`) took a clean checkout of 4c2c81f in the build folder of the
record run R10 and ran `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS under the release bars for `zrop`
(30 passed, record 17 of 17) and for `zrop_eco1` (31 passed, locked limits compared, record 17 of 17), every
own check passing on both layouts but the layer RC correlation, so the block is released **not signed off**,
with `rc_correlation` open in `signoff/pending`. The hand-off views are those of the ECO 1 layout in
`build/eco1/views/` (sha256 from the release run; all but the GDS, whose stream carries its write time, equal
those of the record run):

| View | sha256 |
|---|---|
| `zrop.gds` | `fcd01a65a20c3b9020c22ab40a6c1460dbd945acdd8a6d18c97274f4816ed47d` |
| `zrop.lef` | `6ceb5beebd848d97f504a55129d090221220d672ce4c0638941a4e131bb153a2` |
| `zrop.v` | `8a9ca5300c295370bb8a7f129d3b5b3a14a345c0464789a7f684880137193383` |
| `zrop_ss.lib` | `a262e3cab73164871196a57b1faa94b82078bb35869bbd255807839c9bd11f3d` |
| `zrop_tt.lib` | `59d891f450c227ffaba9ada722806afc6824a09240a7f1c394233e552c69077c` |
| `zrop_ff.lib` | `9965daa138753f911ecfee5ffc41810c99a231d2a8e908891d73d8c40bc8fedc` |
| `zrop_ss.spef`, `_tt`, `_ff` | `663e9e9144b80e2a3ed5323c3c1ee2398cf4f5faa0a8dd2892aeb5a7dc6f94f8` |
| `zrop_func.sdc` | `641b672eac3f06a2d3f82862d36e42a1059f7c511573e1558bdfd6fb84ce2f73` |
| `zrop_shift.sdc` | `325b5a3b982812a857a98dbcc7132ce671415015b3fd21bcb80bc631f3b9bae0` |

## Release 1.0

Releases are named by commit, and release 1.0 is commit f9ee221. A tag on it, where one is set, is a
convenience only. The release run R09 (`runs/r09_release.rst`) built commit fc2e9d5 from a clean checkout:
SIGNOFF PASS under the release bars with the record check, every own check passing but the layer RC
correlation, so the block is released **not signed off**, with `rc_correlation` open in `signoff/pending`.
View hashes of R09 (sha256):

| View | sha256 |
|---|---|
| `zrop.gds` | `c615ad84293780cacff40610fe9c2551dd404fbbdf0cc04cb639e1f6752c6f89` |
| `zrop.lef` | `4c1510566118dd8219437e254c03d50b7c2212aae9e1aa74fa5c5a9e5f307d36` |
| `zrop.v` | `f48846f9773c5119a12b60030061f9b71f9a6ed511df478a5dd7ce600b062296` |
| `zrop_ss.lib` | `d65ce6ff7ff083936c382f3c62c695cc1f098f34b422d78be33b86ce5b30b48c` |
| `zrop_tt.lib` | `780991b946bfdc7ab6072c2e9dd76565abaafab39fd48818f8973e6b7b194b6a` |
| `zrop_ff.lib` | `c9d01667bc0e8e5b9d0ff7557b9ee5f905b61d2f61dd587243e1f65bd1543c11` |
| `zrop_ss.spef`, `_tt`, `_ff` | `d728251d54789b2a083e1a19c0904fa8a26d8f7587dc99f8710e1347a931be6b` |
| `zrop_func.sdc` | `18b92ac79c243db12d805b53510e4f337479014a3ce9b24d8c376ea0cfa73d3c` |
| `zrop_shift.sdc` | `d968b7e7af80a07831115522fc7d626836be6ba81592ad958538b2a5496cf746` |

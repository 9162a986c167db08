# Comilla-ZROP

ZROP is the hierarchical-Z depth test unit of one shader cluster of a mobile GPU. It takes one 2x2 quad a
cycle from the rasterizer, rejects or trivially accepts it against 16-bit bounds of its 8x8 tile, resolves
the surviving quads per pixel against a 64-tile depth cache, and sends quads with coverage left to shader
dispatch. The cache fills from and writes back to the GPU L2 over a 256-bit AXI4 master, with
base-plus-delta compression. Configuration arrives on a daisy-chained register ring.

The block is built flat as one level, `zrop`, on ASAP7 at 1.0 GHz, with ten SRAM macros.

![Floorplan of the routed block: macros, cells by unit, clock root and pin sides](doc/layout.png)

**Status: not signed off.** The sign-off command passes (SIGNOFF PASS), but one of the project's own checks
fails and stands in `signoff/pending`: the layer RC correlation of requirement 4, with 62 of the 500 worst
setup paths estimated more than 5% away from extraction (largest +11.3%) on run R08. The release run (R09)
gives SIGNOFF PASS under the release bars, with its figures within the record of R08; the open item is the
project's own check, which the sign-off command does not make.

## Targets and results

Measured on run R08 (`runs/r08_closure.rst`): a clean checkout of commit 3c4a7b3 built from an empty build
folder, then the whole sign-off with `--record`, the project's own checks and the view checks. The release
run R09 rebuilt the same layout from commit fc2e9d5 and its figures agree with R08's (`runs/r09_release.rst`).
Slow corner SS, 0.63 V, 100 C with 5% OCV; hold also at FF. SRAM timing and power rest on typical-only
models, so macro-path and power figures are estimates.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup, func mode at 1.0 GHz, 30 ps uncertainty | slack >= 0 | +104.7 ps | sign-off slack |
| Hold, every corner, 8 ps uncertainty | slack >= 0 | +4.4 ps (FF) | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +4.62 ns, hold +4.4 ps | sign-off slack |
| Core clock insertion delay, all sinks with macros | <= 350 ps | 335.1 ps | `scripts/clock_figures.tcl` |
| Core clock skew | <= 80 ps | 31.1 ps | `scripts/clock_figures.tcl` |
| Port budgets (400, 450, 550 ps, ring and scan 40%) | as stated | met; port registers within 10.5 ps of the mean; timing models within budget | sign-off sdc, clocks; `make views-budgets` |
| SLVT share of instances | <= 28% | 11.12% | `scripts/slvt_share.py` |
| Static IR drop per rail | <= 3% | 0.88% (5.5 mV) | sign-off ir |
| Power on the workload, SS | (reported) | 119.9 mW | sign-off power |
| Starting utilization | 52% | 51.95% | `scripts/check_floorplan.py` |
| Outline (locked goal) | die <= 48,506 um2 | core 272.916 x 170.640 um, die 277.236 x 174.960 um (48,505 um2) | sign-off goals |
| Signal layers M1 to M7, M8 and M9 power only | as stated | met | sign-off routing, floorplan check |
| Hit throughput | 100% | 100% | bench workload |
| Hit write latency | <= 9 cycles | 8 | bench workload |
| Layer RC against extraction (requirement 4) | 500 worst paths and each layer within 5% | layers within 0.8%; **62 of 500 paths beyond 5% (largest +11.3%, mean +2.9%)** | `scripts/rc_correlation.py` |
| Stage margins (requirement 5) | final slack no worse than each stage less its margin | met: losses 151.3, 103.3, 41.4 ps against margins 180, 140, 70 ps | `scripts/stage_margins.py` |
| DRC, LVS, router | clean | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.93% and 99.49%; 30 of 30 and 20 of 20 | sign-off coverage, mutants |
| Own checks seen to fail | every check | 12 planted faults caught | sign-off faults |
| Size | about 50,000 placed instances (plan) | **72,436 placed cells** (57,928 synthesized, 17,560 flops) | sign-off placement, size |

## Closed and open

Closed in this release:

- Layer RC diagnosis (run R07): the gap between estimate and extraction sat on a few structures, which the
  floorplan now removes: the rasterizer handshake stands in the middle of a compact bus, a 16 um port strip
  holds the AXI port registers under their pins, the banks stand upside down with their read data towards the
  staging pair, and far clock gate enables and test enables get a buffer beside their driver. This took the
  count from 135 to between 38 and 67 on the layouts tried.
- Every extraction of the flow now carries the kit's via resistance, which the technology LEF leaves out
  (44% of the resistance), and the layer values were fitted again with it.
- The macro enable rule is in the specification and the bench checks it at every macro's ports; the two
  mutants that survived are caught. The victim counterexample of the pipeline model has a directed test.
- Every own check is seen to fail on a planted fault in each whole sign-off (`runs/r06_own_checks_fail.rst`).
- Hand-off views, their load check and the port budget check (`runs/r09_release.rst`).

Open:

- **Layer RC correlation** (`signoff/pending`): 62 of 500 paths beyond 5% on R08. On the failing paths global
  routing lays wire 5 to 50% longer than the router, and long or bundled nets have an extracted capacitance
  per micron up to 50% off their layers' mean, which one value per layer can't follow. Three attempts: stock
  values, values fitted per layer, and the floorplan changes of R07 with via resistance. The block is not
  signed off.
- Size: 72,436 placed cells against the plan's 50,000 (locked ceiling 100,000). The plan counted 14,500 flops
  and the RTL holds 17,560, most of them tag state and the in-flight table.
- The frozen RTL repeats the HiZ read in every cycle in which a quad waits in S1, and writes HiZ word 0 while
  the core reset is held. The bench allows and counts both (ZROP specification, section Macro enables).
  When the pseudo-LRU way is not eligible, the RTL takes the lowest eligible way where the specification asks
  for the other way of the pair; this costs performance only.
- RTL assertions can fire in the first cycle of a two-state run from a random start, before the reset acts.
  The bench, gate-level and mutant runs do not start that way.
- The flow's own extractor gives 8.7% more capacitance than OpenRCX on the same layout; the hand-off SPEF
  comes from the flow's extractor (`doc/integration.rst`).

The RTL is frozen at commit d8f5611 (ZROP specification, section RTL freeze).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | ZROP specification: function, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ZROP interface: ports, registers, ring protocol, resets, what happens when requests meet |
| `doc/integration.rst` | ZROP integration notes: views, port timing, clock, resets, ring, power, keep-outs, the eight instances |
| `doc/flow.rst` | Layout flow notes for the next block: stages, settings, how a block derives its own, checks, run times |
| `doc/design_review.rst` | Design review findings, their fixes and the tests that cover them |
| `runs/` | Table of runs and a record of each run that decided something |

## Building

The project needs the installed `signoff` command, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of the flow scripts (`$FLOW_HOME`, `$PDK_ROOT`). Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`): reference model tests, the bench with coverage and mutants, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off of the placed DEF, and the floorplan and scan check |
| `make layout` | RTL to routed GDS in `build/flow/final/` |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode |
| `make views-check`, `make views-budgets` | Each view loaded once as integration reads it; timing models against the port budgets |
| `make signoff` | From a clean build: layout, views, the whole sign-off, the project's own checks and the view checks. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars |
| `make model` | The two Murphi models (outside CI; needs the Debian package rumur) |

`build/` is a link to a folder under `/var/cache`, made by hand, so that CI and release runs start empty.

## Hand-off

The block goes to chip integration as the views of `make views` in `build/flow/views/`: GDS, LEF abstract,
netlist, Liberty and SPEF for SS, TT and FF, and SDC for func and shift (`doc/integration.rst`). The next
block team takes the RTL, the constraints, the flow and technology scripts with their cell lists, margins and
layer values, and the correlation and margin records (`doc/flow.rst`, runs R07 and R08).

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

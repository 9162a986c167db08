# Comilla-ZROP

ZROP is the hierarchical-Z depth test unit of one shader cluster of a mobile GPU. It takes one 2x2 quad a
cycle from the rasterizer, rejects or trivially accepts it against 16-bit bounds of its 8x8 tile, resolves
the surviving quads per pixel against a 64-tile depth cache, and sends quads with coverage left to shader
dispatch. The cache fills from and writes back to the GPU L2 over a 256-bit AXI4 master, with
base-plus-delta compression. Configuration arrives on a daisy-chained register ring.

The block is built flat as one level, `zrop`, on ASAP7 at 1.0 GHz, with ten SRAM macros.

![Floorplan of the routed block: macros, cells by unit, clock root and pin sides](doc/layout.png)

The picture shows the routed layout of release 1.0. ECO 1 changes it in place: 64 cells added in free sites
and 38 removed, no other cell moved.

**Status of release 1.1: not signed off.** The block that goes to integration is the layout of ECO 1
(`zrop_eco1`), made on the routed database of release 1.0. The sign-off command passes at both levels,
`zrop` and `zrop_eco1` (SIGNOFF PASS on the record run R10 and under the release bars), and every project
check passes on both layouts but one, which stands in `signoff/pending`: the layer RC correlation of
requirement 4, with 38 of the 500 worst setup paths estimated more than 5% away from extraction on the ECO 1
layout (largest +9.5%) and 62 on the 1.0 layout (largest +11.3%).

## Targets and results

Measured on run R10 (`runs/r10_eco1.rst`): a clean checkout of commit 30c428d built from an empty build
folder with `make signoff SIGNOFF_FLAGS=--record`, which builds and signs off the 1.0 layout and then ECO 1
with its own checks and views. The figures are those of the ECO 1 layout. Slow corner SS, 0.63 V, 100 C with
5% OCV; hold also at FF. SRAM timing and power rest on typical-only models, so macro-path and power figures
are estimates.

| Target | Limit | Measured (ECO 1, R10) | Checked by |
|---|---|---|---|
| Setup, func mode at 1.0 GHz, 30 ps uncertainty | slack >= 0 | +70.7 ps (1.0: +104.7) | sign-off slack |
| Hold, every corner, 8 ps uncertainty | slack >= 0 | +4.8 ps (FF) | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +4.62 ns, hold +4.8 ps | sign-off slack |
| Core clock insertion delay, all sinks with macros | <= 350 ps | 335.1 ps | `scripts/clock_figures.tcl` |
| Core clock skew | <= 80 ps | 31.1 ps | `scripts/clock_figures.tcl` |
| Port budgets (400, 450, 550 ps, ring and scan 40%) | as stated | met; port registers within 10.3 ps of the mean; timing models within budget | sign-off sdc, clocks; `make eco1-views-budgets` |
| SLVT share of instances | <= 28% | 11.14% | `scripts/slvt_share.py` |
| Static IR drop per rail | <= 3% | 0.88% (5.5 mV) | sign-off ir |
| Power on the workload, SS | (reported) | 119.9 mW, macros at the specification's fixed figure | sign-off power |
| HiZ macro enables per quad, bench workload | one read per quad and per allocation | 1.94 (1.0: 5.78) | bench macro enable check; probe in R10 |
| Starting utilization | 52% | 51.95% | `scripts/check_floorplan.py` |
| Outline (locked goal) | die <= 48,506 um2 | core 272.916 x 170.640 um, die 277.236 x 174.960 um (48,505 um2) | sign-off goals |
| Signal layers M1 to M7, M8 and M9 power only | as stated | met | sign-off routing, floorplan check |
| Hit throughput | 100% | 100% | bench workload |
| Hit write latency | <= 9 cycles | 8 | bench workload |
| Layer RC against extraction (requirement 4) | 500 worst paths and each layer within 5% | **38 of 500 paths beyond 5% (largest +9.5%, mean +2.5%)**; 1.0 layout 62 | `scripts/rc_correlation.py` |
| Stage margins (requirement 5) | final slack no worse than each stage less its margin | met on the full run of 1.0: losses 151.3, 103.3, 41.4 ps against 180, 140, 70 ps | `scripts/stage_margins.py` |
| ECO change (own goals) | as planned | 64 cells added, 38 removed, 0 resized, 0 moved, 247 nets rerouted (at most 310) | sign-off frozen, goals |
| Equivalence | ECO netlist equal to the patched RTL | proved against the patched synthesis and the patched RTL | sign-off equiv, rtl |
| DRC, LVS, router | clean | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.93% and 99.50%; 30 of 30 and 20 of 20 | sign-off coverage, mutants |
| Own checks seen to fail | every check | 12 planted faults caught on 1.0, and a moved start cell on ECO 1 | sign-off faults |
| Size | about 50,000 placed instances (plan) | **72,462 placed cells** (58,190 synthesized, 17,560 flops) | sign-off placement, size |

## Closed and open

Closed in release 1.1:

- ECO 1 brings the RTL to the specification (`eco/eco1`): each quad reads its tile's HiZ word once, as it
  moves from S1 to S2; no HiZ macro is enabled while the core reset is held; and when the pseudo-LRU way is not
  eligible the victim is the other way of its pair, then the other pair in its own bit's order. The patched
  bench checks every HiZ enable against the specification's table and drives the victim order in twelve
  directed cases; it fails on the 1.0 RTL on each of the three departures. The change was made on the routed
  database of 1.0 and proved equal to the patched RTL.
- The hand-off SPEF is extracted by OpenRCX with the kit's rules and via resistance, as sign-off extracts the
  block, and the timing models are written from it (`tools/README.rst`).
- Fault inputs that the project writes stand in `tests/cases/`; releases are named by commit.

Open:

- **Layer RC correlation** (`signoff/pending`): 38 of 500 paths beyond 5% on the ECO 1 layout and 62 on the
  1.0 layout. On the failing paths global routing lays wire 5 to 50% longer than the router, and long or
  bundled nets have an extracted capacitance per micron up to 50% off their layers' mean, which one value
  per layer can't follow. Three attempts: stock values, values fitted per layer, and the floorplan changes
  of R07 with via resistance. The block is not signed off.
- Size: 72,462 placed cells against the plan's 50,000 (locked ceiling 100,000). The plan counted 14,500 flops
  and the RTL holds 17,560, most of them tag state and the in-flight table.
- The bench judges macro enables in reset from the second held edge on, as section Macro enables of the
  specification now states; the first edge of a reset still sees banks and staging buffers take the accesses
  of the cycle before. The exact edge of an S1 read behind a stall is not visible at the ports, and a line
  made ineligible only by a quad of the in-flight table is driven by one older section alone.
- RTL assertions can fire in the first cycle of a two-state run from a random start, before the reset acts.
  The bench, gate-level and mutant runs do not start that way.
- The earliest rasterizer and AXI inputs keep 0.4 and 1.0 ps of their hold budget in the timing models at FF
  (estimates on the macros' typical-only views).

The RTL is frozen at commit d8f5611 (ZROP specification, section RTL freeze); ECO 1 changes it by patch.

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

The project needs the installed `signoff` command, OpenROAD, KLayout, Verilator, Python 3, `patch` and the
ASAP7 platform of the flow scripts (`$FLOW_HOME`, `$PDK_ROOT`). Synthesis, place and route, simulation and
equivalence run on the tools named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command (CI runs it through `.ci/run`, about 8 minutes): reference model tests, the bench with coverage and mutants, the patched bench of ECO 1 with coverage and mutants on the patched RTL, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off of the placed DEF, and the floorplan and scan check |
| `make layout` | RTL to routed GDS of release 1.0 in `build/flow/final/` |
| `make views` | Hand-off views of the 1.0 layout: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode |
| `make eco1` | ECO 1: patched copies, synthesis of the patched RTL, the netlist change (`make eco1-patch`) and its layout on the 1.0 database in `build/eco1/layout/` |
| `make eco1-views`, `make eco1-own-checks` | After `make eco1`: the hand-off views of the ECO 1 layout in `build/eco1/views/`, and the project's layout checks on it |
| `make views-check`, `make views-budgets` (and `eco1-`) | Each view loaded once as integration reads it; timing models against the port budgets |
| `make signoff` | From a clean build: layout, views, the whole sign-off of `zrop`, its own and view checks, then ECO 1, the sign-off of `zrop_eco1`, its own checks and views. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars |
| `make model` | The two Murphi models (outside CI; needs the Debian package rumur) |

`build/` is a link to a folder under `/var/cache`, made by hand, so that CI and release runs start empty.

## Hand-off

The block goes to chip integration as the views of the ECO 1 layout in `build/eco1/views/`: GDS, LEF abstract,
netlist, Liberty and SPEF for SS, TT and FF, and SDC for func and shift (`doc/integration.rst`). The next
block team takes the RTL, the constraints, the flow and technology scripts with their cell lists, margins and
layer values, the ECO flow (`doc/flow.rst`, section Functional ECO), and the correlation and margin records
(runs R07, R08 and R10).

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

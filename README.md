# Comilla-ZROP

ZROP is the hierarchical-Z depth test unit of one shader cluster of a mobile GPU. It takes one 2x2 quad a
cycle from the rasterizer, rejects or trivially accepts it against 16-bit bounds of its 8x8 tile, resolves
the surviving quads per pixel against a 64-tile depth cache, and sends quads with coverage left to shader
dispatch. The cache fills from and writes back to the GPU L2 over a 256-bit AXI4 master, with
base-plus-delta compression. Configuration arrives on a daisy-chained register ring.

The block is built flat as one level, `zrop`, on ASAP7 at 1.0 GHz, with ten SRAM macros.

![Layout of the placed and routed block](doc/layout.png)

**Status: not signed off.** The sign-off command passes, and the open item stands in `signoff/pending` with its figure.

## Targets and results

Measured on run R05 (`runs/r05_signoff_pass.rst`): a clean checkout of commit 90b58fa built from an empty
build folder, then the whole sign-off and the project's own checks. Slow corner SS, 0.63 V, 100 C with 5% OCV;
hold also at FF. SRAM timing rests on typical-only models, so macro-path figures are estimates.

| Target | Limit | Measured | Checked by |
|---|---|---|---|
| Setup, func mode at 1.0 GHz, 30 ps uncertainty | slack >= 0 | +87.3 ps | sign-off slack |
| Hold, every corner, 8 ps uncertainty | slack >= 0 | +4.3 ps (FF) | sign-off slack |
| Scan shift mode at 100 MHz | slack >= 0 | setup +4.66 ns, hold +4.3 ps | sign-off slack |
| Core clock insertion delay, all sinks with macros | <= 350 ps | 331.8 ps | `scripts/clock_figures.tcl` |
| Core clock skew | <= 80 ps | 33.1 ps | `scripts/clock_figures.tcl` |
| Port budgets (400, 450, 550 ps, ring and scan 40%) | as stated | met; port registers within 14.8 ps of the mean | sign-off sdc, clocks |
| SLVT share of instances | <= 28% | 13.24% | `scripts/slvt_share.py` |
| Static IR drop per rail (8 and 6 mW macros) | <= 3% | 0.64% (4.0 mV) | sign-off ir |
| Starting utilization | 52% | 51.95% | `scripts/check_floorplan.py` |
| Outline | about 1.6:1 | core 272.916 x 170.640 um, die 277.236 x 174.960 um | frozen at RTL freeze |
| Signal layers M1 to M7, M8 and M9 power only | as stated | met | sign-off routing, floorplan check |
| Hit throughput | 100% | 100% | bench workload |
| Hit write latency | <= 9 cycles | 8 | bench workload |
| Layer RC against extraction (requirement 4) | 500 worst paths and each layer within 5% | layers within 1.4%; **135 of 500 paths beyond 5% (largest +10.3%)** | `scripts/rc_correlation.py` |
| Stage margins (requirement 5) | final slack no worse than each stage less its margin | met: losses 173, 99.9, 39.5 ps against margins 180, 120, 55 ps | `scripts/stage_margins.py` |
| DRC, LVS, router | clean | 0 violations, LVS pass, 0 router markers | sign-off drc, lvs, routing |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.93% and 99.49%; 28 of 30 and 20 of 20 | sign-off coverage, mutants |
| Size | about 50,000 placed instances (plan) | **70,771 placed cells** (58,095 synthesized, 17,560 flops) | sign-off placement, size |

The sign-off command gives SIGNOFF PASS on R05. The block is still not signed off, because one of the
project's own checks fails: the layer RC correlation misses on paths, and stands in `signoff/pending`.

Also open:

- The block is 40% larger than the plan's 50,000 placed instances (the locked ceiling is 100,000). The plan
  counted 14,500 flops, and the RTL holds 17,560, most of them tag state and the in-flight table.
  `COMPRESS_PIXELS` is 8, which came nearer the plan than 16.
- Two mutants survive (an SRAM enable held on while idle, and a bank read with no quad to take it). They add
  idle reads only, and no output the interface defines changes.
- The RTL assertions are held off while the synchronized reset is unknown, but in a two-state run from a
  random start they can fire in the first cycle, before the reset has acted. The bench, gate-level and mutant
  runs do not start that way.

The RTL is frozen at commit d8f5611 (ZROP specification, section RTL freeze).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | ZROP specification: function, pipeline, memories, clocks, floorplan, budgets |
| `doc/interface.rst` | ZROP interface: ports, registers, ring protocol, resets, what happens when requests meet |
| `doc/integration.rst` | ZROP integration notes: AXI fields, reset contract, ring use, port budgets |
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
| `make signoff` | Every level from a clean build to GDS, then the whole sign-off and the project's own checks |
| `make model` | The two Murphi models (outside CI; needs the Debian package rumur) |

`build/` is a link to a folder under `/var/cache`, made by hand, so that CI and release runs start empty.

# Comilla-ZROP

ZROP is the hierarchical-Z depth test unit of one shader cluster of a mobile GPU. It takes one 2x2 quad a
cycle from the rasterizer, rejects or trivially accepts it against 16-bit bounds of its 8x8 tile, resolves
the surviving quads per pixel against a 64-tile depth cache, and sends quads with coverage left to shader
dispatch. The cache fills from and writes back to the GPU L2 over a 256-bit AXI4 master, with
base-plus-delta compression. Configuration arrives on a daisy-chained register ring.

The block is built flat as one level, `zrop`, on ASAP7 at 1.0 GHz, with ten SRAM macros.

![Layout of the placed and routed block](doc/layout.png)

**Status: not signed off.** The open items stand in `signoff/pending`, each with its figure.

## Targets and results

@RESULTS@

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
| `make ci` | The test command: reference model tests, the bench with coverage and mutants, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off of the placed DEF, and the floorplan and scan check |
| `make layout` | RTL to routed GDS in `build/flow/final/` |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode |
| `make signoff` | Every level from a clean build to GDS, then the whole sign-off and the project's own checks |
| `make model` | The two Murphi models (outside CI; needs the Debian package rumur) |

`build/` is a link to a folder under `/var/cache`, made by hand, so that CI and release runs start empty.

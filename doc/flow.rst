================
ZROP layout flow
================

The flow takes ``zrop`` from its RTL to a routed, filled and extracted layout, the merged GDS and the hand-off
views. It is a chain of Tcl stages under make, with Python for the pin plan, the GDS merge and the checks. The
stage scripts keep to OpenROAD's commands and variables. Which tool runs each step is listed under ``tools/``,
and nothing outside that folder names one.


Stages
======

Before the layout, the technology set-up (``tech/setup.py``) writes ``build/tech/tech.tcl``, ``tracks.tcl``,
``layers.tcl`` and the cell lists from the installed kit and ``tech/cells.tsv``. Synthesis then writes
``build/synth/zrop.v`` from the RTL, the functional constraints, the technology set-up and the flow's layer
values.

From stage 2 on, each stage opens the database of the stage before it, and each saves its own as
``build/flow/STAGE.odb`` with a DEF beside it. Every stage reads ``flow/load.tcl``, ``flow/settings.tcl``,
``flow/checks.tcl`` and the technology set-up. Stages that time the design also read the functional constraints
and the layer values. From the clock tree on, ``flow/backend.tcl`` is read as well, and the timed stages write
the slack of every endpoint and the 500 worst paths to ``build/flow/reports`` for the margin checks.

===================  ==========================================================  =============================
Stage                Work                                                        Also reads, and writes
===================  ==========================================================  =============================
``1_floorplan``      Core from ``core_size``, or from utilization and aspect     netlist, ``reports/outline.txt``
                     ratio before it is frozen, rows and tracks
``2_macros``         Ten macros placed and fixed, strips kept free for hold
                     cells along each pin edge
``3_pins``           Pins by edge, AXI pins over the staging pair                ``flow/pins.py``
``4_taps``           Taps and end caps, rows under 14 um cut away
``5_pdn``            M1 and M2 rails, M5 to M9 straps, straps over the macros
``6_scan_swap``      Every flop swapped for its scan twin
``7_global_place``   Edge regions, timing-driven global placement, port          RTL unit list,
                     registers under their pins                                  ``reports/edge_regions.txt``
``8_scan_stitch``    Chains stitched by place, scan output gates, scan enable    ``8_scan_stitch.v``,
                     tree                                                        ``scan_chains.json``
``9_repair``         Port buffers, input delay cells, repair to the placement
                     margin
``10_detail_place``  Legal placement, timing at placement, cell counts           ``zrop.def``, ``zrop.v``
``11_cts``           Trunk from the southwest root to a centre tap, tree below,  ``reports/cts.txt``
                     macro clocks on its leaves, enable buffers, repair
``12_global_route``  Global route, which stops on overflow, repair, antenna      congestion reports
                     jumpers
``13_detail_route``  Detailed route and extraction                               ``13_detail_route.spef``
``14_fill``          Fill cells
``15_final``         Placement, supply, wiring, DRC and antenna checks,          ``final/zrop.def``, ``.v``,
                     extraction                                                  ``.spef``
``16_views``         One view a session from ``15_final.odb``                    ``views/``
``eco/eco.tcl``      Repair on the final database, touched nets routed again,    ``eco/zrop.odb``, ``.def``,
                     fill                                                        ``.v``, ``.spef``
===================  ==========================================================  =============================

``make layout`` builds through ``15_final`` and merges the GDS (``flow/merge_gds.py``). ``make views`` writes
the LEF, netlist, Liberty and SPEF for SS, TT and FF and the SDC of each mode, and ``make eco`` writes the ECO
layout beside the final one. The SPEF view is extracted by OpenRCX from the routed DEF with the kit's rules and
via resistance, as sign-off extracts the block, and the timing models are written from it. ``make flow-STAGE`` builds the chain up to that stage. The ECO reads the final
parasitics, or the sign-off run's own where ``ECO_SPEF_SS`` and ``ECO_SPEF_FF`` name them.

A stage is redone when the content of its inputs changes, not their dates. Its stamp in ``build/flow/stamps``
holds a hash of the stage script, the common files, the stage's own inputs, the stamp of the stage before and
the command line, which carries the thread count. The stamp is rewritten only when that hash changes, and the
database depends on the stamp. A change early in the chain therefore redoes every later stage, and a checkout
with new dates redoes nothing. The technology set-up and synthesis have stamps of their own. Synthesis reads the
layer values, so new values redo synthesis and the whole layout. To run one stage again on unchanged inputs we
touch its stamp, and the stages after it stay as they are.


Functional ECO
==============

After a release the RTL, bench, constraints and stages stay frozen, and a functional change is made on the
routed database. ECO 1 (``eco/eco1``) is the pattern for the next one:

1. The RTL and bench changes are patches, ``eco/eco1/rtl.patch`` and ``tb.patch``, which ``make eco1-copy``
   applies to a copy in ``build/eco1``. The bench patch is written from the specification, apart from the RTL
   patch.
2. ``make eco1-patch`` synthesizes the patched RTL with the frozen script, flattens it with the routed
   netlist's names (``eco/eco1/flatten.tcl``) and computes the change (``scripts/netlist_patch.py``). Every
   net of both netlists is simulated on random values of the registers, macro outputs and ports that they
   share. The register, macro and port inputs whose function differs are rebuilt from the patched netlist's
   cells, back to nets whose function the routed netlist already has, and cells left without a load are
   removed. The result is ``build/eco1/patch/change.tcl`` and a summary with the planned counts.
3. ``make eco1`` runs ``eco/eco1/eco.tcl`` on ``15_final.odb``. New cells start at the mean position of what they
   connect and are legalized with every other cell locked. The touched nets are routed globally, the new cells
   alone are sized on those routes, and one detailed route, fill, checks and extraction follow.
4. ``signoff/zrop_eco1.toml`` signs the result off with the same limits, a ``[frozen]`` table against the
   1.0 DEF and goals on the counts of the change, set from the planned counts before the layout change is
   run. ``make eco1-own-checks`` and ``make eco1-views`` give the project's layout checks and the hand-off
   views of the ECO layout.

The change is proved by sign-off's ``equiv`` (against the patched synthesis) and ``rtl`` (against the patched
RTL), so a wrong match of the random simulation shows there. Sign-off counts the nets of removed cells as
rerouted, and the router also reroutes some neighbours of the touched nets (40 in R10).


Settings
========

Settings are grouped by stage in ``flow/settings.tcl`` (every stage, and through detailed placement) and
``flow/backend.tcl`` (clock tree on). The per-layer R and C stand alone in ``flow/layer_rc.tcl``. These are
the values that belong to this block:

=================  =========================================================  ========================
Stage              Settings                                                   Values
=================  =========================================================  ========================
All                ``threads``                                                8
Floorplan          ``utilization``, ``aspect_ratio``                          0.52, 1.6
                   ``core_size`` (frozen at RTL freeze)                       272.916 x 170.640 um
Macros             ``macro_halo``, ``port_strip``, ``pair_channel``           2, 16, 20 um
                   ``pair_gap``, ``west_strip``, ``east_strip``               1, 17, 17 um
                   ``hold_cells_per_pin``, ``hold_strip_width``               5, 3 um
Pins               order and edges in ``flow/pins.py``, ``axi_pin_flank``     30 um
Power grid         strap width, spacing and pitch of M5 to M9, macro straps   from the IR-drop run
Scan               ``scan_chains``, ``scan_ring_chain``                       0 to 14, ring chain 15
Global placement   ``edge_region_depth``, ``edge_region_fill``                12 um, 0.5
                   ``south_units``, ``east_units``                            ring and reset south,
                                                                              dispatch east
                   ``place_density``, ``clock_gate_advance``                  0.62, 60 ps
Repair             ``setup_margin`` (placement), ``max_utilization``          180 ps, 80%
Clock tree         ``clock_trunk_layers``, ``clock_trunk_spacing``            M6 to M7, 120 um
                   ``clock_leaf_fanout``, ``clock_max_skew``                  24, 40 ps
                   ``enable_wire_limit``                                      30 um
                   ``cts_setup_margin``, ``backend_hold_margin``              140, 3 ps
Global route       ``route_setup_margin``, ``route_hold_margin``              55, 12 ps
                   ``route_adjustments``                                      0.30 on M2 to 0.15 on M7
Detailed route     ``route_iterations``                                       64
Wire estimates     ``flow/layer_rc.tcl``                                      M2 to M7 and V1 to V6
=================  =========================================================  ========================

The technology set-up gives the rest, in ``build/tech/tech.tcl`` and the files beside it. ``tech/setup.py``
derives them from the kit and only tightens it, and ``tech/cells.tsv`` gives every cell list with a reason for
each entry.

- library sets for SS, TT and FF, the cell and macro LEF and GDS, with each corner's voltage and temperature
- the don't-use lists of layout and of synthesis
- clock buffers (SLVT BUFx4 to BUFx16f) and clock gates (ICGx1 to ICGx4), from which the clock tree settings
  pick their cells by name
- hold buffers (HB1xp67 to HB4xp67), tie, fill and tap cells
- routing layers (signals M2 to M7, clock M4 to M7, M8 and M9 for power only) and tracks

A few values in ``flow/settings.tcl`` are facts of the kit rather than choices: the site and its width, the rail
pair of 0.54 um, the rail width, the tap distance, the M8 and M9 sheet resistance and the extraction rules. A new
block on ASAP7 keeps them.


Deriving a new block's settings
===============================

Outline
-------

We fix the outline as the ZROP specification, section Floorplan, describes. Until RTL freeze ``core_size`` is
left empty, and stage 1 sizes the core from ``utilization`` and ``aspect_ratio`` over the cell and macro area of
the netlist, counting each flop as its scan twin. It rounds the height to whole rail pairs and the width to whole
sites and writes the result to ``build/flow/reports/outline.txt``. ``make flow-utilization`` gives the starting
utilization on the scan-swapped database. At RTL freeze that core goes into ``core_size``, and from then on the
floorplan check holds each run to a utilization within one percentage point of the target and to the aspect
ratio within 0.05.

Macro places, the pin plan, the port strip and the edge regions follow the block's own data flow. The same
section of the ZROP specification gives the reasons for ours.

Stage margins
-------------

Placement, the clock tree and global routing each repair to a setup margin, so that the slack that a stage
reports is still there in the extracted final layout. On the first complete runs ``make
build/flow/reports/stage_margins.txt`` (``scripts/stage_margins.py``) takes the 500 worst endpoints of the
final stage and prints, for each earlier stage, the worst loss of slack from that stage to the final layout.
The margin is that loss, rounded up, over the runs so far. It is written into ``setup_margin``,
``cts_setup_margin`` or ``route_setup_margin`` with the loss in the comment above it. A new margin changes what
repair does, so we run again until the check passes on an unchanged flow. An endpoint missing from an earlier
stage's table fails the check.

Layer values
------------

A new block starts from our ``flow/layer_rc.tcl``. On its first routed database, ``make
build/flow/reports/rc_correlation.txt`` (``scripts/rc_correlation.py``) extracts the layout with OpenRCX and
compares it with the flow's estimates. It holds the data path delay of each of the 500 worst setup paths and
the wire capacitance of each layer to within 5%. It also writes ``build/flow/rc_correlation/layer_rc_fitted.tcl``,
with each layer's capacitance per micron from the extracted segments and its resistance from a least-squares
fit over routed lengths and vias. Copying that file over ``flow/layer_rc.tcl`` adopts it.

When paths fail, the check lists the nets that carry the added delay, with routed and global lengths, vias, R,
C and sink slew, the extracted figure first. On this block it showed that the gap was capacitance and not
resistance (run record R07, Layer RC: where the estimate parts, sections Diagnosis and Left open). About half
came from global routing laying nets 5 to 50% longer than the router, and half from nets whose extracted
capacitance per micron lay well under their layer's mean (0.12 to 0.14 fF/um on long M6 and M7 nets, against
0.17 to 0.18). Over all nets the estimate was 7% high, so the layer values were right on average, and the
error sat on a few structures. We changed those structures in the floorplan and kept the values, because a
refit would have raised estimates that were already high on the failing paths. One value per layer cannot
follow nets whose capacitance per micron differs from the mean by 30 to 50%, such as the wires of a crowded port
strip, where the router takes detours that global routing does not. A new block should read that diagnosis
before it refits.


Checks
======

CI runs ``.ci/run``, which calls ``make tools-check ci``. ``make ci`` runs, in this order:

- ``model-test``, the reference model's tests
- ``mutants``, the sign-off command's lock, design, bench, coverage and mutant checks
- ``flow-ci``, stages 1 to 8 and then the floorplan and scan check (``scripts/check_floorplan.py``) on
  ``8_scan_stitch.def``
- ``equivalence-ci``, which proves ``8_scan_stitch.v`` equal to the RTL
- ``early``, the sign-off command's early run on ``8_scan_stitch.def``

The stages check as they go. A constraint that matches nothing, an unconstrained endpoint, a macro that is not
fixed or stands outside the core or in a wrong orientation, an unconnected supply, a port without a pin and a
flop without a scan twin each stop the stage that meets them.

``make signoff`` builds ``layout`` and ``views``, runs the sign-off command on ``signoff/zrop.toml`` into
``build/signoff/zrop`` and then ``make own-checks``. Every check runs, and the target fails if any does.

=================  ==============================================  ================================================
Target             Script                                          Holds
=================  ==============================================  ================================================
``layout-checks``  ``scripts/clock_figures.tcl``                   insertion delay, skew, port registers near the
                                                                   mean clock arrival
                   ``scripts/slvt_share.py``                       SLVT share of instances
                   ``scripts/rc_correlation.py``                   layer RC against extraction
                   ``scripts/stage_margins.py``                    stage margins
``flow-check``     ``scripts/check_floorplan.py --legal``          utilization, keep-outs, pin sides, macro
                                                                   orientation, chains, routing layers
``scan-shift``     ``scripts/scan_shift.py``                       shift through every chain of the final netlist
``reset-xcheck``   ``scripts/reset_xcheck.py``                     no control output unknown after reset, in RTL
                                                                   and final netlist
=================  ==============================================  ================================================

Each own check must be seen to fail. The ``[[fault]]`` entries of ``signoff/zrop.toml`` plant a fault, by a
script or a patch in ``tests/cases/faults/``, in a copy of the project and its build, and run the check there. It
must pass on a clean copy and fail on the faulty one with the entry's message. The twelve entries cover the
floorplan and scan check, the scan shift and reset simulations, the stage margins, the SLVT share, the clock
figures and the stage checks of macros, supplies and constraints. A copy keeps only the small built files, so
an entry lists the large ones that its check reads. The entries for the stage checks run a stage again by
touching its stamp. A miss that is not yet fixed stands in ``signoff/pending`` with its figure.


Run times
=========

The table gives the wall time of each step of run R08. The layout stages ran at 8 threads and synthesis at 4,
as the flow settings and the synthesis script pin them. Each figure is taken from the file times of the
step's log, from its creation to its last write. For the technology set-up, which writes no log, it runs from
its stamp to ``tech.tcl``. The last row is the wall time of ``make signoff`` once the layout was built.
The ECO stage was not timed.

==========================================  ========
Run R08                                     Time (s)
==========================================  ========
Technology set-up                                9.4
Synthesis                                       19.3
``1_floorplan``                                  0.3
``2_macros``                                     0.1
``3_pins``                                       0.5
``4_taps``                                       0.1
``5_pdn``                                        0.4
``6_scan_swap``                                  0.3
``7_global_place``                              10.3
``8_scan_stitch``                                1.6
``9_repair``                                     9.9
``10_detail_place``                              1.9
``11_cts``                                       9.9
``12_global_route``                             10.2
``13_detail_route``                             19.3
``14_fill``                                      0.9
``15_final``                                     6.4
Stages 1 to 15                                  72.6
GDS merge                                        6.1
Layout picture                                   3.6
Own layout checks                              120.5
Layer RC check, within them                    113.4
Extraction, within the layer RC check           78.8
Hand-off views                                  24.4
View load check and port budgets               217.2
``make signoff`` after the layout             1701.4
==========================================  ========

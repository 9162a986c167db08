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
via resistance, as sign-off extracts the block, and the timing models are written from it. ``make
flow-STAGE`` builds the chain up to that stage. The ECO reads the final parasitics, or the sign-off run's own
where ``ECO_SPEF_SS`` and ``ECO_SPEF_FF`` name them. It repairs slew and capacitance (the scan trees included,
as every stage does), then setup, and hold only where hold misses, since the router's hold repair also pads
endpoints that meet hold narrowly, and on a routed database those buffers cost setup at the macro pins. A
level that sets ``RECOVERY_BASE=eco`` takes the ECO layout as the base of its recovery, with its own views
and stage margins (``reports/eco_stage_margins.txt``).

A stage is redone when the content of its inputs changes, not their dates. Its stamp in ``build/flow/stamps``
holds a hash of the stage script, the common files, the stage's own inputs, the stamp of the stage before and
the command line, which carries the thread count. The stamp is rewritten only when that hash changes, and the
database depends on the stamp. A change early in the chain therefore redoes every later stage, and a checkout
with new dates redoes nothing. The technology set-up and synthesis have stamps of their own. Synthesis reads the
layer values, so new values redo synthesis and the whole layout. To run one stage again on unchanged inputs we
touch its stamp, and the stages after it stay as they are.


Functional ECO
==============

After a release the RTL, bench, constraints and stages of ``zrop`` stay frozen, so that ``zrop`` rebuilds as
released. A functional change is an ECO whose RTL and bench changes are patches in ``eco/``, applied in order to
a copy. ECO 3 (``eco/eco3``) is the pattern for the next one:

1. The changes are ``eco/eco3/rtl.patch`` and ``tb.patch``, and a timing patch of the dispatch credit count,
   ``credit_count.patch`` (ZROP specification, section Speed grade zrop_1100). ``make eco3-copy`` copies the
   frozen RTL and bench to ``build/eco3`` and applies ECO 1's two patches and then ECO 3's
   (``eco/eco3/eco3.mk``). The bench patch is written from the specification, apart from the RTL patch.
2. ``make eco3-bench`` and ``make eco3-mutants`` run the patched bench on the patched RTL, the latter with
   coverage and mutants, as sign-off judges them.
3. Each delivered level synthesizes the copy and lays it out again with its own rules, the leakage recovery
   last (section Derived levels), and its sign-off proves the final netlist against the patched RTL.

ECO 1 was made on the routed database of release 1.0 instead, and gave the level ``zrop_eco1``. Its synthesis of
the patched RTL was flattened with the routed netlist's names (``eco/eco1/flatten.tcl``), and the change was
found by simulating both netlists on random values of the registers, macro outputs and ports that they share
(``scripts/netlist_patch.py``). ``eco/eco1/eco.tcl`` then placed the new cells on ``15_final.odb`` with every
other cell locked and routed the touched nets again. These scripts, ``eco/eco1/eco1.mk`` and the recovery's
table of ECO 1's changed endpoints (``eco/eco2/changed_endpoints.py``) stay in the tree outside the build and
CI, and run at commit a535dcc. ECO 1's two patches still apply, under ECO 3's copy.


Leakage recovery
================

Neither flow gives a cell back the slack that it does not need: synthesis maps on LVT, repair reaches for SLVT
where timing needs it, and nothing after routing trades spare slack for leakage. The three flavours of every
cell in the kit share one footprint and one pin layout, so a cell can change flavour on the routed database
with no cell moved and no wire changed. ECO 2 (``eco/eco2``) does that as a script on a routed database. It is
the last stage of each delivered level, on the level's own ``15_final.odb``, called the base below. A level
passes ``RECOVERY_LEVEL`` with its name, and the recovered layout then lies in ``build/LEVEL/layout``. The
rules are reached through the level forwarding of section Derived levels, so ``make zrop_eco2-eco2``, ``make
zrop_1100-eco2`` and ``make zrop_compact-eco2`` make the three levels, and each step below takes the same
prefix.

1. ``make eco2-guard`` times the base layout twice on sign-off's extraction, the OpenRCX view of the base
   (``views/rc/zrop.spef``, equal to sign-off's own but for its header), once as extracted and once with
   every resistance and capacitance raised by ``guard_wire_factor`` and the coupling capacitance counted at
   ``guard_miller_factor`` (``eco/eco2/guard.tcl``, ``scale_spef.py``), and writes each endpoint's loss.
2. ``make eco2`` runs ``eco/eco2/eco2.tcl`` on the base database. It times both modes in one session, setup at SS
   and hold at FF, on the flow's extraction of the base, with a second scene at SS on sign-off's, and sets a floor
   for each endpoint (below). Candidates are data-path cells with a slower master of the same footprint: SLVT to
   RVT or LVT, LVT to RVT. Clock-tree cells, clock gates, macros, taps, ties, fill and the flops of ``zrop_sync``
   and ``zrop_reset_sync`` are never candidates (``scripts/cell_classes.tcl``). Moves are ordered by leakage saved
   per ps of estimated delay, the kit's state-averaged leakage over the cell's own delay times the flavours' delay
   ratio, and taken 1,000 at a time. After each batch every endpoint is timed again, and the swapped cells on the
   paths of endpoints under their floor are put back, then their neighbours on those paths' nets, then the cells
   of the endpoint's 200 worst paths, until none is under. A batch that still fails after 12 rounds is put back
   whole and tried again later 100 at a time. SLVT cells that could not take RVT then try LVT. Fill is removed and
   placed again, since it takes the flavour of the cell to its left, and the layout is extracted and its endpoint
   table written for the stage margin check.
3. ``signoff/zrop_eco2.toml`` and ``signoff/zrop_1100_eco2.toml`` sign the recovered layout off on the level's
   limits, with a ``[frozen]`` table against the base DEF (``build/LEVEL/flow/final/zrop.def``) and goals of no
   cell added, removed or moved, no net rerouted and power on the workload not above the base's. Sign-off's
   ``frozen`` check reads a change of master as a resized cell, not a moved one, so the swapped cells need no
   ``except`` entry, and ``cells_resized`` gives their number. ``signoff/zrop_compact.toml`` signs the compact
   level's recovered layout off on its own limits.
4. ``make eco2-own-checks`` runs the level's own checks on the new layout and netlist, the swap check
   (``scripts/check_swaps.py``: no clock-tree cell, clock gate, synchronizer flop or physical cell swapped, every
   swap a slower flavour of the same cell, no cell moved, every fill run of its left neighbour's flavour) and the
   stage margin check of the recovered endpoint table against the level's own stages. Each level's
   ``LEVEL-checks`` target runs it after the stage margin check of the base. ``make eco2-views`` writes the
   hand-off views, and ``make eco2-leakage`` gives the leakage from the power tool at SS and TT, by flavour, class
   and unit, on the base and on the new layout (``scripts/leakage.tcl``).

Floors
------

A swap stands only if every endpoint keeps, in both modes:

- setup slack at SS at or above its guard, on sign-off's extraction,
- hold slack at FF at or above zero,
- no new slew, capacitance or fanout violation,
- setup slack at or above each earlier stage's slack less that stage's margin, from the endpoint tables of
  the level's own run up to the base (placement, clock tree and global route, with 0.5 ps to spare). This is
  requirement 5 on the same timer and tables that the stage margin check reads.

An endpoint that the base layout already has under its floor may lose at most 0.5 ps, which swaps far from
its paths take through edge rates and clock leaves.

The guard is held on sign-off's extraction and the stage floors on the flow's. Run R23 found that the flow's
timer gives sign-off's slack within about 1 ps when both read the same file, but that the router's
extraction carries 8.1% more net capacitance than OpenRCX's, which moved the flow's slack by up to 25 ps.
With the guard on the flow's extraction the recovery spent slack that sign-off then did not see, and
``zrop_1100_eco2`` lost 3.2 ps of sign-off's worst slack (release 1.4). The stage margin check reads the
flow's tables, so requirement 5 stays on the flow's extraction. The recovery's sessions also time gate inputs
that carry one net one at a time, as sign-off does (``tools/timer.tcl``). The flow's extraction is read
scene by scene there, because a file read without a scene replaces the parasitics of every scene.

The guard
---------

Sign-off times one nominal extraction at every corner, counts coupling capacitance as grounded and has only
typical views of the macros, derated by 10%. The guard covers what that leaves out, for three classes of
endpoint: registers and ports, endpoints that a macro output reaches (macro reads), and macro input pins
(macro writes).

- Wire corner. The kit has one set of extraction rules. We take 10% on every resistance and capacitance for
  the slow interconnect corner that it lacks.
- Crosstalk. An aggressor that switches the other way at the same time counts its coupling twice, one that
  is quiet counts it once. We count every coupling at 1.5 times, since few of a net's neighbours switch the
  other way inside its window.
- Each class's guard is the largest loss of its 500 worst endpoints on the base layout under both, and each
  endpoint keeps at least its own loss.
- Macro models. The kit's LVT cells are 1.35 times slower at SS than at TT (mean over INVx1, INVx2, BUFx2,
  BUFx4, NAND2xp5, NOR2xp33, AND2x2 and XOR2xp5 at the middle of their tables). A typical view of a macro read
  of 218 ps, derated by 10%, stands for about 294 ps at SS, so macro reads add 55 ps. A setup time of 55 ps
  stands for about 74 ps, so macro writes add 20 ps.

=================  ==================  ==================  ==================
Class              ``zrop_eco2``       ``zrop_1100_eco2``  ``zrop_compact``
=================  ==================  ==================  ==================
Registers, ports   143.7 ps            83.3 ps             109.3 ps
Macro reads        204.0 + 55 ps       136.2 + 55 ps       211.0 + 55 ps
Macro writes       198.7 + 20 ps       156.6 + 20 ps       169.0 + 20 ps
=================  ==================  ==================  ==================

These are the losses measured on the OpenRCX views of the bases laid out before ECO 3: the routed layouts of
``zrop_eco1`` and ``zrop_1100`` (run R26) and the compact level's first layout (run R25). On the flow's extraction
the first two were 129.6, 179.7 and 171.1 ps and 66.9, 110.6 and 127.4 ps (run R18). OpenRCX gives more coupling
capacitance (72.5 against 49.9 pF on ``zrop_eco1``), which the Miller factor multiplies, so every guard grew. The
worst paths of the 1.1 GHz layout lose less on slow wires than those of the 1.0 GHz layout, so its guard is the
smaller.

For the next block
------------------

The recovery needs only a routed database with its extraction, the endpoint tables of the run that made it
and the flow's margins. The settings are in ``eco/eco2/settings.tcl``: the wire and Miller factors, the
macro terms (from the block's own macro models and the kit's SS to TT ratio), the batch size and the rounds.
A block whose macros have slow-corner views drops the macro terms. Clock cells stay as they are, so a block
whose leakage lies mostly in its clock tree gains little.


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
                   ``scan_tree_repair``                                       0 (1 on every later level)
Clock tree         ``clock_trunk_layers``, ``clock_trunk_spacing``            M6 to M7, 120 um
                   ``clock_leaf_fanout``, ``clock_max_skew``                  24, 40 ps
                   ``enable_wire_limit``                                      30 um
                   ``cts_setup_margin``, ``backend_hold_margin``              140, 3 ps
Global route       ``route_setup_margin``, ``route_hold_margin``              70, 12 ps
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

A derivative outline
--------------------

A derivative of a released block on another outline, such as ``zrop_compact``, is a level of its own
(section Derived levels) whose overlay sets ``utilization`` and empties ``core_size``. Stage 1 then sizes the
core from the level's own scan-ready netlist, as above, and the core that it reports goes into the overlay's
``core_size`` before the first layout. From then on the floorplan check holds the level to its own target,
and a fault that grows the start outline back (``start_outline_grown``) shows that it does.

The block's floorplan rules are written against widths in the settings (``west_strip``, ``east_strip``,
``pair_channel``, ``port_strip``, ``macro_halo``), so a smaller outline first tries other widths. The macro
script stops where a strip would hold rows too narrow for taps. Where a width alone does not serve, a rule of
its own is added to the stage, set only by the level's overlay, and the block's output of that stage must stay
byte for byte as it was (``west_pins_above_row``, which stage 3 of ``zrop`` and ``zrop_1100`` rebuilt
unchanged). ``make LEVEL-floorplan-regions`` (``scripts/floorplan_regions.py``) gives the rows and the cell
area of each unit in every strip, channel and band of the routed layout, against which the regions of a new
floorplan are judged. Each floorplan is judged at placement and global route before it is routed.

A next block that makes a derivative sets, in this order:

1. ``utilization`` and an empty ``core_size``, then ``core_size`` from stage 1's report.
2. The widths that let the macro script place every macro with rows for taps, and a rule of its own only
   where the data flow asks for one.
3. The clock tree cells and stage margins from its own routed database, before the leakage recovery, which
   only reads them.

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

A margin is not cut down to the loss without a run that confirms it. Repair works to the margin, so a lower
margin leaves paths short that later stages then lose more on. On ``zrop_1100`` margins cut to the losses plus
10 ps lost more at the clock gate enables than the block's margins did (ZROP specification, section Speed grade
zrop_1100, Stage margins).

Layer values
------------

A new block starts from our ``flow/layer_rc.tcl``. On its first routed database, ``make
build/flow/reports/rc_correlation.txt`` (``scripts/rc_correlation.py``) extracts the layout with OpenRCX,
removes the detailed wires and routes the placement again globally with the flow's settings and layer values,
which gives the estimate that the flow works with before routing. It then holds two figures to within 5%:

- the data path delay of each of the 500 worst setup paths, estimated against extracted
- the wire capacitance of each layer over the signal nets, on every layer with at least 1% of the wire. The
  estimate's share of a layer is what its parasitics gain when that layer's value is doubled. Extracted
  capacitance goes to the layers of the wire segments that carry it, which are told apart by their
  resistance per micron.

The check writes two sets of values in the flow's form into ``build/flow/rc_correlation``.
``layer_rc_fitted.tcl`` has each layer's capacitance per micron of routed wire and a least-squares fit of
resistance over routed lengths and vias. ``layer_rc_estimate.tcl`` scales every layer's capacitance of that
set by one factor, so that the estimate's total on the global routes meets the extracted total. A new block
should adopt the second, because the values must fit what the estimate sees and not the router's wire. A level
adopts values by naming their file as its ``layer_rc_file``. ``make rc-correlation-again`` repeats the
comparison alone on the extraction that the check keeps, with the values as they now stand, and
``RC_JUDGE`` names the half or the layers that decide.

When paths fail, the check lists the nets that carry the added delay, with routed and global lengths, vias, R,
C and sink slew, the extracted figure first. Its global lengths come from the router's per-net report of the
global route, which adds one gcell (0.57 um) to every wire, so short nets look longer there, and the split of
the added delay between longer wire and capacitance per micron counts that padding as length.

Diagnosis on this block
~~~~~~~~~~~~~~~~~~~~~~~

``make rc-diagnosis`` (``scripts/rc_diagnosis.py``, and ``LEVEL-rc-diagnosis`` on a derived level)
works on the check's kept work folder. It splits each net's capacitance error into the wire of the estimate's
global route against the router's, the wire that the estimate adds to its global route, the estimate's layers
against the router's, the flow's value against the layout's extracted mean, and the net's own capacitance per
um against that mean. It then times the check's paths again on estimates that lose one part or several, and
splits each layer's routed wire by what the global route that the router followed held in the same gcell.

On the three released layouts (run R16) the misses are capacitance alone: with each net's extracted
capacitance the estimate puts every path within 4.1% of extraction. Two parts carry them, and layer
assignment is not one of them:

- The estimate lays 9% more wire than its own global route, while that global route lays 1% less than the
  router. The parasitics estimate adds the wire when it builds its trees on the global routes, most of it on
  M2 (26%) and M6 (17%).
- Long nets have an extracted capacitance per um well under their layer's mean (0.12 to 0.15 fF/um on M6 and
  M7, against 0.17 to 0.19), such as the wires of a crowded port strip.

Without the added wire 34 paths of ``zrop`` stay beyond 5%, and without the nets' own capacitance per um 18,
so one value per layer, even with one common factor, cannot pass the path half on this block. The estimate
with the router's layers is worse on every level. The earlier reading of R07, that global routing lays the
failing nets 5 to 50% longer, came from the router's padded length report, and the 7% excess of the estimate
is the added wire. On ``zrop`` with the block's values:

=====  =============================  =========================  ================================
Layer  Global route, routed wire = 1  Estimate, routed wire = 1  Estimated capacitance, extracted
=====  =============================  =========================  ================================
M2     0.88                           1.09                       +8.65%
M3     1.06                           1.12                       +10.78%
M4     0.98                           1.06                       +5.42%
M5     0.84                           0.86                       -15.91%
M6     1.04                           1.21                       +20.26%
M7     1.24                           1.23                       +17.72%
All    0.99                           1.08                       +7.22%
=====  =============================  =========================  ================================

M5 and M7 miss by the global route's layer use and M2 and M6 by the added wire. The router lays about 40% of
the wire in gcells where its global route had the net on another layer only, in both directions, and routing
without timing leaves that share and M5 as they are. Global routing capacity per layer moved the global route by under three
points and M5 not at all, while taking capacity from M7 cost 31 ps of setup on the AXI inputs at 1.1 GHz
(R16, trials T3 and T4). An estimate from gcell centres moves the added wire to M2 and was worse.

The floorplan changes that R07 made at the crowded structures stand on their measured effect, which took the
paths beyond 5% from 135 on R05 to between 38 and 67 on later layouts. On layouts of one placement the count
spreads by a factor of four (4 to 16 over four layouts of ``zrop_1100`` in R16), so a single layout does not
show a change of a few paths.

Values fitted on ``zrop`` take it from 62 paths beyond 5% (largest +11.31%) to 8 when the comparison is run
again on that layout, and ``zrop_eco1`` from 38 to 5 (run R13). Both figures are in-sample, since the values
were fitted on the layout that they are judged on, and say nothing of what the values give on a new layout of
the block. On a new layout of ``zrop_1100`` the level's values (the fitted ones with capacitance times 0.9302)
gave 45 paths beyond 5% (run R11), and 12 on the release layout (R13), against 60 with the block's values on
the first. The factor takes out most of the added wire on average. The router's own estimate from the kit's
extraction rules gave 61 paths beyond 5% on that new layout, which is worse.

Derived levels
==============

A derived level is the block built again beside ``zrop``, with other constraints, settings or function, while
``zrop`` keeps rebuilding exactly as released. The three delivered levels are derived levels with the function
of ECO 3, each laid out from its netlist with the leakage recovery as its last stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Make prefix
     - Clock
     - Floorplan
     - Overlay
     - Flow, final layout
   * - ``zrop_eco2``
     - ``zrop_eco2-``
     - 1.0 GHz
     - the block's
     - ``flow/zrop_eco2/settings.tcl``
     - ``build/zrop_eco2/flow``, ``build/zrop_eco2/layout``
   * - ``zrop_1100_eco2``
     - ``zrop_1100-``
     - 0.908 ns
     - the block's
     - ``flow/zrop_1100/settings.tcl``
     - ``build/zrop_1100/flow``, ``build/zrop_1100_eco2/layout``
   * - ``zrop_compact``
     - ``zrop_compact-``
     - 1.0 GHz
     - its own, at 60%
     - ``flow/zrop_compact/settings.tcl``
     - ``build/zrop_compact/flow``, ``build/zrop_compact/layout``

``zrop_eco2`` and ``zrop_compact`` share one netlist, synthesized in ``build/zrop_eco2/synth`` from the same RTL
and constraints, and the 1.1 GHz grade synthesizes its own at its period. The levels ``zrop_eco1`` and
``zrop_1100`` that releases 1.1 and 1.2 signed off have left the build with their sign-off configurations, and
run at commit a535dcc. The name ``zrop_1100`` now stands for the 1.1 GHz grade's flow before its recovery.

The 1.1 GHz grade's routed database kept three slew misses on write data drivers of ``stage_evict``, which no
stage after detailed routing repairs, so the grade runs the ECO round on it and recovers from that layout
(``RECOVERY_BASE=eco``, run R28). The other two levels had no electrical miss on their routed databases.

A level is made of four pieces, here those of the 1.1 GHz grade:

- ``flow/zrop_1100/level.mk``, which the Makefile includes. ``make zrop_1100-TARGET`` runs the block's
  ``TARGET`` again in a recursive make with the level's variables: the build folder ``build/zrop_1100``, the
  patched RTL that ECO 3 copies to ``build/eco3/rtl`` and the level's own synthesis of it, its SDC, its
  overlay, its sign-off configuration and ``RECOVERY_LEVEL=zrop_1100_eco2``, which makes the leakage recovery
  its last stage. Every block target works this way (``synth``, ``flow-ci``, ``layout``, ``views``, ``eco2``
  and the rest). The file also writes ``build/zrop_1100/design.json`` from ECO 3's, with the period and target
  of ``clk`` at 0.908 ns, which the bench runs at, and holds the level's CI target and its own checks
  (``zrop_1100_eco2-checks``).
- ``constraints/zrop_1100/``, one SDC a mode. ``zrop_func.sdc`` sets ``core_period`` to 908 and keeps the
  port budgets, and each file sources the block's from the folder above, so that clocks, ports and
  exceptions stay the block's. The view rules copy these files without ``set_driving_cell`` into the views'
  SDC folder under the same relative paths, so that their ``source`` lines still find the block's files. The
  other two levels keep the block's constraints and have no such folder.
- ``flow/zrop_1100/settings.tcl``, the overlay. ``FLOW_OVERLAY`` names it, and ``flow/overlay.tcl`` reads it
  after ``flow/settings.tcl`` (from ``flow/load.tcl``) and again at the end of ``flow/backend.tcl``, so its
  ``set`` lines win over both. A setting that names a file stays relative to ``flow/``, also in the overlay
  (``set layer_rc_file zrop_1100/layer_rc.tcl``). The overlay and every Tcl file beside it are inputs of every
  stage stamp, so a change there redoes the level's stages and none of the block's.
- ``signoff/zrop_1100_eco2.toml``, which includes the grade's locked limits, adds no limit of its own, and
  names the level's design file, SDC, recovered layout and the ``[frozen]`` table of the recovery.

The overlay of ``zrop_1100`` sets these. The ZROP specification, section Speed grade zrop_1100, gives the
reasons.

=======================================================  ====================  ================================
Setting                                                  Block                 ``zrop_1100``
=======================================================  ====================  ================================
``layer_rc_file``                                        ``layer_rc.tcl``      ``zrop_1100/layer_rc.tcl``
``input_delay_cell``                                     HB2xp67               HB3xp67
``setup_margin``, ``cts_setup_margin``,                  180, 140, 70 ps       the same, set again from the
``route_setup_margin``                                                         level's runs
``macro_hold_room``                                                            100 ps
``repair_hold``                                          plain hold repair     hold repair beside the macros
                                                                               (``flow/zrop_1100/hold_repair.tcl``)
``scan_tree_repair``                                     0                     1
=======================================================  ====================  ================================

A level may change what follows from its period or function: its constraints, its setting values, its layer
values and the procedures that the stages call for it. It keeps the block's stage scripts, and ``zrop_eco2``
and ``zrop_1100`` also keep the outline, macro places, pins, clock root and power grid of 1.0. Where a stage
must behave differently for a level, not just take another value, the stage calls a procedure that
``flow/load.tcl`` defines with the block's behaviour and the overlay replaces. ``repair_hold``, which
placement repair, the clock tree and global routing call, is the one so far. A change to a block file that a
level needs must leave the block's output as it was. The record runs R12 and R13, clean checkouts built from
empty folders, wrote the netlist and LEF views of ``zrop`` and ``zrop_eco1`` with the hashes of releases 1.0
and 1.1.

Scan enable and test mode trees
-------------------------------

The functional constraints hold ``scan_en`` and ``test_mode`` at 0 in every stage, so a plain
``repair_design`` sees their trees as constant nets and repairs no slew or capacitance on them, while sign-off
judges both. On the 1.1 GHz grade's first record run a BUFx2 of the scan enable tree reached 0.42 ns against
the 0.32 ns limit (run R12). ``repair_electrical`` in ``flow/load.tcl`` therefore runs ``repair_design`` a
second time with both ports free when ``scan_tree_repair`` is 1. ``flow/settings.tcl`` sets it to 0, because
the released ``zrop`` keeps its layout, so that level rests on sign-off alone for these nets. Every later level
sets it to 1 in its overlay, and the three delivered levels do.

A new level
-----------

A next speed grade, or a derived level of another block, is added in the same way:

1. ``constraints/LEVEL/`` with one SDC a mode, which sets what differs and sources the block's file, where the
   constraints differ.
2. ``flow/LEVEL/settings.tcl`` with the ``set`` lines that differ, ``set scan_tree_repair 1`` among them, and
   any file that they name in ``flow/LEVEL/``. Stage margins and layer values are then set from the level's
   own runs, as section Deriving a new block's settings describes.
3. ``flow/LEVEL/level.mk`` on the pattern of ``zrop_eco2``'s or ``zrop_1100``'s, with ``RECOVERY_LEVEL`` when
   the leakage recovery is its last stage, an ``-include`` line for it in the Makefile, its CI target in
   ``ci`` and its sign-off, own checks and view checks in ``signoff``.
4. ``signoff/LEVEL.toml`` with the level's locked limits, and a ``[[fault]]`` for each own check that the
   level changes.

The compact level
-----------------

``zrop_compact`` is the block at 1.0 GHz with the function of ECO 3 on an outline for 60% starting utilization
(ZROP specification, section Die-cost derivative zrop_compact). It keeps the block's constraints and lays out
the netlist of ``zrop_eco2``. ``make zrop_compact-eco2`` writes the recovered layout to
``build/zrop_compact/layout/``, which ``signoff/zrop_compact.toml`` names, and ``make zrop_compact-checks``
runs the stage margin check on the routed database before the recovery and every own check of the recovery
on the final layout. Its overlay sets these:

=======================================================  ====================  ================================
Setting                                                  Block                 ``zrop_compact``
=======================================================  ====================  ================================
``utilization``, ``core_size``                           0.52, 272.916 x       0.60, 254.016 x 158.760 um
                                                         170.640 um
``west_strip``                                           17 um                 0, ``hiz0`` flush with the west
                                                                               edge
``port_strip``                                           16 um                 11.96 um
``west_pins_above_row``                                                        1, rasterizer pins above the row
``clock_tree_cells``                                     BUFx4, BUFx8, BUFx12  BUFx8, BUFx12
``cts_setup_margin``                                     140 ps                160 ps
``input_delay_cell``                                     HB2xp67               HB3xp67
``scan_tree_repair``                                     0                     1
=======================================================  ====================  ================================

The overlay of ``zrop_eco2`` sets ``scan_tree_repair`` alone, so that level is the block's flow on ECO 3's
netlist with the scan trees repaired.

Checks
======

CI runs ``.ci/run``, which calls ``make tools-check ci``. ``make ci`` runs, in this order:

- ``model-test``, the reference model's tests
- ``mutants``, the sign-off command's lock, design, bench, coverage and mutant checks
- ``eco3-mutants``, the same checks of ECO 3's patched bench on ECO 3's patched RTL
- ``flow-ci``, stages 1 to 8 and then the floorplan and scan check (``scripts/check_floorplan.py``) on
  ``8_scan_stitch.def``
- ``equivalence-ci``, which proves ``8_scan_stitch.v`` equal to the RTL
- ``early``, the sign-off command's early run on ``8_scan_stitch.def``
- ``zrop_eco2-ci``, the same for ``zrop_eco2``: its flow to scan stitching with the floorplan and scan check,
  equivalence of its ``8_scan_stitch.v`` with the patched RTL, and the early run on its ``8_scan_stitch.def``.
  Its bench is ECO 3's, which ``eco3-mutants`` runs.
- ``zrop_1100-ci``, the same for the 1.1 GHz grade, after its locked bench at 0.908 ns (``zrop_1100-bench``,
  the sign-off command's lock, design and bench checks)
- ``zrop_compact-ci``, the same for the compact level, with the floorplan and scan check at 60%. Its bench is
  also ECO 3's.

Dry runs of CI on fresh clones, with an empty home and build folder, passed in 8 min 43 s alone and in
11 min 52 s beside a sign-off run (commit b7e0802), and in 13 min 43 s beside the record run R20 with the
early runs of the leakage-recovery levels (commit 318686f). With ``zrop_compact-ci`` a dry run passed in
16 min 32 s beside a sign-off run (commit cf8a6f6) and in 18 min 53 s on commit 42c7e48. CI as listed above,
with ECO 3's mutants and the flow steps of each delivered level, passed in 15 min 10 s beside two sign-offs
(commit 8d97ca9) and in 12 min 25 s alone (commit 543629d).

The stages check as they go. A constraint that matches nothing, an unconstrained endpoint, a macro that is not
fixed or stands outside the core or in a wrong orientation, an unconnected supply, a port without a pin and a
flop without a scan twin each stop the stage that meets them.

``make signoff`` builds the layouts and views of the four levels (``layout``, ``views``, ``zrop_eco2-eco2``,
``zrop_1100-eco2`` and ``zrop_compact-eco2``). It then signs off each level into ``build/signoff/LEVEL`` and runs
that level's own checks and view checks, in ``SIGNOFF_LANES`` lanes (2) of ``SIGNOFF_THREADS`` (6) each, since
the levels' sign-offs are independent. A record run takes one lane, so that no two sign-offs write ``runs/signoff.csv`` at once:

==================  ===============================  ==============================  ===================================
Level               Sign-off configuration           Own checks                      View checks
==================  ===============================  ==============================  ===================================
``zrop``            ``signoff/zrop.toml``            ``own-checks``                  ``views-check``, ``views-budgets``
``zrop_eco2``       ``signoff/zrop_eco2.toml``       ``zrop_eco2-checks``            ``zrop_eco2-eco2-views``,
                                                                                     ``-check``, ``-budgets``
``zrop_1100_eco2``  ``signoff/zrop_1100_eco2.toml``  ``zrop_1100_eco2-checks``       ``zrop_1100-eco2-views``,
                                                                                     ``-check``, ``-budgets``
``zrop_compact``    ``signoff/zrop_compact.toml``    ``zrop_compact-checks``         ``zrop_compact-eco2-views``,
                                                                                     ``-check``, ``-budgets``
==================  ===============================  ==============================  ===================================

Every check runs, and the target fails if any does. The own checks are these. A delivered level's checks run
the stage margin check on its routed database before the recovery, and then ``eco2-own-checks`` on the
recovered layout: all of them, the stage margins against the level's own stages, and the swap check.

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

Each own check must be seen to fail. A ``[[fault]]`` entry of a sign-off configuration plants a fault, by a
script or a patch in ``tests/cases/faults/``, in a copy of the project and its build, and runs the check there.
It must pass on a clean copy and fail on the faulty one with the entry's message. A copy keeps only the small
built files, so an entry lists the large ones that its check reads.

- The twelve entries of ``signoff/zrop.toml`` cover the floorplan and scan check, the scan shift and reset
  simulations, the stage margins, the SLVT share, the clock figures and the stage checks of macros, supplies
  and constraints. The entries for the stage checks run a stage again by touching its stamp.
- ``signoff/zrop_eco2.toml`` and ``signoff/zrop_1100_eco2.toml`` have ``synchronizer_flop_swapped``, which
  adds a synchronizer flop to the swap list, and the swap check must say ``a synchronizer flop``.
- ``signoff/zrop_compact.toml`` has ``start_outline_grown``, which grows the die of the level's start DEF by
  7.5% each way, to 51.76%, and runs the level's floorplan check, which must say ``FAIL utilization``.

A miss that is not yet fixed stands in ``signoff/pending`` with its figure.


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

The leakage recovery of run R19 took about 11 minutes on ``zrop_eco2`` and 13 on ``zrop_1100_eco2`` at 8
threads, mostly in the timing after each batch, the guard measurement about a minute and the leakage report
about three. The whole sign-off of each new level took 28 and 40 minutes beside other runs (R20).
The record run R21 and the release run R22 of all five levels ran side by side on one machine, one whole
sign-off at a time behind a file lock, and took 371 and 332 minutes: the layouts of all five levels
in about 40 minutes, then ten sign-offs of 27 to 36 minutes each, with the own and view checks of one run
beside the sign-off of the other.

The compact level's layout takes under three minutes from its netlist to the GDS at 8 threads, its recovery
about 15 minutes beside another recovery, and its whole sign-off about 33 minutes at 6 threads beside the
sign-off of ``zrop_eco2``, 39 with its own and view checks (runs R24 and R25). With two sign-offs and a
recovery running side by side the machine had at most 34 GB of memory in use (runs R25 and R26).

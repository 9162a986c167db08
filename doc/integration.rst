======================
ZROP integration notes
======================

ZROP sits in each shader cluster between the rasterizer (west), shader dispatch (east) and the GPU L2 (north),
with the register ring and scan on its south edge. The GPU has eight of them. These notes give what the GPU
around the unit must provide, and what the hand-off views hold. The ports and registers themselves are
specified in the ZROP interface.

Three levels are handed over, each with the function of ECO 3 (ZROP specification, section RTL freeze) and each
laid out from its netlist with the leakage recovery as its last stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Part
     - Built by
     - Views
   * - ``zrop_eco2``
     - 1.0 GHz, on the block's floorplan
     - ``make zrop_eco2-eco2``
     - ``build/zrop_eco2/views/``
   * - ``zrop_1100_eco2``
     - 1.1 GHz grade, on the same floorplan (section Speed grade zrop_1100)
     - ``make zrop_1100-eco2``
     - ``build/zrop_1100_eco2/views/``
   * - ``zrop_compact``
     - 1.0 GHz, lower-cost part on a smaller outline (section Compact part zrop_compact)
     - ``make zrop_compact-eco2``
     - ``build/zrop_compact/views/``

These layouts replace those of ECO 1's function. The measured figures in these notes were taken on the
replaced layouts, and each names its run and layout. The frozen design ``zrop`` of release 1.0 still builds
unchanged (``make layout`` and ``make views``) and is not one of the delivered levels.


Eight units
===========

The eight units share the screen by tile. Each holds a region of 4,096 tiles of 8 x 8 pixels in its own
coordinates, and the GPU maps every screen tile to one unit and one tile of that unit's region. The unit asks
this of the mapping:

- A quad goes whole to one unit, with its pixels numbered as in the ZROP interface, section Quads, tiles and
  depths.
- An 8 x 8 screen tile should go whole to one tile of the region (``rast_x[1:0]`` and ``rast_y[1:0]`` kept),
  because the HiZ bounds and the cache lines are kept per tile. A split tile still gives correct depths, but
  its bounds cover pixels from several screen places and reject less.

Every pixel then has one owner, so the units need no order among themselves, and the order rules of the ZROP
interface hold inside each unit. Each unit is configured on its own:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - What each unit needs
   * - ``BASE_LO``, ``BASE_HI``
     - Its own surface of 1 MiB (4,096 tiles of 256 bytes) on a 256-byte boundary. The eight surfaces must not
       overlap, because no unit sees the cache of another. Both read 0 after a core reset, so they are written
       before the first quad
   * - ``CONTROL``, ``CLEAR_DEPTH``
     - The same values in all eight during a pass, written to each unit
   * - ``COMMAND``
     - A clear, flush or invalidate goes to each unit, and has finished for the GPU once all eight read idle


Register ring
=============

The ring runs from the front end through the eight units and back. Each unit is one node, addressed by its
place: a packet with hop n is taken by the node n places after the front end, so the units answer hops 0 to 7.
The ring moves one packet per ``clk_ring`` cycle, and every node adds one cycle.

============  ==================================================================  ===========================
Hop returned  Meaning                                                             Front end
============  ==================================================================  ===========================
15            consumed, and a read carries the register's value                   takes the answer
14            refused: a write while the node's FIFO is full or its core is in    sends it again
              reset, a read while one of that node's writes is pending
other         addressed a node that does not exist                                reports an error
============  ==================================================================  ===========================

Hops 14 and 15 pass every node unchanged, and a sender never uses them. Before it writes configuration to a
unit, the front end reads ``STATUS`` from that unit until bit 0 (idle) is 1. A read of ``STATUS`` is refused
until the node's own writes have completed, so the first idle answered after a command means that the command
has finished. Before a change of ``BASE_LO`` or ``BASE_HI`` the front end flushes or invalidates the old
surface, and afterwards it clears the unit or resets its core.


AXI4 fields that are not ports
==============================

The unit drives only the AXI4 signals that change. The L2 side ties the others as below, for both the read and
the write channels.

==========================  ===============  ======================================================================
Field                       Value            Meaning
==========================  ===============  ======================================================================
``ARID``, ``AWID``          0                one ID. ``RID`` and ``BID`` are left open, since every response has ID 0
``ARSIZE``, ``AWSIZE``      3'b101           32 bytes a beat
``ARBURST``, ``AWBURST``    2'b01            INCR
``ARLEN``, ``AWLEN``        8'd3             4 beats
``WSTRB``                   32'hFFFF_FFFF    every byte written
``ARCACHE``, ``AWCACHE``    4'b1111          write-back, read and write allocate, so the surface stays in L2
``ARPROT``, ``AWPROT``      3'b010           unprivileged, non-secure, data
``ARQOS``, ``AWQOS``        4'b0000          no priority
``ARLOCK``, ``AWLOCK``      0                normal access
``ARREGION``, ``AWREGION``  4'b0000          one region
``ARADDR[6:0]``, ...        0                every burst starts on 128 bytes (also ``AWADDR[6:0]``)
==========================  ===============  ======================================================================

The L2 side must accept W beats before their AW, as AXI4 allows. It needs no ordering between the read and
write channels, because the unit never reads a tile that it is still writing (ZROP interface, section Fill and
eviction).

AXI reset
---------

AXI has one reset for both ends of a link, and for this port it is ``rst_n``. When ``rst_n`` is asserted the
L2 side must drop every outstanding transaction of this port, return no further R beat or B response for it,
and present nothing to the unit until the core reset has ended. The unit forgets its outstanding bursts at the
same reset. Without this rule an old R beat would be taken as the next fill, or an old B response would retire
a new write-back.


Reset sequencing
================

At power-up both resets are asserted together. Each must stay low for at least 40 ns, 4 ``clk_ring`` cycles and
8 ``clk`` cycles, whichever is longest, with both clocks running. They can be released in either order. After
``rst_n`` is released the unit sweeps its HiZ store for 256 ``clk`` cycles, and only then raises ``rast_ready``
and reads idle. The front end waits for idle and then writes the configuration it needs, since every register
starts from its reset value.

Either reset can also be asserted alone, for the same minimum length:

- ``rst_n`` alone loses the cache contents, every quad in the unit, the configuration and the writes waiting in
  the ring FIFO. The L2 side drops this port's AXI transactions with it. The front end writes the
  configuration again once the unit reads idle.
- ``rst_ring_n`` alone loses the writes not yet started by the core and the node's counts. Configuration and
  quad traffic are kept. The front end cannot tell which of its last writes were applied, so it writes them
  again once the unit reads idle.


Scan ports
==========

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan shift both are 1. There are 16 chains,
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``clk_ring``, so the
tester runs both clocks at 100 MHz. While ``test_mode`` is 1 the reset synchronizers are bypassed and ``rst_n``
and ``rst_ring_n`` act at the next rising edge. The chain lengths are fixed in layout, when the chains are
stitched, and a build lists them in ``scan_chains.json`` in the level's flow folder (``build/zrop_eco2/flow/``
for ``zrop_eco2``).


Clocks
======

``clk`` (1.0 GHz) enters at the southwest corner, on M5 at the south edge 3.2 um from the corner, where the
GPU clock spine ends. ``clk_ring`` (100 MHz) is asynchronous to it and enters on the south edge 57 um from the
corner. In scan shift both clocks run at 100 MHz. On the 1.0 GHz layout of ECO 1 (run R10) the tree inside
the block gave, at SS on extracted wires:

=================================  ==========
Figure                             Value
=================================  ==========
Insertion delay, latest sink       335.1 ps
Mean arrival                       317.4 ps
Earliest arrival                   304.0 ps
Skew                               31.1 ps
Port registers from the mean       10.5 ps at most
=================================  ==========

For balancing with the color back end, the spine sees ZROP as one sink with its level's insertion delay. The
port budgets below count from the mean arrival, so any skew between the spine's arrival at the neighbours'
registers and ZROP's mean arrival comes out of the external delay.

Hold is thin. At FF the worst hold slack beyond the 8 ps uncertainty was 4.4 ps on the 1.0 layout and 4.8 ps
on ECO 1's layout, from ``rast_x[0]`` into its port register, and 4.8 ps on ``zrop_1100``, on a scan path
between two tag lines (run R13). The block was timed with ``clk`` driven by ``BUFx2_ASAP7_75t_R``. In the chip the
spine's slew at ``clk`` shifts the arrivals inside the tree a little, and that shift has not been measured, so
chip timing should check hold at FF flat, on the block's netlist and SPEF, and not through the timing models
alone.


Port budgets
============

Each budget is the external delay, the share of the cycle taken outside the block, on the late side. The early
side is 0 on every port, so hold is checked against a neighbour that changes at the clock edge. Both count
from the mean clock arrival at the block's registers. In the constraints every input is driven by
``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.

==============================  ============  ===============  ============
Ports                           Clock         func             shift
==============================  ============  ===============  ============
``rast_*``                      ``clk``       400 ps           4 ns
``disp_*``                      ``clk``       450 ps           4 ns
``axi_*``                       ``clk``       550 ps           4 ns
``ring_*``                      ``clk_ring``  4 ns             4 ns
``scan_*[0]`` to ``[14]``       ``clk``       400 ps           4 ns
``scan_*[15]``                  ``clk_ring``  4 ns             4 ns
``rst_n``                       ``clk``       400 ps           4 ns
``rst_ring_n``                  ``clk_ring``  4 ns             4 ns
==============================  ============  ===============  ============

Every budget not set in ps is 40% of its clock's period. ``scan_en`` and ``test_mode`` are constant in each
mode. Each reset is asserted asynchronously and must also reach the synchronizers of the other clock within
one ``clk`` period beyond its budget.

``make zrop_eco2-eco2-views-budgets`` and the same target of each other level set each corner's timing model,
at the constraints' port driver and load, against the functional budgets, and fail on a negative margin. The
timing models of ECO 1's 1.0 GHz layout left these margins, in ps, worst over SS, TT and FF (run R10):

============  ==========  ===========  ===========  ============
Interface     Input late  Input early  Output late  Output early
============  ==========  ===========  ===========  ============
Rasterizer    249.2       0.4          382.1        72.8
Dispatch      196.1       16.3         274.2        69.0
AXI           160.1       1.0          222.7        61.8
Ring          4,636.7     24.7         5,559.6      68.7
============  ==========  ===========  ===========  ============

The early margins of the rasterizer and AXI inputs are thin, so a neighbour should not launch those ports
ahead of the mean arrival. The models come from the same extraction that sign-off times the block with, which
gives less capacitance than the flow's own extractor, so the early margins are thinner than those of release
1.0 (1.3 and 2.7 ps) and the late ones a few ps wider.


Supply and power
================

VDD and VSS reach the block as vertical straps on M9, 1.6 um wide at 10 um pitch over the height of the core.
These are the block's supply pins, and the chip's grid must land on every one of them.

On the workload at SS ECO 1's 1.0 GHz layout drew 119.9 mW, 104.3 mW of it in the ten macros, which sign-off
takes at the specification's fixed figure per macro whatever their enables do (run R10). ECO 1 cuts the HiZ
enables from 5.78 to 1.94 per quad on the bench workload, so the macros' real share lies below that figure. The
static IR drop was 0.88% (5.5 mV) of 0.63 V from the block's M9 pins, against its 3% share. Drops of the levels
add, so the chip's grid must hold its own drop to the rest of the supply budget.


Outline and keep-outs
=====================

The LEF abstract of ``zrop_eco2`` and ``zrop_1100_eco2`` is a ``BLOCK`` of 277.236 x 174.960 um with its
origin at the southwest corner. The core lies
2.16 um inside the outline on every side, and the ten macros inside have 2 um halos, so the block needs no
placement halo of its own at the chip level. Its pins sit on the outline:

======  =====  ====  ===========================  ========================================
Edge    Layer  Pins  Span from the west or south  Interface
======  =====  ====  ===========================  ========================================
North   M5     594   131.0 to 272.9 um            AXI4, over the staging buffers
West    M4     166   53.6 to 121.4 um             rasterizer
East    M4     38    54.3 to 120.7 um             shader dispatch
South   M5     130   3.2 to 266.5 um              ``clk``, ``rst_n``, ring, scan, ``test_mode``
======  =====  ====  ===========================  ========================================

Pins stand at least 0.192 um (four tracks) apart. Signals inside route on M1 to M7, and M8 and M9 carry only
the block's grid. The abstract keeps obstructions over the block's shapes on every layer from M1 to M9, but
the chip routes no signal across the block, on any layer, because the block's parasitics would not see it.


Hand-off views
==============

``make zrop_eco2-eco2-views``, ``make zrop_1100-eco2-views`` and ``make zrop_compact-eco2-views`` write every
view of a level's recovered layout, one view a session, to the folder that the table at the head of these notes
gives. ``make views`` writes the same set for the frozen 1.0 layout of ``zrop`` to ``build/flow/views/``.

================  ====================================  ==================
View              File in the views folder              Corner or mode
================  ====================================  ==================
GDS               ``zrop.gds``                          
LEF abstract      ``zrop.lef``                          
Netlist           ``zrop.v``                            
Liberty           ``zrop_ss.lib``, ``_tt``, ``_ff``     SS, TT, FF
SPEF              ``zrop_ss.spef``, ``_tt``, ``_ff``    one extraction
SDC               ``zrop_func.sdc``, ``_shift``         func, shift
================  ====================================  ==================

The SPEF is extracted by OpenRCX with the kit's rules and per-cut via resistance, as sign-off extracts the
block, and the timing models are written from it. The kit has one set of extraction rules, so the three SPEF
files are copies of one extraction. The timing models cover the functional mode only, and shift mode is timed
with the netlist, SPEF and ``zrop_shift.sdc``. In the SDC views the mean arrival is named as a
``-reference_pin`` on one register of each clock, which each layout picks from its own clock tree (on ECO 1's
1.0 GHz layout ``u_hazard/g_entry[6].stored[43]`` for ``clk`` and ``u_ring/shadow[192]`` for ``clk_ring``).

``make views-check`` loads each view once, as integration reads it: the LEF in OpenROAD after the kit's LEFs,
each Liberty and SPEF in OpenSTA with the kit's libraries, each SDC on the netlist with the SS parasitics, and
the GDS in KLayout. It also requires the same ports in the abstract, the models and the netlist, and fails on
any warning it does not know. On run R10 it passed on both layouts with 11 views and no fault. It was seen to
fail on an SDC line naming a port that does not exist and on a SPEF with a renamed net. Each level's
``-views-check`` target runs it on that level's views.

In shift mode ``test_mode`` and ``scan_en`` hold every clock gate open, and plain OpenSTA then passes no clock
edge through a gate, so the scan paths that start behind one are left untimed. Sign-off times them.
Integration that times shift mode in OpenSTA alone will not see those paths.


Speed grade zrop_1100
=====================

``zrop_1100_eco2`` is the same block at 1.1 GHz, for clusters binned fast, with the function of ECO 3. Its
outline, pins, macro places, clock root and supply straps are those of ``zrop_eco2``, so it drops into the same
place in the cluster, and only its views change. ``make zrop_1100-eco2-views`` writes the set of section
Hand-off views to ``build/zrop_1100_eco2/views/``, and ``make zrop_1100-eco2-views-check`` and
``make zrop_1100-eco2-views-budgets`` check them as for the other levels.

The functional SDC view sets ``clk`` to 0.908 ns and keeps every port budget of section Port budgets in
picoseconds (400, 450 and 550 ps), since the neighbours' delays do not change with this block's clock. The
ring ports and ``clk_ring`` stay at 10 ns. ``rst_n`` and the scan ports of chains 0 to 14 take 40% of the
period in functional mode, 363.2 ps. Scan shift is the same as on the other levels.

On the grade's layout of ECO 1's function (``zrop_1100``, run R13), at SS on extracted wires, the tree gave an
insertion delay of 319.2 ps, a mean arrival of 303.1 ps, 29.7 ps of skew, and port registers within 11.1 ps of
the mean. The spine sees the grade as one sink with its own insertion delay, so balancing with the color back
end must allow for the difference from the other levels.

The timing models of that layout left these margins, in ps, worst over SS, TT and FF (run R13):

============  ==========  ===========  ===========  ============
Interface     Input late  Input early  Output late  Output early
============  ==========  ===========  ===========  ============
Rasterizer    197.3       4.0          290.8        74.0
Dispatch      169.3       11.6         243.4        56.7
AXI           87.1        1.0          157.3        47.2
Ring          4,646.9     46.6         5,568.2      72.6
============  ==========  ===========  ===========  ============

The early margins of the AXI and rasterizer inputs are thin, so a neighbour should not launch those ports
ahead of the mean arrival. On the workload at SS that layout drew 132.6 mW, 114.7 mW of it in the ten macros at
the specification's raised figures of 8.8 and 6.6 mW each, and the static IR drop was 1.64% (10.3 mV) of 0.63 V
from the block's M9 pins (run R13). Both rest on the macros' typical-only models and are estimates.


Leakage recovery
================

The final layout of each level is its own routed layout with data-path cells changed to slower flavours of the
same footprint, fill placed again, and nothing else changed: no cell moved, no wire changed, and the clock
tree, the clock gates and the synchronizer flops as they were. Against the routed layout before the recovery:

- New: the netlist, the Liberty of each corner, the SPEF and the GDS.
- As before: the outline, the pins and their order, the supply straps and every metal obstruction of the LEF
  abstract. The abstract's obstructions on the threshold implant layers (LVTN, RVTN, SLVTN and their P
  layers) follow the new flavours, so the LEF file itself differs.
- The SDC views may name another register of the same clock as the mean arrival's ``-reference_pin``,
  since swapped flops lighten their clock leaves. Budgets and clocks are those of section Port budgets.

The recovered layouts of ECO 1's function (run R26) had 13,848 cells of the 1.0 GHz grade and 21,757 of the
1.1 GHz grade in another flavour, and this standard-cell leakage from the power tool at its default
activities:

================  ========================  ========================
Grade             SS, 100 C                 TT, 25 C
================  ========================  ========================
1.0 GHz           858.4 to 672.3 uW         121.1 to 93.4 uW
1.1 GHz           1,425.1 to 927.6 uW       212.4 to 134.1 uW
================  ========================  ========================

On those layouts, at SS on the workload (sign-off, run R26), the 1.0 GHz grade drew 119.6 mW and the 1.1 GHz
grade 131.9 mW, the macros' share unchanged, and the static IR drop was 0.88% and 1.63%. The slower cells left
setup slack at SS of +71.6 and +63.1 ps and hold at FF of +7.2 and +6.2 ps. The clock trees gave 335.1 ps of
insertion delay and 31.1 ps of skew on the 1.0 GHz grade and 319.1 and 29.7 ps on the 1.1 GHz grade, with port
registers within 10.4 and 11.2 ps of the mean, and the reference registers ``u_hazard/g_entry[6].stored[43]``
and ``u_hazard/g_entry[9].stored[29]``. The timing models met every port budget, with the smallest early
margins at the AXI inputs (3.0 ps on the 1.0 GHz grade and 10.4 ps on the 1.1 GHz grade).


Compact part zrop_compact
=========================

``zrop_compact`` is the layout for the lower-cost part: the function of ECO 3 at 1.0 GHz with the ports,
port budgets, clocks and modes of the 1.0 GHz grade, on a die 13.1% smaller. Eight units on a GPU save about
51,000 um2 of die against ``zrop_eco2``. It is not pin-compatible with the other levels in place, since its
outline and pin positions differ, but every port, its edge and its order are the same. ``make
zrop_compact-eco2-views`` writes the set of section Hand-off views to ``build/zrop_compact/views/`` from its
recovered layout, and ``make zrop_compact-eco2-views-check`` and ``-budgets`` check them.

The LEF abstract is a ``BLOCK`` of 258.336 x 163.080 um (42,129 um2) with its origin at the southwest corner,
the core 2.16 um inside on every side, as on the other levels. The pins:

======  =====  ====  ===========================  ========================================
Edge    Layer  Pins  Span from the west or south  Interface
======  =====  ====  ===========================  ========================================
North   M5     594   112.1 to 254.1 um            AXI4, over the staging buffers
West    M4     166   96.9 to 158.7 um             rasterizer, above the macro row
East    M4     38    50.6 to 112.5 um             shader dispatch
South   M5     130   3.2 to 248.2 um              ``clk``, ``rst_n``, ring, scan, ``test_mode``
======  =====  ====  ===========================  ========================================

The rasterizer pins stand in the north part of the west edge, because the macro row stands flush with the
west edge below them. VDD and VSS reach the block as vertical M9 straps, 1.6 um wide at 10 um pitch, as on the
other levels.

The part's recovered layout of ECO 1's function (run R25) gave, at SS on extracted wires, 321.1 ps of
insertion delay, 32.5 ps of skew and port registers within 13.5 ps of the mean arrival. Setup slack at SS was
+84.6 ps and hold at FF +7.0 ps. On the workload at SS the part drew 119.6 mW, 104.3 mW of it in the macros at
the specification's figures, and the static IR drop was 1.17% (7.4 mV) from the M9 pins. Standard-cell leakage
was 681.7 uW at SS and 95.1 uW at TT after the recovery. Its SDC views named
``u_fill_evict/u_compress/quad_max_1[0][23]`` as the ``clk`` reference register.

The timing models of that layout left these margins, in ps, worst over SS, TT and FF (run R25):

============  ==========  ===========  ===========  ============
Interface     Input late  Input early  Output late  Output early
============  ==========  ===========  ===========  ============
Rasterizer    174.9       10.0         373.8        73.7
Dispatch      117.8       24.7         208.7        74.4
AXI           127.3       4.2          134.2        68.1
Ring          4,682.4     24.6         5,538.0      67.9
============  ==========  ===========  ===========  ============

The early margin of the AXI read data inputs is thin, as on the other levels.


Slow wires
==========

The recovery's guard assumes a slow wire corner of 10% on every resistance and capacitance and coupling
counted at 1.5 times. Timed so on a layout for integration, on its OpenRCX view (``make slow-wires``), some
endpoints fall below zero. These are estimates on our own assumptions, not targets, and the macro terms add the
macros' typical-only views (55 ps at reads, 20 ps at writes). On the recovered layouts of ECO 1's function:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Worst slack
     - Endpoints below 0
     - With the macro terms
   * - ``zrop_eco2``
     - R26
     - -45.0 ps
     - 12 (7 macro reads, 5 macro writes)
     - 25 reads, 7 writes
   * - ``zrop_1100_eco2``
     - R26
     - -30.3 ps
     - 48 (44 registers, 4 macro writes)
     - 10 reads, 7 writes
   * - ``zrop_compact``
     - R25
     - -126.5 ps
     - 30 (20 registers, 9 reads, 1 write)
     - 21 reads, 9 writes

The guard is measured on the base layout, and the slower drivers of the recovered layout lose more on slow
wires than the base's did, so the guard does not bound the recovered layout. Chip timing that uses a slow
wire corner should expect these paths.

Estimates
=========

These figures rest on models that are not sign-off quality:

- The macros' Liberty is typical-only (218 ps clock-to-output, 50 ps setup and hold), used at every corner
  with a 10% derate. The SS and FF timing models and every port margin near a macro are estimates.
- Macro power is what the macros' Liberty and the 8 mW and 6 mW per macro of the specification give, so the
  power and the IR drop are estimates. The activity comes from a simulation without cell delays, which leaves
  glitch power out.
- The kit ships the macros without a layout, so the GDS holds them as abstracts. Chip DRC and LVS must treat
  them as black boxes.
- The parasitics are one nominal extraction for every corner, as the kit has no RC corners.

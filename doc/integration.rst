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

These layouts replace those of ECO 1's function. The measured figures in these notes come from the new
layouts of run R28, and the few that were not measured again name the replaced layout and its run. The frozen
design ``zrop`` of release 1.0 still builds unchanged (``make layout`` and ``make views``) and is not one of
the delivered levels.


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
corner (53 um on ``zrop_compact``). In scan shift both clocks run at 100 MHz. On the layouts of run R28 the
tree inside the block gave, at SS on extracted wires:

======================================  =============  ==================  ================
Figure                                  ``zrop_eco2``  ``zrop_1100_eco2``  ``zrop_compact``
======================================  =============  ==================  ================
Insertion delay, latest sink            316.9 ps       314.4 ps            323.3 ps
Mean arrival                            299.4 ps       297.9 ps            303.2 ps
Earliest arrival                        285.7 ps       280.5 ps            288.2 ps
Skew                                    31.2 ps        33.9 ps             35.1 ps
Port registers from the mean, at most   13.7 ps        17.4 ps             14.6 ps
======================================  =============  ==================  ================

For balancing with the color back end, the spine sees ZROP as one sink with its level's insertion delay. The
port budgets below count from the mean arrival, so any skew between the spine's arrival at the neighbours'
registers and ZROP's mean arrival comes out of the external delay.

Hold is thin. At FF the worst hold slack beyond the 8 ps uncertainty was 4.6 ps on ``zrop_eco2`` and 3.0 ps
on ``zrop_compact``, each on a scan path into a tag line register, and 7.4 ps on ``zrop_1100_eco2``, into the
write data of cache bank 0, where the macro's hold time is an estimate (run R28). The block was timed with
``clk`` driven by ``BUFx2_ASAP7_75t_R``. In the chip the spine's slew at ``clk`` shifts the arrivals inside the
tree a little, and that shift has not been measured, so chip timing should check hold at FF flat, on the
block's netlist and SPEF, and not through the timing models alone.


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
timing models of ``zrop_eco2`` left these margins, in ps, worst over SS, TT and FF (run R28):

============  ==========  ===========  ===========  ============
Interface     Input late  Input early  Output late  Output early
============  ==========  ===========  ===========  ============
Rasterizer    185.3       11.2         387.6        67.1
Dispatch      145.2       47.8         220.0        70.7
AXI           137.3       7.3          155.7        58.7
Ring          4,696.6     26.6         5,577.6      71.7
============  ==========  ===========  ===========  ============

The early margins of the AXI and rasterizer inputs are the thinnest, both at FF, so a neighbour should not
launch those ports ahead of the mean arrival.


Supply and power
================

VDD and VSS reach the block as vertical straps on M9, 1.6 um wide at 10 um pitch over the height of the core.
These are the block's supply pins, and the chip's grid must land on every one of them.

On the workload at SS ``zrop_eco2`` drew 119.6 mW, 104.3 mW of it in the ten macros, which sign-off takes at
the specification's fixed figure per macro whatever their enables do (run R28). ECO 1 cut the HiZ enables from
5.78 to 1.94 per quad on the bench workload (run R10, on ECO 1's function), so the macros' real share lies
below that figure. The static IR drop was 1.07% (6.8 mV) of 0.63 V from the block's M9 pins, against its 3%
share (run R28). Both figures are estimates, because they rest on the macros' typical-only models. Drops of
the levels add, so the chip's grid must hold its own drop to the rest of the supply budget.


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
``-reference_pin`` on one register of each clock, which each layout picks from its own clock tree (on
``zrop_eco2`` of run R28 ``u_fill_evict/g_quarter[2].g_bank[0].stored[47]`` for ``clk`` and
``u_ring/storage[1][18]`` for ``clk_ring``).

``make views-check`` loads each view once, as integration reads it: the LEF in OpenROAD after the kit's LEFs,
each Liberty and SPEF in OpenSTA with the kit's libraries, each SDC on the netlist with the SS parasitics, and
the GDS in KLayout. It also requires the same ports in the abstract, the models and the netlist, and fails on
any warning it does not know. On run R28 it passed on all three levels with 11 views and no fault. It was
seen to fail on an SDC line naming a port that does not exist and on a SPEF with a renamed net. Each level's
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

The grade's clock tree is given in section Clocks. The spine sees the grade as one sink with its own insertion
delay, so balancing with the color back end must allow for the difference from the other levels.

The timing models of ``zrop_1100_eco2`` left these margins, in ps, worst over SS, TT and FF (run R28):

============  ==========  ===========  ===========  ============
Interface     Input late  Input early  Output late  Output early
============  ==========  ===========  ===========  ============
Rasterizer    116.1       14.1         273.5        76.1
Dispatch      122.9       19.5         162.0        68.4
AXI           77.3        8.9          121.9        53.0
Ring          4,792.3     42.0         5,564.6      71.5
============  ==========  ===========  ===========  ============

The early margins of the AXI and rasterizer inputs are the thinnest, so a neighbour should not launch those
ports ahead of the mean arrival. On the workload at SS the grade drew 131.8 mW, 114.7 mW of it in the ten
macros at the specification's raised figures of 8.8 and 6.6 mW each, and the static IR drop was 1.19% (7.5 mV)
of 0.63 V from the block's M9 pins (run R28). Both rest on the macros' typical-only models and are estimates.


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

On ``zrop_1100_eco2`` the recovery starts from the routed layout after one more round of repair on the routed
database, which resized three drivers of the eviction staging buffer's write data and touched 15 nets (run
R28).

In run R28 the recovery put 11,342 cells of ``zrop_eco2``, 14,721 of ``zrop_1100_eco2`` and 13,759 of
``zrop_compact`` in another flavour and moved none. Sign-off then gave setup slack at SS of +116.7, +32.8 and
+120.0 ps. The standard-cell leakage from the power tool at its default activities, before and after the
recovery:

====================  =====  ========================  ========================
Level                 Run    SS, 100 C                 TT, 25 C
====================  =====  ========================  ========================
``zrop_eco2``         R28    945.3 to 697.4 uW         135.4 to 96.7 uW
``zrop_1100_eco2``    R28    1,159.2 to 891.9 uW       170.2 to 128.4 uW
``zrop_compact``      R28    1,004.9 to 745.8 uW       145.4 to 104.1 uW
====================  =====  ========================  ========================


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

The part's clock tree and hold slack are given in section Clocks, and its leakage in section Leakage recovery.
On the workload at SS the part drew 119.9 mW, 104.3 mW of it in the macros at the specification's figures, and
the static IR drop was 1.12% (7.0 mV) from the M9 pins (run R28). Both are estimates on the macros'
typical-only models.

The timing models of the part left these margins, in ps, worst over SS, TT and FF (run R28):

============  ==========  ===========  ===========  ============
Interface     Input late  Input early  Output late  Output early
============  ==========  ===========  ===========  ============
Rasterizer    136.8       7.6          308.3        92.8
Dispatch      129.6       36.3         253.1        72.1
AXI           131.3       13.5         141.9        62.8
Ring          4,563.0     50.4         5,581.7      79.8
============  ==========  ===========  ===========  ============

The early margins of the rasterizer and AXI inputs are the thinnest, as on the other levels.


Slow wires
==========

The recovery's guard assumes a slow wire corner of 10% on every resistance and capacitance and coupling
counted at 1.5 times. Timed so on a layout for integration, on its OpenRCX view (``make slow-wires``), some
endpoints fall below zero. These are estimates on our own assumptions, not targets, and the macro terms add the
macros' typical-only views (55 ps at reads, 20 ps at writes). On the recovered layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Worst slack
     - Endpoints below 0
     - With the macro terms
   * - ``zrop_eco2``
     - R28
     - -15.3 ps
     - 4 (2 registers, 1 macro read, 1 macro write)
     - 6 reads, 8 writes
   * - ``zrop_1100_eco2``
     - R28
     - -56.5 ps
     - 105 (87 registers, 1 macro read, 17 macro writes)
     - 22 reads, 28 writes
   * - ``zrop_compact``
     - R28
     - -12.2 ps
     - 16 (15 registers, 1 macro read)
     - 13 reads, 4 writes

The guard is measured on the base layout, and the slower drivers of the recovered layout
lose more on slow wires than the base's did, so the guard does not bound the recovered layout. Chip timing
that uses a slow wire corner should expect these paths.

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

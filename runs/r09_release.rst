=====================================
R09 Release run and hand-off views
=====================================

A clean checkout of commit fc2e9d5 (R08's design with ``runs/signoff.csv`` and ``signoff/pending``) built
from an empty build folder with ``make signoff SIGNOFF_FLAGS=--release`` (28 minutes after a 3.5 minute
``make layout``): layout, views, the whole sign-off
under the release bars with the record check against ``runs/signoff.csv``, the project's own checks and the
view checks.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 73 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   500 worst setup paths at SS, data path delay estimated against extracted
     mean error +2.86 %, largest +11.31 %, 62 beyond 5 %
   check_floorplan: floorplan and scan targets met
   scan shift on build/flow/final/zrop.v: PASS
   reset X check on RTL (18 files): PASS
   reset X check on netlist build/flow/final/zrop.v: PASS
   view load check: PASS, 11 views, 0 faults
   port budgets: PASS

The sign-off command passes under the release bars, and its 17 recorded figures agree with R08's. The
layout is the one of R08: the same synthesized cells, slack, power and wire length. The project's own layer
RC check fails as on R08, and ``rc_correlation`` stands in ``signoff/pending``, so the block is not signed
off.

Layer RC (requirement 4)
------------------------

``flow/layer_rc.tcl`` was written by ``scripts/rc_correlation.py`` from OpenRCX extraction, with the kit's via
resistance, of trial layout K of R07 (routed DEF sha256 551dc3c3275c...). The values were judged on R08's
layout (routed DEF sha256 c3df7c133e0c...), not on the layout that they were fitted to, so the table below is
a check of the values on a new layout. What stays unchecked is how they hold on a block of another size or
floorplan. Per layer, over 73,181 signal nets (clock nets left out), R08:

.. list-table::
   :header-rows: 1

   * - Layer
     - Length (um)
     - C estimated (fF)
     - C extracted (fF)
     - Difference
     - R extracted / flow (ohm/um)
   * - M2
     - 90,246
     - 14,369.1
     - 14,336.8
     - +0.23 %
     - 29.71 / 29.70
   * - M3
     - 150,596
     - 22,200.5
     - 22,306.8
     - -0.48 %
     - 31.29 / 31.29
   * - M4
     - 167,042
     - 28,766.8
     - 28,813.0
     - -0.16 %
     - 18.02 / 18.02
   * - M5
     - 135,524
     - 22,272.9
     - 22,236.0
     - +0.17 %
     - 18.99 / 18.99
   * - M6
     - 147,259
     - 27,625.0
     - 27,795.7
     - -0.61 %
     - 11.88 / 11.88
   * - M7
     - 57,325
     - 9,756.9
     - 9,828.4
     - -0.73 %
     - 12.51 / 12.51

Vias are fitted at 17.5 to 17.8 ohm a cut on V1 to V3, 12.2 on V4 and V5 and 8.6 on V6, as the kit gives.
On the 500 worst setup paths the estimated data path delay lies between -4.9% and +11.3% of the extracted
one, +2.9% on average, and 62 paths lie beyond 5%:

.. list-table::
   :header-rows: 1

   * - Estimate against extraction
     - under -5 %
     - -5 to -3 %
     - -3 to 0 %
     - 0 to 3 %
     - 3 to 5 %
     - 5 to 7 %
     - over 7 %
   * - Paths
     - 0
     - 3
     - 18
     - 232
     - 185
     - 55
     - 7

Stage margins (requirement 5)
-----------------------------

The margins stand in the flow (placement 180 ps in ``flow/settings.tcl``; clock tree 140 and global route
70 ps in ``flow/backend.tcl``). They were set from the largest losses of the trial layouts of R07 on the
final floorplan (169, 134 and 59 ps), rounded up. On R08 the worst losses of the 500 worst final paths were
151.3, 103.3 and 41.4 ps. The paths that lose most are a clock gate enable of the tag state at placement
(``u_tags/g_line[23].u_state_gate/u_icg/ENA``, 259.9 ps at placement, 108.6 ps final, because the tree moves
the gate), and RMW stage registers at the tree and at global routing (``u_rmw/r5_stored[89]`` and
``u_rmw/r5_stored[100]``); run R08 gives the report lines.

Views
-----

Every view but the GDS has the same sha256 as on R08; the GDS differs, since its stream carries the time
it was written. ``make views`` writes every view from the final routed database, one corner a session for the timing models.
The kit has one set of extraction rules, so the three SPEF files are one extraction, with the kit's via
resistance, under three names. The timing models rest on the macros' typical-only Liberty, so their figures
are estimates.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - sha256
   * - gds
     - ``zrop.gds``
     - 
     - ``c615ad84293780cacff40610fe9c2551dd404fbbdf0cc04cb639e1f6752c6f89``
   * - lef
     - ``zrop.lef``
     - 
     - ``4c1510566118dd8219437e254c03d50b7c2212aae9e1aa74fa5c5a9e5f307d36``
   * - liberty
     - ``zrop_ss.lib``
     - ss
     - ``d65ce6ff7ff083936c382f3c62c695cc1f098f34b422d78be33b86ce5b30b48c``
   * - liberty
     - ``zrop_tt.lib``
     - tt
     - ``780991b946bfdc7ab6072c2e9dd76565abaafab39fd48818f8973e6b7b194b6a``
   * - liberty
     - ``zrop_ff.lib``
     - ff
     - ``c9d01667bc0e8e5b9d0ff7557b9ee5f905b61d2f61dd587243e1f65bd1543c11``
   * - netlist
     - ``zrop.v``
     - 
     - ``f48846f9773c5119a12b60030061f9b71f9a6ed511df478a5dd7ce600b062296``
   * - spef
     - ``zrop_ss.spef``
     - ss
     - ``d728251d54789b2a083e1a19c0904fa8a26d8f7587dc99f8710e1347a931be6b``
   * - spef
     - ``zrop_tt.spef``
     - tt
     - ``d728251d54789b2a083e1a19c0904fa8a26d8f7587dc99f8710e1347a931be6b``
   * - spef
     - ``zrop_ff.spef``
     - ff
     - ``d728251d54789b2a083e1a19c0904fa8a26d8f7587dc99f8710e1347a931be6b``
   * - sdc
     - ``zrop_func.sdc``
     - func
     - ``18b92ac79c243db12d805b53510e4f337479014a3ce9b24d8c376ea0cfa73d3c``
   * - sdc
     - ``zrop_shift.sdc``
     - shift
     - ``d968b7e7af80a07831115522fc7d626836be6ba81592ad958538b2a5496cf746``

``make views-check`` loaded each view once: the LEF in OpenROAD after the kit's LEFs, each Liberty in OpenSTA
after the kit's libraries of its corner, each SPEF on the netlist linked with the kit's and the macros'
Liberty, each SDC on that netlist, and the GDS in KLayout. It printed:

.. code-block:: text

   gds zrop.gds: top cell zrop, 314 cells, extent 0.000 0.000 277.236 174.960 um
   lef zrop: class BLOCK, 277.236 x 174.960 um, 930 pins (928 signal)
   liberty zrop_ss.lib: cell zrop, 951 pins
   liberty zrop_tt.lib: cell zrop, 951 pins
   liberty zrop_ff.lib: cell zrop, 951 pins
   netlist zrop.v: 72446 cells, 74591 nets, 928 ports
   Found 3 unannotated drivers.
   Found 0 partially unannotated drivers.
   sdc zrop_func.sdc: 2 clocks (clk clk_ring)
   clock gates held open by case analysis: 0 of 166
   sdc zrop_shift.sdc: 2 clocks (clk clk_ring)
   clock gates held open by case analysis: 166 of 166
   Warning: There are 9446 unconstrained endpoints.
   tolerated: 240 x timing groups on output pins in the kit's own libraries
   tolerated: 1 x scan paths behind clock gates that the test enable holds open, and data inputs in shift
   view load check: PASS, 11 views, 0 faults

Two messages are tolerated, each with its reason in ``scripts/check_views.py``: Liberty warning 1212 from
the kit's own libraries, and the unconstrained endpoints of shift mode where every one is a register's scan
or data input or a scan output. In shift mode the test enable holds all 166 clock gates open, and the open
timer passes no clock edge through such a gate, so scan paths behind a gate have no timed launch there, and
port budgets that count from a register behind a gate drop. With ``scan_en`` at 1 every register takes its
scan input, and sign-off times these paths. The three unannotated drivers are unused carry outputs with no
load and no wire. The check was seen to fail on an SDC line naming a missing port and on a SPEF with a
renamed net (Warning 366 and Warning 1650).

``make views-budgets`` read each timing model at the port driver's slew and the 4 fF load and set it against
the functional budgets, counted from the reference register's clock arrival as the timer counts them. The
worst margin per interface:

.. code-block:: text

   interface   corner check         budget    model   margin    timer  worst port
   axi         ss     input max      420.0    264.8    155.2    147.2  axi_arready
   axi         ff     input min       -8.0    -10.7      2.7      7.3  axi_rdata[157]
   axi         ss     output max     420.0    199.9    220.1    221.5  axi_rready
   axi         ff     output min      -8.0    -70.7     62.7     61.4  axi_wdata[67]
   dispatch    ss     input max      520.0    329.5    190.5    182.1  disp_ready
   dispatch    ff     input min       -8.0    -25.5     17.5     24.4  disp_ready
   dispatch    ss     output max     520.0    246.9    273.1    274.6  disp_prim[1]
   dispatch    ff     output min      -8.0    -78.5     70.5     69.3  disp_x[5]
   rasterizer  ss     input max      570.0    324.7    245.3    233.5  rast_valid
   rasterizer  ff     input min       -8.0     -9.3      1.3      5.1  rast_y[7]
   rasterizer  ss     output max     570.0    190.5    379.5    381.1  rast_ready
   rasterizer  ff     output min      -8.0    -83.2     75.2     74.0  rast_ready
   ring        ss     input max     5970.0   1374.0   4596.0   4580.9  ring_in_addr[2]
   ring        ff     input min       -8.0    -34.3     26.3     32.2  ring_in_addr[1]
   ring        ss     output max    5970.0    419.2   5550.8   5551.6  ring_out_data[21]
   ring        ff     output min      -8.0    -79.7     71.7     70.9  ring_out_data[3]
   port budgets: PASS

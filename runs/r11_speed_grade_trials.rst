=================================================
R11 Trial layouts of the 1.1 GHz grade, zrop_1100
=================================================

The level ``zrop_1100`` is the block at 0.908 ns with the function of ECO 1, laid out anew on the 1.0 outline.
These runs built it five times from the patched RTL with ``make zrop_1100-layout``, each in a build folder of
its own, and judged each at placement, global routing and on the flow's extraction before the next. The
layout runs take about a minute and a half from the netlist to the GDS at 8 threads. Trial A's database was also
timed by the sign-off command (``--only slack,clocks,electrical,sdc,constrained``). The last trial, E, is the
flow of the record run R12.

Macro inputs of release 1.1
---------------------------

Every macro input of the ECO 1 layout was listed whose setup slack at 1.0 GHz, on its OpenRCX view, is under
the 92 ps that the period loses (``make zrop_1100-macro-inputs``). The list ran beside trial A, before any
change to the flow. Three pins, one class:

.. code-block:: text

   Listed    3 of 1632 macro inputs with setup slack under 92.0 ps at SS
   class (unit, signal, startpoint)                      pins  worst ps  shared hold ps
   u_hiz, enable, u_input/r2_y                              3      70.7            84.1

   pin                                            setup    hold        shared  hold w/o  fan-in  short
   u_hiz/hiz3/u_ram/ce_in                          70.7    56.8     78.2/31.4      25.4     330  0
   u_hiz/hiz1/u_ram/ce_in                          77.1    35.6     79.9/34.8       0.8     330  2
   u_hiz/hiz0/u_ram/ce_in                          78.3    33.6     84.1/32.3       1.3     330  3

   1060.64 ^ u_hiz/eco1_cell_64/Y (AO32x2_ASAP7_75t_SL)
   1142.21 ^ u_hiz/hiz3/rebuffer2368/Y (HB1xp67_ASAP7_75t_L)

The same run at 908 ps gives -21.3, -14.9 and -13.7 ps. All 330 startpoints of each pin pay for the HB1xp67 on
its net, while the hold delay serves four short paths: the address bits ``u_input/r0_y[2]`` and ``r0_x[2]``
into ECO 1's AO32, the reset gate from ``u_rst_core/stage[2]`` and ``u_hiz/maint_state[0]``, each with 280 to
660 ps of setup slack. The long path also carries an INVx1 that drives 23 loads with a 207 ps slew and a
small AND2 at ``s1_load``, which sizing mends, so no RTL patch was made. The level got a hold repair that
moves such delay onto the short branches (trial C). On the level's own layouts the HiZ enables have 122 to
241 ps, because its synthesis builds the ECO 1 logic for the shorter clock.

Trials
------

Figures on the flow's extraction, setup at SS and hold at FF, in ps. Losses are the largest loss of setup slack
from placement, the clock tree and global routing to the final layout over the final 500 worst endpoints.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Final setup
     - Hold
     - Cells
     - SLVT
     - Stage losses
     - Worst macro input
   * - A
     - block settings
     - +47.5
     - +5.8
     - 75,484
     - 12,041
     - 113.8, 82.9, 30.0
     - +71.8
   * - B
     - margins 125, 95, 40 and hold repair beside the macros
     - +14.2
     - +3.5
     - 73,183
     - 8,922
     - 168.3, 97.4, 29.9 (fail)
     - +77.5
   * - C
     - margins 180, 140, 70 and hold repair beside the macros
     - +60.3
     - +5.3
     - 75,491
     - 12,023
     - 111.1, 110.8, 12.4
     - +90.1
   * - D
     - C with layer values fitted to the estimate
     - +62.1
     - +7.3
     - 75,000
     - 11,288
     - 135.1, 107.2, 28.3
     - +84.8
   * - E
     - D with HB3xp67 on each input's branch
     - +50.5
     - +7.9
     - 74,117
     - 12,280
     - 132.7, 115.5, 43.1
     - +72.5

Trial A met the period at once. Sign-off timed it at +49.9 ps setup and +5.86 ps hold, with clocks, slew,
constraints and the SDC passing. Its worst paths are port paths (``disp_ready`` and ``axi_arready`` into their
registers), whose budgets stay in picoseconds.

Trial B cut the margins to A's losses plus 10 ps. Repair then stopped short at placement, and the tree took more
from the clock gate enables of the tag lines than the new margin allowed:

.. code-block:: text

   placement           125.0          168.3      39          0
       loses most: u_tags/g_line[48].u_state_gate/u_icg/ENA, 206.3 ps at 10_detail_place, 38.0 ps final
   clock tree           95.0           97.4       1          0

The block's margins stay on the level, and trials C to E meet them with at least 24 ps to spare. Hold repair
beside the macros (C against A) took the worst macro input from +71.8 to +90.1 ps and the final slack from
+47.5 to +60.3 ps.

Trial D ran with ``flow/zrop_1100/layer_rc.tcl``, the fourth attempt at the layer RC rule. The values fitted to
the routed wire of the 1.0 layout gave an estimate 7.2% over extraction, though the global routes carry 2% less
wire than the router. The new values scale every layer's capacitance by 0.9302, which takes the estimate's
total to extraction's. On D's layout the check gave, with the level's values and, in a scratch run, with the
block's:

.. code-block:: text

   level's values   FAIL paths: 45 of 500 beyond 5 %, largest +13.15 %
                    FAIL layers: M3 +5.25 %, M5 -22.66 %, M6 +15.16 % beyond 5 %     all +0.06 %
   block's values   FAIL paths: 60 of 500 beyond 5 %, largest +15.82 %
                    FAIL layers: M2 +5.35 %, M3 +12.81 %, M4 +6.87 %, M5 -16.76 %, M6 +22.93 %, M7 +11.23 %

A scratch run that had the router estimate from the kit's extraction rules, its own option, gave 61 paths beyond
5% on the same layout, and was dropped. What is left is layer assignment, which one value per layer can't
follow: the global routes put less wire on M5 and more on M6 and M7 than the router.

The view checks of D failed on the timing models' hold budget at FF:

.. code-block:: text

   axi         ff     input min       -8.0     -8.0     -0.0      4.7  axi_rdata[27]
   rasterizer  ff     input min       -8.0    -10.1      2.1      5.9  rast_depth[88]
   axi input min at ff: 0.0 ps over its budget at axi_rdata[27]

Trial E put an HB3xp67 in place of the HB2xp67 on each input's branch. The models then leave 7.4 ps at the AXI
inputs and 8.2 ps at the rasterizer's, and the AXI inputs keep 44.3 ps of their setup budget at SS
(``axi_wready``, was 74.4). E's own checks: insertion delay 344.0 ps, skew 33.4 ps, port registers within
14.1 ps of the mean, SLVT 16.57%, stage margins met, floorplan and scan rules, scan shift and the reset checks
pass; the layer RC check fails on 20 of 500 paths (largest -9.26%) and on M3 +5.19%, M5 -23.92% and
M6 +15.27%.

Left open
---------

- The layer RC rule is missed on every trial. It stands in ``signoff/pending`` with the figures of R12.
- Insertion delay rose from 330.2 ps on D to 344.0 ps on E, 6 ps under the limit, with no cause found.
- Trials B to E were judged on the flow's extraction. Only A was timed by the sign-off command here; E is judged
  in full in R12.

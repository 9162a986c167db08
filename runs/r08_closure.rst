===============================
R08 Closure run of the new flow
===============================

A clean checkout of commit 3c4a7b3 built from an empty build folder: ``make layout`` (3.5 minutes), then
``make signoff SIGNOFF_FLAGS=--record`` (28 minutes), which made the views, ran the whole sign-off with
``--record`` and then the project's own checks and the view checks on the same build. The flow carries the floorplan of R07, the kit's
via resistance in every extraction, layer values fitted again on trial K with it, 32 registers a clock leaf
and buffered far enables of moved clock gates.

An earlier start of the same run on commit 9b24d27 failed the sign-off's slew limit at four clock gates
(``u_fill_evict/g_quarter[1].u_gate/u_icg/SE``, 396 ps against 320): the test enable tree is built before the
tree builder moves the gates. Its far test enables are now buffered like the enables, and that run was
stopped.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   check_floorplan: floorplan and scan targets met
   scan shift on build/flow/final/zrop.v: PASS
   reset X check on RTL (18 files): PASS
   reset X check on netlist build/flow/final/zrop.v: PASS
   view load check: PASS, 11 views, 0 faults
   port budgets: PASS
   500 worst setup paths at SS, data path delay estimated against extracted
     mean error +2.86 %, largest +11.31 %, 62 beyond 5 %

.. list-table:: Main figures, before (R05) and after
   :header-rows: 1

   * - Figure
     - R05
     - R08
   * - Setup slack, func, SS
     - +87.3 ps
     - +104.7 ps
   * - Hold slack, FF
     - +4.3 ps
     - +4.4 ps
   * - Insertion delay and skew (own check, flow extraction)
     - 331.8 / 33.1 ps
     - 335.1 / 31.1 ps
   * - Synthesized cells, cell area
     - 58,095, 10,857 um2
     - 57,928, 10,938 um2
   * - Placed logic cells, SLVT share
     - 70,771, 13.24 %
     - 72,436, 11.12 %
   * - Power on the workload, SS
     - 120.3 mW
     - 119.9 mW
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Layer RC: paths beyond 5 %, largest, mean
     - 135, +10.3 %, +3.1 %
     - 62, +11.3 %, +2.9 %
   * - Layer RC: worst layer
     - -1.4 %
     - -0.7 % (M7)

Paths
-----

Worst setup path in func at SS, +104.7 ps: ``u_input/r2_y[6]`` to ``u_dispatch/credit_ok``, through the
input stage, a net of 34 loads (``rebuffer11751``, INVx11) and the carry chain of the dispatch credit count:

.. code-block:: text

    34   22.6972    0.0268    0.0202    0.6463 v rebuffer11751/Y (INVx11_ASAP7_75t_SL)
     2    1.8449    0.0176    0.0338    0.9996 v u_dispatch/_1847_/Y (MAJx2_ASAP7_75t_SL)
     3    3.1604    0.0217    0.0420    1.0668 v u_dispatch/_1849_/Y (XNOR2x2_ASAP7_75t_SL)

Worst setup path in shift at SS, +4.62 ns: ``ring_in_addr[2]`` to ``u_ring/ring_out_data[21]``, on the
ring clock at 100 MHz with the 40% port budget.

Worst hold path at FF, +4.4 ps: ``rast_x[0]`` to the port register ``u_input/skid_x[0]``, in both modes.
The five worst hold endpoints are port registers of ``rast_*`` and ``axi_rdata`` (+4.4 to +6.0 ps). The
first path inside the block is a reset synchronizer stage at +11.3 ps, and no macro input is among them. Such
a path starts at the port with a minimum delay of 0 from the mean clock arrival and is padded with input
delay cells until it meets the flow's hold margin (3 ps at the tree, 12 ps on global routes). Sign-off's
extraction takes part of that, so the margin bounds the slack:

.. code-block:: text

     19   11.3071    0.0197    0.0219    0.1991 ^ clkbuf_leaf_57_clock_tap_net/Y (BUFx4_ASAP7_75t_SL)
                     0.0202    0.0018    0.2009 ^ u_input/skid_x[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               0.0061    0.2150   library hold time
                                        -0.2194   data arrival time
                                         0.0044   slack (MET)

Global route: the first routes overflowed 34,478 tracks on 19,496 gcell edges, and the congestion passes
left 29 gcell edges one track over their adjusted capacity, all with free tracks. The tightest area,
(191.5, 115.1) to (193.8, 117.4) um at 112%, and the other hot spots lie along the pin edge of
``stage_fill`` at x = 193 um, between y = 90 and 117 um. The router ended with no violation.

Layer RC
--------

Per layer the estimate is within 0.8% of extraction. Of the 500 worst paths, 62 lie beyond 5%, against 38 to
67 on the trial layouts of R07 with the same floorplan. The failing paths spread over several small groups
(eviction write data, AXI handshakes, tag state), and of their added delay 490 ps sit on nets that global
routing lays longer than the router and 284 ps on nets whose extracted capacitance per micron lies under
their layers' mean. ``rc_correlation`` stays in ``signoff/pending``, and the block is not signed off.

Stage margins, worst loss on the 500 worst final paths against the margin:

.. code-block:: text

   placement           180.0          151.3       0          0
       loses most: u_tags/g_line[23].u_state_gate/u_icg/ENA, 259.9 ps at 10_detail_place, 108.6 ps final
   clock tree          140.0          103.3       0          0
       loses most: u_rmw/r5_stored[89]$_DFF_P_/D, 250.7 ps at 11_cts, 147.4 ps final
   global route         70.0           41.4       0          0
       loses most: u_rmw/r5_stored[100]$_DFF_P_/D, 195.2 ps at 12_global_route, 153.8 ps final

Not run: the ECO stage, which had nothing to mend.

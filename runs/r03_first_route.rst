=====================
R03 First routed pass
=====================

The placed database of R02 taken through the designed clock tree, global and detailed routing and fill, to
find the classes of fault before the first whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock insertion at SS
     - 380.6 ps (LVT tree)
     - 314.7 ps (SLVT tree)
   * - Clock skew at SS
     -
     - 23.6 ps over 18,793 clock pins, 10 macros
   * - Layer RC, paths beyond 5 %
     - 19 of 500, worst +8.5 % (stock layer values)
     - none, worst +4.1 % (fitted values)
   * - Wire capacitance per layer
     - M3 +9.9 %, M5 +5.4 %, M7 -7.2 %
     - within 5 %

Causes and fixes
----------------

- Each LVT clock buffer level costs about 35 ps at SS, so the tree missed 350 ps. The clock-tree cell list
  now names SLVT buffers.
- The fill list named LVT fillers only, and the fill stage stopped on SLVT rows. It now names every flavour.
- The stock per-layer R and C disagreed with extraction beyond 5 %. The correlation script's fitted values are
  now the flow's layer setting.
- The placement stage lost 140 to 150 ps by the final run, because clock-gate enables were timed with ideal
  clocks while the gates are clocked about 130 ps early after the tree.
- hiz1 and hiz2 abutted too closely for the router (DRT-9957), so a gap was left between them.

Figures in this record come from the router's and the flow's own timing, not from sign-off.

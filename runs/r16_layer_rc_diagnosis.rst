=======================================================
R16 Layer RC: diagnosis of the misses, layer trials
=======================================================

The diagnosis ran on the three layouts of release 1.2 as the record run R15 built them again (their LEF,
netlist and DEF equal the release's), on the layer RC check's own work folders, with no new layout.
``make rc-diagnosis`` (``scripts/rc_diagnosis.py``, also ``eco1-rc-diagnosis`` and
``zrop_1100-rc-diagnosis``) does two things:

- It splits each net's capacitance error, estimate less extraction, into parts that add up: the wire of the
  estimate's global route against the router's wire (route), the wire that the estimate adds to its global
  route (added), the estimate's layers against the router's (layer), the flow's value against the layout's
  extracted mean on each layer (value), and the layer's mean against the net's own extracted capacitance per
  um (density). It then takes one part or several out of every signal net's capacitance in the estimate's
  SPEF and times the check's 500 paths again on each. This answers which parts the misses come from, with
  slews carried along the path by the timer, not by a share out of each path.
- It splits each layer's routed signal wire by what the global route that the router followed (that of the
  global route stage) held for the same net in the same or the next gcell: wire on the same layer, wire on
  other layers only (moved by the router), a via alone (pin access), or nothing.

Paths
-----

Paths beyond 5% of extraction among the 500 worst, with parts of every net's error taken out of the estimate
(the figure in brackets counts those that were beyond 5% on the estimate as it is):

=========================================  ========  =============  =============
Estimate                                   ``zrop``  ``zrop_eco1``  ``zrop_1100``
=========================================  ========  =============  =============
as it is (the check)                       62        38             12
global route's length                      118 (51)  74 (24)        20 (11)
no wire added to the global route          34 (15)   35 (14)        4 (1)
router's length (both of the above)        37 (7)    20 (6)         4 (2)
router's layers                            107 (52)  43 (29)        17 (7)
router's length and layers                 76 (20)   28 (8)         7 (2)
and the layers' extracted means            81 (22)   28 (8)         104 (6)
the nets' own capacitance per um alone     18 (4)    14 (3)         2 (1)
extracted capacitance of each net          0         0              0
=========================================  ========  =============  =============

With each net's extracted capacitance in the estimate, every path lies within 3.8% of extraction (4.1% on
``zrop_1100``), so the misses are capacitance alone, and resistance, pins and slews are not at fault. Two parts
carry them. The estimate lays 9.3% more wire than its own global route (9.5% on ``zrop_1100``), which itself
lays 1% less than the router, and the failing long nets have an extracted capacitance per um well under their
layer's mean (0.12 to 0.15 fF/um on M6 and M7, against 0.17 to 0.19). Neither part alone explains them:
without the added wire 34 paths stay beyond on ``zrop``, and without the nets' own capacitance per um 18. The
layer part does not carry them either, since the estimate with the router's layers is worse on every level.
The values of ``zrop_1100`` (scaled by 0.9302) take out most of the added wire on average, which is why that
level has the fewest paths beyond, and also why taking the value part out as well makes it worse (104).

Nets that carry the most error times paths on ``zrop_1100``, with wire in um (routed, on the global route
that the router followed, on the estimate's global route, and in the estimate):

.. code-block:: text

   paths  routed   guide  global    est.   C/um   mean    route    added    layer    value  density  net
       3    95.7    95.2    95.8   118.9  0.192  0.189     0.02     3.89    -0.90    -1.29    -0.00  u_fill_evict/_05927_ (M6)
       1    51.8    52.4    65.0    63.2  0.134  0.189     2.26    -0.31     0.10    -0.68     2.72  net13944 (M6)
       1    66.6    67.8    65.5    84.1  0.143  0.173    -0.17     3.04    -0.04    -0.89     1.97  net4693 (M7)
       3   120.8    99.8   100.9   115.5  0.115  0.189    -3.14     2.30    -0.54    -1.65     3.61  u_fill_evict/_06329_ (M6)

The first is the typical case of added wire: the global routes of the net match the router to within 1%, and
the estimate's parasitics still lay 24% more.

Layers
------

Signal wire in um on ``zrop`` (``zrop_eco1`` within 0.3% of it on every layer) and, for each layer, the
global route that the router followed against the routed wire, the estimate's own wire against it, and the
share of the routed wire in gcells where that global route had the net on another layer only:

=====  ========  =========  ========  ============  ==============  ============  =====================
Layer  Guide     Estimate   Routed    Guide ratio   Estimate ratio  Moved share   ``zrop_1100`` ratios
=====  ========  =========  ========  ============  ==============  ============  =====================
M2     79,756    98,613     90,603    0.880         1.088           48%           0.855 / 1.071
M3     159,415   167,250    149,866   1.064         1.116           29%           1.079 / 1.141
M4     163,098   176,384    165,755   0.984         1.064           39%           0.994 / 1.066
M5     110,874   113,687    132,603   0.836         0.857           54%           0.850 / 0.871
M6     152,277   178,195    147,169   1.035         1.211           27%           1.039 / 1.216
M7     68,194    67,936     55,052    1.239         1.234           56%           1.171 / 1.167
All    733,615   802,066    741,048   0.990         1.082           40%           0.991 / 1.084
=====  ========  =========  ========  ============  ==============  ============  =====================

The per-layer misses have two causes. M5 and M7 miss by the global route's layer use (0.84 and 1.24 of the
router's), and M2 and M6 by the wire that the estimate adds to its global route (26% on M2 and 17% on M6).
The router lays about 40% of the wire in gcells where its global route had the net on another layer only, in
both directions (on ``zrop`` 34,187 um from M7 to M5 and 19,713 back, 34,431 um from M3 to M5 and 28,492
back, 37,120 um from M6 to M4 and 30,086 back), so the global route sets the layer of only 60% of the
routed wire. Pin access in gcells that no global route carries is under 1,000 um on every layer. The
estimate's global route, made again on the final placement with timing, lies within 2.1% of the one that the
router followed on every layer.

Trials
------

The trials were made on ``zrop_1100``, whose 1.1 GHz setup is the first target that a change of layers can
cost, from the database of the release layout (global route or detailed route on). The capacity trials set
``route_adjustments`` against the block's ``M2 0.30 M3 0.20 M4 0.20 M5 0.15 M6 0.15 M7 0.15``. Setup is
the worst slack at SS on OpenRCX extraction from the check's own timing, and hold is the flow's at FF; the
sign-off command was not run on the trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - Paths
     - Layers beyond 5%
     - Setup ps
     - Hold ps
     - Edges over adjusted capacity
     - M5 / M7 guide ratio
   * - Release layout
     - 12
     - M5 -22.43, M6 +13.10
     - +62.7
     - +6.4
     - 54
     - 0.850 / 1.171
   * - T1 routing without timing
     - 8
     - M5 -24.29, M6 +12.86, M7 +6.69
     - +35.3
     - +4.3
     - 54
     - 0.842 / 1.227
   * - T3 ``M2 0.15 M3 0.25 M5 0.05 M6 0.25 M7 0.35``
     - 16
     - M3 +5.25, M5 -21.91, M6 +11.55
     - +31.4
     - +4.0
     - 375
     - 0.847 / 1.154
   * - T4 ``M2 0.15 M5 0.05``
     - 4
     - M5 -21.95, M6 +13.20
     - +48.9
     - +6.7
     - 46
     - 0.849 / 1.179

Every trial routed with no edge short of tracks (the edges over adjusted capacity all had free tracks) and no
wiring fault; T1 and T4 ended with no router violation. T2 made the estimate from gcell centres (the router's
own control of the estimate, on the kept release layouts, with no new layout): the total stayed 8% over on
``zrop``, the added wire moved to M2 (+60% on ``zrop``, +46% on ``zrop_1100``) and 221 paths of ``zrop`` went
beyond 5%, so it was dropped.

- T1 asked whether the router moves wire by slack. It does not: without timing the moved share stayed at
  54% on M5 and M5's ratio where it was, M7's grew from 1.17 to 1.23, and setup lost 27 ps.
- T3 took capacity from M7, M6 and M3 and gave it to M2 and M5. The global route moved by under three points
  on any layer, M5 not at all, and setup lost 31 ps on the AXI write data inputs (``axi_wready`` to
  ``u_axi/axi_wdata[191]``), which the rule for a long north-south or AXI net judges first. Dropped.
- T4 gave M2 and M5 capacity and left the upper layers as they were. No ratio moved by more than 1.7 points
  (M2 on the guide), M5 not at all, so the rounds stop. It lost 14 ps of setup. Its 4 paths beyond 5% are
  within the spread of this placement's layouts (4 to 16 over the four here), and the per-layer half did not
  improve, so it is not carried.

Result
------

The misses come from capacitance alone, but not from capacitance per um alone: the wire that the estimate
adds to its global routes carries as much of the path half, and carries the M2 and M6 misses of the per-layer
half. Layer assignment carries only the M5 and M7 misses, and the router re-lays so much of the wire that
capacity per layer does not reach it. No trial met the carry rule, so ``zrop`` and ``zrop_eco1`` stay as
released (R10's netlist and LEF), ``zrop_1100`` stays as released in 1.2, and this is release 1.3 with the
records alone. ``signoff/pending`` keeps the row with its figures and this cause.

Stage margins did not change, because no level changed. The global route stage lost at most 41.4 ps to the
final layout on ``zrop`` and 35.2 ps on ``zrop_1100`` (R15), against 5% of the longest of their 500 paths'
data path delays (38 and 36 ps) that requirement 4 allows the estimate.

Left open
---------

- The path half needs an estimate that lays the router's length and follows each net's own capacitance per
  um. One value per layer and one common factor cannot, on this block.
- How the estimate comes to add wire to its global route was measured, not traced into the router's code.
- Sign-off was not run on the trial layouts, and ECO 1 was not applied to any, since none was carried.

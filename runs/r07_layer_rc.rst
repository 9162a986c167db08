======================================
R07 Layer RC: where the estimate parts
======================================

R05 met every limit of the sign-off command but missed the layer RC correlation: 135 of the 500 worst
setup paths were estimated more than 5% above extraction (largest +10.3%, mean +3.1%), while the wire
capacitance of every layer was within 1.4%. Two earlier attempts had changed only the layer values. This
run looks at the nets of the failing paths, finds the structures that carry the gap, and changes the
floorplan and the clock tree stage at each of them.

Diagnosis
---------

The layer RC check now puts the added delay of each path beyond 5% to the nets that carry it (a cell arc
goes to the net that it drives, since its delay follows its load) and lists the ten worst with their
routed and global lengths, vias, R, C and worst sink slew. On R05 (routed DEF sha256 9bc4d4dbf64b...):

.. code-block:: text

   nets that make the gap: 2982 ps added over 119 of the 135 paths beyond 5 %
     on wire laid longer by global routing 1527 ps, on more capacitance per um 1333 ps
     added ps paths        routed um          global um     vias      R ohm       C fF       slew ps  net
        403.5    96   21.6 M5:13 M3:6    25.1 M5:21 M4:2   19/19   523/461   3.13/4.65   80.5/88.3  u_input/_1830_
        401.8    96   97.6 M7:67 M5:26  104.9 M7:58 M5:38  25/26  1466/1577 12.05/14.63  60.4/69.4  _09204_
        383.5    96    6.7 M3:5 M2:2     8.6 M3:5 M2:3     4/4    210/218   0.62/0.88   53.0/58.8  net9691
        142.8    27   44.5 M7:27 M3:10   63.3 M3:36 M7:15 147/83   958/1084  7.63/10.34  76.4/85.5  u_input/_1831_
        107.5    30   89.3 M5:37 M7:25   94.6 M5:58 M3:31 196/142 1799/1955 13.43/15.83  75.1/80.9  net6533
         97.3     6   47.9 M6:48         50.2 M6:36 M4:9   10/10   581/738   6.46/11.87  56.8/85.4  net11173
         96.9    21   52.2 M7:30 M3:11   60.4 M3:28 M7:15 159/95  1090/1113  7.92/9.97   92.9/101.5 net6535
         79.8    96    3.0 M2:2          4.6 M3:2 M2:2     6/6     97/101    0.50/0.46   58.8/61.7  _09203_
         37.1     8   43.0 M4:41 M3:2    45.6 M6:27 M4:13  10/17   811/713   6.55/9.68   34.8/44.8  net11701
         32.5     9   43.6 M6:20 M7:18   46.7 M7:24 M6:21  17/19   587/578   6.25/9.23   39.4/46.8  net2648
     (routed and extracted first, then global route and estimate)

The gap is capacitance, not resistance. R differs in both directions and by little, except where the
router takes a lower layer than global routing. Capacitance is 10 to 85% high, about half of it because
global routing lays the net 5 to 50% longer than the router, and half because the net's extracted
capacitance per micron lies well under its layers' mean (0.12 to 0.14 fF/um on long M6 and M7 nets, against
0.17 to 0.18). Over all 72,000 nets the estimate is 7% above extraction, long nets and short alike, so the
layer values are right on average, and the error sits on particular nets. The higher load gives a slower
edge at the sinks (up to 30 ps), which the next cell turns into more delay, most in the hold delay cells
that stand on these paths.

Two structures carry 128 of the 135 paths:

- ``rast_valid`` stood at the south end of the rasterizer bus, which spread over 80% of the west edge. The
  skid buffer's load enable (``_09204_`` and the nets after it) ran 98 um along the edge to 250 registers.
  95 paths.
- The eviction path from ``evict_state`` through the tile buffer's window select to ``stage_evict``
  ``wd_in`` ran from the staging pair down a bank channel to the tile buffer at the banks' read data pins,
  which sit at the foot of their pin edges, and back up: three to four nets of 50 to 125 um on each path.
  33 paths.

Detours in the staging channel were not the cause: with no global routing adjustments the count was 131,
and with higher ones (0.3 to 0.5) 191. Estimates from gcell centres in place of taut routes gave 206 paths beyond 5%,
and estimates from the extraction rules gave 74, both on the same layout and both with the same two
structures at the top.

Trial layouts
-------------

Each trial ran the flow from the same netlist to the routed, extracted layout and then the layer RC check.
Each row adds one change to the row it names.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Beyond 5%
     - Largest
     - Mean
     - WNS / hold (ps)
   * - R05
     - as built
     - 135
     - +10.3 %
     - +3.1 %
     - +87 / +4.3
   * - A
     - R05, rasterizer handshake in the middle of its bus, bus over the middle 40% of the west edge
     - 45
     - -13.4 %
     - +1.3 %
     - +94 / +8.0
   * - B
     - A, staging pins over the bank channels
     - 50
     - +10.4 %
     - -0.3 %
     -
   * - C, D
     - A, AXI pins 130 and 70 um past the staging pair
     - 66, 51
     - +15.6 %, +14.2 %
     - +2.3 %, +1.7 %
     -
   * - E
     - A, every channel's handshake in the middle of its bus
     - 57
     - -15.2 %
     - +2.2 %
     -
   * - F
     - E, a wire length limit of 60 um in every repair
     - 337
     - +32.1 %
     - +5.6 %
     -
   * - G
     - A, a buffer beside the driver of each clock gate enable over 30 um
     - 61
     - -15.0 %
     - +1.6 %
     - +124 / +6.7
   * - H
     - G, a 16 um port strip between the north edge and the staging pair
     - 42
     - +8.7 %
     - +1.2 %
     - +81 / +4.3
   * - I
     - H, banks upside down
     - 42
     - -14.3 %
     - +0.7 %
     - +86 / +8.3
   * - J
     - I, port registers under their pins
     - 40
     - -14.9 %
     - +1.1 %
     - +85 / +5.4
   * - K
     - J with the clock tree margin at 140 ps, as committed but for the route margin
     - 38
     - -12.2 %
     - +2.4 %
     - +128 / +7.1

Each change removed the group that it aimed at, but the count also moves by about 15 from trial to trial
as placement changes, so only the groups are read, not single counts:

- The centred rasterizer handshake removed all 95 rasterizer paths (A).
- After the tree, 90 to 104 clock gates stand over 30 um from the gate that drives their enable (a NAND2xp5
  driving 74 um, with a 200 ps edge). Buffering them removed the 7 to 22 clock gate paths (G).
- With the staging pair flush with the north edge, the AXI port registers stood 50 to 90 um from their pins
  and the port wires crossed the pair in bundles, with up to 0.26 fF/um. The port strip cut the AXI port
  paths from 29 to 7 (H).
- Upside down, the banks' read data pins face the staging pair. The eviction paths fell from 35 to 10 (I).
- Port registers placed under their pins changed little (J), because the port strip is crowded: a 0.3 um
  connection between two of its buffers was routed 60 um around.
- The wire length limit buffered thousands of nets and broke the correlation everywhere (F). More room for
  the AXI pins (C, D) and centred AXI handshakes (E) made their groups larger.

Fix
---

The flow takes the changes of J: rasterizer handshake centred, clock gate enables buffered, port strip,
banks upside down and port registers under their pins. The clock tree stage lost up to 134 ps in H to K
and global routing up to 59 ps in K, so their margins rise from 120 to 140 ps and from 55 to 70 ps. The layer values moved by at most 3.1% (M6) on J and are kept,
since a refit would raise the estimates, which are already high on the failing paths. The run with the
committed flow is R08.

Left open
---------

What remains in J is spread over the eviction path (its tile buffer still lies 40 to 60 um from
``stage_evict``) and the AXI port strip (crowded, so that the router takes detours that global routing does
not). Both are nets whose extracted capacitance per micron differs from the layer mean by 30 to 50%, which
one value per layer can't follow.

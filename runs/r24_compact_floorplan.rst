=========================================================
R24 Floorplan and trial layouts of zrop_compact
=========================================================

The level ``zrop_compact`` is the block at 1.0 GHz with the function of ECO 1 on an outline for 60% starting
utilization. Its synthesis (``make zrop_compact-synth``) gave a netlist equal byte for byte to ECO 1's own
synthesis, 58,200 cells. Stage 1 then sized the outline from it before any layout: 9,846.9 um2 of cells on the
scan-ready netlist and 14,348.0 um2 of macros over 60% give a core of 254.016 x 158.760 um (60.00%) and a die
of 258.336 x 163.080 um, 42,129 um2 against the goal of 42,700. That core went into the level's settings and
did not change afterwards.

One floorplan was designed (ZROP specification, section Die-cost derivative zrop_compact) and laid out four
times from the same netlist, each time with ``make zrop_compact-layout`` at 8 threads. A layout takes under
three minutes from the netlist to the GDS. Trials 2 to 4 changed only the clock tree stage, so their
placement is trial 1's.

Floorplan
---------

The block's rules, with three settings of the level:

- ``west_strip 0``, which puts ``hiz0`` flush with the west edge and gives the middle strip 21.3 um, with
  rows for taps. The block's widths leave it 4.3 um, and the macro script stops there.
- ``port_strip 11.96``, which leaves equal bands of 8 um under and over the macro row.
- ``west_pins_above_row 1``, a new pin rule that puts the rasterizer pins on the west edge above the row,
  beside the input stage. On the block it is not set, and stage 3 of ``zrop`` and ``zrop_1100`` rebuilt its
  DEF and pin script byte for byte.

The floorplan check passed on the placed DEF at 60.00%, and its fault ``start_outline_grown`` (the start DEF
grown to 51.76%) failed it with ``FAIL utilization: starting utilization 51.76 % is not within 1.0 of 60 %``.
Global placement and the edge regions took the new outline as they found it: the north edge region 216.5 um2
in 1,434 um2, the west 132.3 in 849, the east 301.5 in 1,905, the south 726.5 in 1,883.

Regions on the routed layout (``make zrop_compact-floorplan-regions``), with the same report on the block's
final layout of R22's build for comparison:

.. code-block:: text

   region                        rows um2 cells um2  fill  largest units           zrop: rows, cells, fill
   south strip                       1716       680   40%  ring 495, regs 169        2956,  782, 26%
   hiz0|hiz1                         1344       554   41%  hazard 398, hiz 35        1344,  391, 29%
   hiz2|hiz3                         1344       493   37%  hiz 305, fill_evict 102   1344,  393, 29%
   hiz3|bank0 (middle strip)         1470       964   66%  tags 673, rmw 119         1596,  880, 55%
   bank0|bank1                       1344       520   39%  fill_evict 408, rmw 51    1344,  329, 24%
   bank2|bank3                       1344       542   40%  fill_evict 475            1344,  465, 35%
   east strip                        1260       447   35%  dispatch 257              1260,  212, 17%
   band west of the pair             9096      5516   61%  hazard 1357, tags 1355   11522, 5758, 50%
   band under the pair                443       258   58%  fill_evict 214             789,  456, 58%
   pair channel                       752       343   46%  axi 151, fill_evict 133    752,  218, 29%
   port strip over the pair           898       133   15%  axi 132                   1244,  287, 23%
   band east of the pair             1716       597   35%  fill_evict 315, axi 165   1923,  623, 32%

The block's west strip (1,260 um2, 12% full) is gone, and the input stage stands in the band above ``hiz0``.
The band west of the pair holds the in-flight table, the tags, the fill and evict logic and the AXI master at
61%, against 50% on the block. The fullest region is the middle strip, where a quarter of the tags stand.

Trials
------

=====  =========================================  ==========  ==========  =============  ==========  ========  =========  =============
Trial  Change                                     Placed WNS  CTS WNS     Global route   Final WNS   Hold FF   Insertion  CTS loss
                                                  (ps)        (ps)        WNS (ps),      (ps)        (ps)      (ps)       (margin)
                                                                          overflow
=====  =========================================  ==========  ==========  =============  ==========  ========  =========  =============
1      block's settings                           +127.8      +88.2       +46.4, 43      +94.7       +5.6      349.7      128.8 (140)
2      ``clock_max_skew`` 30                      +127.8      +88.2       +46.4, 43      +94.7       +5.6      349.7      128.8 (140)
3      tree cells BUFx8 and BUFx12                +127.8      +58.0       +43.7, 54      +73.8       +6.6      321.1      138.9 (140)
4      as 3, ``cts_setup_margin`` 150             +127.8      +58.0       +43.7, 54      +73.8       +6.6      321.1      138.9 (150)
=====  =========================================  ==========  ==========  =============  ==========  ========  =========  =============

Slacks are the flow's, at SS with OCV and uncertainty, on the router's extraction for the final column. The
overflow is the tracks that global routing leaves over capacity after its repair (29 on the block's layout).
No gcell edge was short of tracks, and detailed routing ended with no violation in every trial. The tightest
gcells (111 and 112%) lie in the 4 um band under ``stage_fill``, where the bank channels meet the fill and
evict logic.

Trial 1 met every target on the flow's figures, and the sign-off command, run on its routed layout with
``--only parasitics,slack,electrical,clocks,power,ir,placement,routing`` (26 minutes), passed all eight
checks: setup +106.3 ps, hold +5.8 ps, power 120.0 mW, static drop 1.26% (7.9 mV), utilization 63.5% after
layout. Its insertion delay, 349.7 ps, left 0.3 ps under the limit. The latest sinks were the flops of tag
lines 50 and 63 behind their clock gates, where a BUFx4 leaf took 61 ps to reach 17 flops:

.. code-block:: text

   754.1 v clkbuf_leaf_30_clock_tap_net/Y (BUFx8_ASAP7_75t_SL)
   771.0 v u_tags/g_line[50].u_state_gate/u_icg/GCLK (ICGx1_ASAP7_75t_SL)
   804.9 v clkbuf_0_u_tags__00186_/Y (BUFx8_ASAP7_75t_SL)
   865.9 v clkbuf_leaf_0_u_tags__00186_/Y (BUFx4_ASAP7_75t_SL)

Trial 2 lowered the tree builder's skew limit, which it was not using to the full, and built the same tree.
Trial 3 took BUFx4 out of the tree's cells. The latest sink came 28.6 ps earlier, 321.1 ps, with skew
32.5 ps and the port registers within 13.5 ps of the mean arrival. The tree builder then found nothing to
gain by skew on purpose, so setup after the tree fell by 30 ps, and the final WNS by 21 ps to +73.8 ps, at
the bank data registers ``u_rmw/r5_stored``, whose capture clock now comes 44 ps before the launch. The
clock tree stage lost 138.9 ps of its 140 ps margin on them. Trial 4 gave the stage a margin of 150 ps,
set from that loss. Repair after the tree made the same changes, so the layout equals trial 3's, and the
loss stands 11.1 ps inside its margin. Trial 4's settings are the level's.

The leakage recovery ran on trials 1 and 4 (run R25 for trial 4). On trial 1 it swapped 11,977 cells and
saved 387.6 uW of library leakage, with the worst endpoint held at the register guard of 84.9 ps.

One of the checks of trial 4 was first run with an incomplete set of make variables, which rebuilt the
level's layout from the block's netlist. Its figures were discarded, and the layout was rebuilt from the
level's netlist with ``make zrop_compact-layout``.

Not done
--------

- No second floorplan was tried, because the first met every target. The floorplan trials that the plan allows
  (three well-founded floorplans before a release with misses) were not needed.
- Strap pitch and width were not changed. The drop on trial 1, 1.26% of the 3% allowed, left no reason to
  add metal, and a sparser grid was not tried.
- The layer RC check failed on every trial, as on every level (52 of 500 paths beyond 5% on trial 4, 77 on
  trial 1).

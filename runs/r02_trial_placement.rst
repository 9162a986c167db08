=========================
R02 First trial placement
=========================

The first placement of the synthesized netlist of R01 on the designed floorplan, with scan flops swapped in
and 16 chains stitched, repaired at SS with FF hold, ideal clocks.

.. code-block:: text

   outline            283.608 x 177.120 um core, 52.00 % utilization (scan flops counted)
   setup WNS (ss)       25.7 ps
   hold WNS (ff)         2.0 ps
   instances           93294
   taps                 7597
   delay_cells          1873
   without_taps        85697
   global route        0 overflow, 18.5 % usage

Decision
--------

The plan sets ``COMPRESS_PIXELS`` from the count at the first trial placement, to come nearest 50,000 placed
instances. At 16 the block had 93,294 placed instances, far above the plan, so it was set to 8, which saves
about 2,300 cells in the compressor and decompressor. The hit path does not use them.

The size stays well above the plan's 50,000 at either setting. The plan's flop estimate left out most of the
tag state and the in-flight table. The locked ceiling of 100,000 cells holds.

Not checked in this run: clock tree, routing and extraction.

====================================
R14 Release run of three levels, 1.2
====================================

The release run of R13 had signed off ``zrop_1100`` alone under the release bars. This run repeats it for every
level: a clean checkout of commit 9181474 beside the project's locked limits, in a copy of R13's build folder,
with ``make signoff SIGNOFF_FLAGS=--release`` (106 minutes at 8 threads). The commit's build inputs are those
of b7e0802, so no layout stage ran again. The ECO 1 GDS was merged again and the views were written anew from
the kept databases.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 22 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 280 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zrop_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 90 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zrop_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure that the command compared with ``runs/signoff.csv`` equals R13's (setup +104.7, +70.7 and
+63.4 ps, hold +4.4, +4.8 and +4.8 ps). The own checks and view checks gave R13's results: scan shift, the
four-state reset checks, the floorplan and scan rules, clock figures, SLVT share and stage margins pass, every
view loads, and the timing models stay within the port budgets. ``make`` ended with an error on the layer RC
correlation alone, on all three layouts:

.. code-block:: text

   zrop       FAIL paths: 62 of 500 beyond 5 %, largest +11.31 %
   zrop_eco1  FAIL paths: 38 of 500 beyond 5 %, largest +9.53 %
   zrop_1100  FAIL paths: 12 of 500 beyond 5 %, largest +8.10 %
              FAIL layers: M5 -22.43 %, M6 +13.10 % beyond 5 %

The views of ``zrop_1100`` hash as in R13's release run, the GDS included, since it was not written again. Those
of ``zrop_eco1`` hash as in release 1.1 but for the GDS, whose stream carries its write time, and the LEF and
netlist of ``zrop`` hash as in release 1.0.

Left open
---------

- The layer RC correlation on all three levels, so the block is not signed off.
- The run reused R13's layouts. A release run that rebuilds every level from an empty folder was not made;
  R13 did that under the record bars.

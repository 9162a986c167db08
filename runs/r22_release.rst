==============================
R22 Release run, release 1.4
==============================

The release run took a clean checkout of commit 0d63b56, the build inputs of release 1.4, and ran ``make
signoff SIGNOFF_FLAGS=--release`` from an empty build folder, from 22:17 to 03:49 (332 minutes at 8
threads, beside the record run R21 on the same commit; one sign-off command ran at a time, behind a file lock
given on the make command line). It built the five levels again, signed each off under the release bars and
ran the own checks and view checks:

.. code-block:: text

   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS zrop_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS zrop_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS zrop_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS zrop_1100_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL paths: 62 of 500 beyond 5 %, largest +11.31 %
   FAIL paths: 38 of 500 beyond 5 %, largest +9.53 %
   FAIL paths: 12 of 500 beyond 5 %, largest +8.10 %
   FAIL paths: 17 of 500 beyond 5 %, largest +8.73 %
   FAIL paths: 10 of 500 beyond 5 %, largest -7.19 %

Lock, goals, faults and record passed at every level: lock 3 of 3 on ``zrop`` and ``zrop_1100`` and 2 of 2 on
the derived levels, goals 3 of 3 and 8 of 8, faults 12 of 12 on ``zrop`` and 1 of 1 on each other level, and
record 17 of 17 everywhere, so every figure lies within 2% of ``runs/signoff.csv``, which R21 wrote again
unchanged. Frozen passed on the three derived levels (7, 6 and 6 items): no cell moved on any of them, ECO 1
rerouted 247 nets, and the recovery rerouted none and resized 14,475 and 23,290 cells.

Scan shift, the four-state reset check on RTL and netlist, the clock figures, the SLVT share, the stage
margins and the swap check passed on every layout that runs them, and so did the view load check (11 views,
0 faults) and the port budgets on every level's views. ``make`` exited 2 on the layer RC correlation alone,
on all five layouts (the FAIL lines above). The figures of the two layouts for integration:

==========================  ==================  ======================
Figure                      ``zrop_eco2``       ``zrop_1100_eco2``
==========================  ==================  ======================
Setup, func, SS (ps)        +71.7               +60.2
Hold, FF (ps)               +7.2                +6.3
Power on the workload (mW)  119.6               131.8
Static IR drop              0.88%               1.63%
Insertion delay, skew (ps)  335.1, 31.1         319.1, 29.7
Port registers (ps)         10.4                11.2
SLVT share                  7.21%               9.47%
Stage losses (ps)           142.0, 108.9, 69.0  169.6, 128.3, 69.5
Layers beyond 5%            M2 to M7            M5, M6
==========================  ==================  ======================

They equal those of R19 and R20.

Views
-----

Every view of the five levels hashes as in R19's build folder and in R21 but the GDS, which differs by its
write time: the LEF and netlist of ``zrop`` are those of release 1.0, every other view of ``zrop_eco1`` and
``zrop_1100`` is that of the README's tables for releases 1.1 and 1.2, and every view of ``zrop_eco2`` and
``zrop_1100_eco2`` but the GDS is that of the README's table for release 1.4, whose GDS hashes are those of
this run.

Left open
---------

- The layer RC correlation on all five levels (``signoff/pending``), as diagnosed in R16.
- The leakage aim (22.5% and 36.3% against half) and the guard held on the flow's timer alone
  (``signoff/pending``), as recorded in R19 and R20.
- The GDS hashes change from run to run, since the stream carries its write time.

=============================================
R12 First record run of three levels, failed
=============================================

A clean checkout of commit 3b848b1 was built from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record`` (94 minutes at 8 threads): the 1.0 layout, ECO 1 on it and the layout of
``zrop_1100`` (trial E of R11), each with its sign-off, own checks and view checks. The checkout stood outside
the project's folder of locked limits, so the sign-off command compared no lock. ``zrop`` and ``zrop_eco1``
passed as in R10, and ``zrop_1100`` failed on two checks:

.. code-block:: text

   SIGNOFF PASS zrop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   FAIL  electrical   11 of 13 items passed, 184 s
      slew/func/SS fail 8 pins over; worst load_slew18022/A 0.424 ns (at most 0.32), scan_enable_1_29/A 0.4227 ns
   error layer_rc_value_off: the command fails without the fault: make[2]: *** [flow/backend.mk:177:
      rc-correlation-again] Error 1
   SIGNOFF FAIL zrop_1100 (not signed off): 26 passed; failed: electrical, faults

The views of ``zrop`` and ``zrop_eco1`` hash as in R10 (LEF ``4c151056...`` and ``6ceb5beb...``, netlist
``f48846f9...`` and ``8a9ca530...``), and their setup and hold slacks are R10's: +104.7 and +4.4 ps, +70.7
and +4.8 ps.

Slew on the scan enable tree
----------------------------

The eight pins are the loads of one net of the scan enable tree. Its driver ``scan_enable_2_1`` went in as a
BUFx8 at scan stitching and came out of global routing repair as a BUFx2, beside four buffers that repair had
put on the net:

.. code-block:: text

   11_cts:           - scan_enable_2_1 BUFx8_ASAP7_75t_L + PLACED ( 183708 99090 ) FS ;
   12_global_route:  - scan_enable_2_1 BUFx2_ASAP7_75t_R + PLACED ( 183708 99090 ) FS ;

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, so the flow's timer sees the tree as
constant nets: on the global routes it gave those loads 39 to 47 ps of slew, against 0.42 ns at sign-off,
which judges slew whatever the case analysis. The 1.0 layout has the same BUFx2 and passed by the length of its
net. The level's overlay now replaces the flow's slew and capacitance repair with one that runs a second
time with both ports free (``flow/zrop_1100/scan_enable.tcl``, through ``repair_electrical``, which
``flow/load.tcl`` defines for the block as plain repair). The block's stage scripts call that procedure, and
the block's layout is unchanged by it.

The fault of the layer RC check
-------------------------------

``layer_rc_value_off`` runs the check's comparison again on the extraction that the own check keeps. In ``make
signoff`` the sign-off of ``zrop_1100`` ran before its own checks, so a copy of the build had no extraction,
and the clean run failed. The own checks of ``zrop_1100`` now run ahead of its sign-off, and
``make rc-correlation-again`` extracts afresh where nothing is kept.

Other figures of zrop_1100
--------------------------

Setup +42.4 ps and hold +6.8 ps at sign-off, shift setup +4.64 ns, IR drop 1.50% (9.5 mV), power 132.0 mW
of which 114.7 mW in the macros, 74,107 placed cells. Own checks: insertion delay 344.0 ps, skew 33.4 ps,
port registers within 14.1 ps of the mean (limit 45.4), SLVT 16.57%, stage margins met (losses 132.7, 115.5
and 43.1 ps), floorplan and scan rules, scan shift, reset checks, view load check and port budgets pass. The
layer RC check fails on every level:

.. code-block:: text

   zrop       FAIL paths: 62 of 500 beyond 5 %, largest +11.31 %
              FAIL layers: M2 +8.65 %, M3 +10.78 %, M4 +5.42 %, M5 -15.91 %, M6 +20.26 %, M7 +17.72 %
   zrop_eco1  FAIL paths: 38 of 500 beyond 5 %, largest +9.53 %
              FAIL layers: M2 +8.64 %, M3 +10.78 %, M4 +5.16 %, M5 -16.03 %, M6 +20.50 %, M7 +17.96 %
   zrop_1100  FAIL paths: 20 of 500 beyond 5 %, largest -9.26 %
              FAIL layers: M3 +5.19 %, M5 -23.92 %, M6 +15.27 %

A trial of the fixed flow (trial F) gave +57.9 ps on the flow's extraction, 75,846 cells and stage losses of
158.5, 129.3 and 35.2 ps, with the scan enable driver sized to a BUFx6f. The record run is made again as R13.

=============================
R17 Release run, release 1.3
=============================

The release run took a clean checkout of commit 70c21df, whose build inputs are those of the record run R15
(commit ea67bfe), and ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (107
minutes at 8 threads). It built the three levels again, signed each off under the release bars and ran the
own checks and view checks:

.. code-block:: text

   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS zrop_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS zrop_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lock, goals, faults and record passed at every level (record 17 of 17 each, so every figure equals R15's).
Scan shift, the four-state reset check on RTL and netlist, the view load check (11 views, 0 faults) and the
port budgets passed on every layout, and ``make`` exited 2 on the layer RC correlation alone. Every view of
the three levels hashes as on R15 but the GDS, which differs by its write time. So the LEF and netlist of
``zrop`` are those of release 1.0, and every other view of ``zrop_eco1`` and ``zrop_1100`` is that of the
README's tables for releases 1.1 and 1.2.

Against release 1.2
-------------------

No level changed, so every figure is that of release 1.2 (R13 and R14):

==========================  ==========  ==============  ==============
Figure                      ``zrop``    ``zrop_eco1``   ``zrop_1100``
==========================  ==========  ==============  ==============
Layer RC paths beyond 5%    62          38              12
Largest path error          +11.31%     +9.53%          +8.10%
M2                          +8.65%      +8.64%          within 5%
M3                          +10.78%     +10.78%         within 5%
M4                          +5.42%      +5.16%          within 5%
M5                          -15.91%     -16.03%         -22.43%
M6                          +20.26%     +20.50%         +13.10%
M7                          +17.72%     +17.96%         within 5%
Setup, func, SS (ps)        +104.7      +70.7           +63.4
Hold, FF (ps)               +4.4        +4.8            +4.8
Stage losses (ps)           151.3,      not judged      158.5,
                            103.3,                      129.3,
                            41.4                        35.2
==========================  ==========  ==============  ==============

Left open
---------

- The layer RC correlation on all three levels (``signoff/pending``), as diagnosed in R16.
- Stage margins are judged on the full runs of ``zrop`` and ``zrop_1100``, not on the ECO layout.
- The GDS hashes change from run to run, since the stream carries its write time.

====================================
R21 Record run of five levels, 1.4
====================================

The record run took a clean checkout of commit 0d63b56 beside the project's locked limits, in an empty build
folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` from 22:17 to 04:28 (371 minutes at 8
threads). Its build inputs are those of release 1.4. It built the 1.0 layout, ECO 1 on it, the layout of
``zrop_1100`` and the leakage recovery of both grades, and ran for each of the five levels the sign-off
command, the own checks and the view checks.

The release run R22 ran beside it on the same commit, from its own checkout and empty build folder. The make
command line of both gave the sign-off command behind a file lock (``SIGNOFF="flock LOCKFILE signoff"``), so
that one whole sign-off ran at a time, while the other run built its layouts or ran its own and view checks.
The release run took the lock first at each level.

.. code-block:: text

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL paths: 62 of 500 beyond 5 %, largest +11.31 %
   FAIL paths: 38 of 500 beyond 5 %, largest +9.53 %
   FAIL paths: 12 of 500 beyond 5 %, largest +8.10 %
   FAIL paths: 17 of 500 beyond 5 %, largest +8.73 %
   FAIL paths: 10 of 500 beyond 5 %, largest -7.19 %

The sign-off command passed at every level, and ``make`` exited 2 on the layer RC correlation alone, on all
five layouts (the FAIL lines above). Every figure that the run wrote to ``runs/signoff.csv`` equals those
recorded before (R15 for ``zrop``, ``zrop_eco1`` and ``zrop_1100``, R20 for the two recovered levels), so the
file is unchanged.

Layouts and views
-----------------

Every layout equals those of R19 and R20: the netlist and LEF of ``zrop`` (release 1.0), the
netlist of ``zrop_eco1`` (release 1.1) and of ``zrop_1100`` (release 1.2), and the DEF and netlist of
``zrop_eco2`` and ``zrop_1100_eco2`` as R19 wrote them. Every view of the five levels hashes as in R22 but
the GDS, which differs by its write time. Lock, goals and faults passed at every level,
and frozen on the three derived levels. Scan shift, the four-state reset check on RTL and netlist, the clock
figures, the SLVT share, the stage margins, the swap check, the view load check (11 views, 0 faults) and the
port budgets passed wherever they run.

==========================  ==========  ==============  ==============  ==============  ==================
Figure                      ``zrop``    ``zrop_eco1``   ``zrop_1100``   ``zrop_eco2``   ``zrop_1100_eco2``
==========================  ==========  ==============  ==============  ==============  ==================
Setup, func, SS (ps)        +104.7      +70.7           +63.4           +71.7           +60.2
Hold, FF (ps)               +4.4        +4.8            +4.8            +7.2            +6.3
Power (mW)                  119.9       119.9           132.6           119.6           131.8
Static IR drop              0.88%       0.88%           1.64%           0.88%           1.63%
Cells resized, moved        --          0, 0            --              14,475, 0       23,290, 0
Nets rerouted               --          247             --              0               0
SLVT share                  11.12%      11.14%          19.98%          7.21%           9.47%
Layer RC paths beyond 5%    62          38              12              17              10
Layers beyond 5%            M2 to M7    M2 to M7        M5, M6          M2 to M7        M5, M6
Stage losses (ps)           151.3,      not judged      158.5,          142.0,          169.6,
                            103.3,                      129.3,          108.9,          128.3,
                            41.4                        35.2            69.0            69.5
==========================  ==========  ==============  ==============  ==============  ==================

Stage losses are judged on the full runs of ``zrop`` and ``zrop_1100`` and on both recovered levels, against
margins of 180, 140 and 70 ps; ``zrop_eco1`` was never held to them (flow notes, Leakage recovery).

Left open
---------

- The layer RC correlation on all five levels (``signoff/pending``).
- The leakage aim and the guard on the flow's timer (``signoff/pending``), as in R19 and R20.
- The run passed the record bars. The release bars are those of R22.

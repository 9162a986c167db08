=====================================
R15 Record run of three levels, 1.3
=====================================

The record run is a clean checkout of commit ea67bfe beside the project's locked limits, built from an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record`` (114 minutes at 8 threads). Its build inputs are
those of release 1.2, and those of release 1.3, which adds the layer RC diagnosis and records alone. It built
the 1.0 layout, ECO 1 on it and the layout of ``zrop_1100``, and ran for each level the sign-off command, the
own checks and the view checks. The sign-off command passed at every level, and ``make`` ended with an error
on the layer RC correlation alone, on all three layouts:

.. code-block:: text

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL paths: 62 of 500 beyond 5 %, largest +11.31 %
   FAIL paths: 38 of 500 beyond 5 %, largest +9.53 %
   FAIL paths: 12 of 500 beyond 5 %, largest +8.10 %

Every figure that the run wrote to ``runs/signoff.csv`` equals R13's, so the file is unchanged. The LEF and
netlist of ``zrop`` hash as in release 1.0, and every view of ``zrop_eco1`` and ``zrop_1100`` but the GDS
hashes as in the README of release 1.2. The GDS differs by its write time.

==========================  ==========  ==============  ==============
Figure                      ``zrop``    ``zrop_eco1``   ``zrop_1100``
==========================  ==========  ==============  ==============
Setup, func, SS (ps)        +104.7      +70.7           +63.4
Hold, FF (ps)               +4.4        +4.8            +4.8
Power (mW)                  119.9       119.9           132.6
Layer RC paths beyond 5%    62          38              12
Layers beyond 5%            M2 to M7    M2 to M7        M5, M6
Stage losses (ps)           151.3,                      158.5,
                            103.3,                      129.3,
                            41.4                        35.2
==========================  ==========  ==============  ==============

Stage losses are judged on the full runs of ``zrop`` and ``zrop_1100`` against their margins of 180, 140 and
70 ps. Run R16 diagnoses the layer RC misses on these three layouts.

Left open
---------

- The layer RC correlation on all three levels, as above.
- The run passed the record bars. The release bars are run in R17 from its own clean checkout and empty
  build folder.

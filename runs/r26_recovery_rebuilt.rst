=======================================================
R26 Recovered levels rebuilt with the guard on sign-off
=======================================================

Run R23 found that the recovery's guard was held on the router's extraction, which carries 8.1% more net
capacitance than the OpenRCX extraction that sign-off times, and that this, not the timers, cost
``zrop_1100_eco2`` 3.2 ps of sign-off's worst slack in release 1.4. Commit c0e4067 took its fix into the
recovery: the guard is measured on the base layout's OpenRCX view and held on a second SS scene of it, the
stage floors stay on the flow's extraction, and the recovery's sessions time gate inputs on one net one at a
time. This run rebuilt ``zrop_eco2`` and ``zrop_1100_eco2`` with it in the working build (``make eco2``,
``make zrop_1100-eco2``, 8 threads) and signed each off with its own checks and view checks (``make
signoff-zrop_eco2`` and ``signoff-zrop_1100_eco2``, 6 threads). The bases were rebuilt first, because the pin
rule of run R24 changed the stamp of stage 3; every stage of ``zrop`` and ``zrop_1100`` gave the same
results as before. The record of release 2.0 will build all of it again from a clean checkout.

.. code-block:: text

   SIGNOFF PASS zrop_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS zrop_1100_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Both pass the record check against the figures of release 1.4 in ``runs/signoff.csv``, and every own check
and view check but the layer RC correlation.

=========================================  ==================  ==================  ==================  ==================
Figure                                     ``zrop_eco2`` 1.4   ``zrop_eco2`` R26   ``zrop_1100_eco2``  ``zrop_1100_eco2``
                                           (R22)                                   1.4 (R22)           R26
=========================================  ==================  ==================  ==================  ==================
Guard at registers, macro reads, writes    129.6, 179.7,       143.7, 204.0,       66.9, 110.6,        83.3, 136.2,
(ps, before the macro terms)               171.1               198.7               127.4               156.6
Cells swapped                              14,475              13,848              23,290              21,757
Sign-off setup WNS, func SS (base)         +71.7 (+70.7)       +71.6 (+70.7)       +60.2 (+63.4)       +63.1 (+63.4)
Sign-off hold WNS, FF                      +7.2                +7.2                +6.3                +6.2
Standard-cell leakage at SS (uW)           665.1               672.3               908.1               927.6
Standard-cell leakage at TT (uW)           92.4                93.4                131.6               134.1
SLVT share                                 7.21%               7.53%               9.47%               10.14%
Power on the workload, SS (mW)             119.6               119.6               131.8               131.9
Stage losses, placement, CTS, global       142.0, 108.9,       161.6, 132.8,       169.6, 128.3,       168.8, 128.6,
route (ps)                                 69.0                69.0                69.5                69.5
Layer RC paths beyond 5%                   17                  19                  10                  13
=========================================  ==================  ==================  ==================  ==================

Sign-off's worst setup slack of ``zrop_1100_eco2`` now stays 0.37 ps under its base's, inside the 0.5 ps that
an endpoint under its guard may lose, against 3.2 ps in release 1.4. The run equals the trial of run R23 on
that level (21,757 cells swapped, 651.1 uW of library leakage saved). The guard on OpenRCX's view is larger,
because OpenRCX gives more coupling capacitance, which the Miller factor multiplies, so both grades save a
little less: 21.7% and 34.9% of the standard-cell leakage at SS, against 22.5% and 36.3%. The pending row
``eco2_guard_timer`` is closed.

Under the guard's slow-wire assumption on the final layouts' OpenRCX views (``make slow-wires``), ``zrop_eco2``
has 12 endpoints below zero (worst -45.0 ps) and ``zrop_1100_eco2`` 48 (worst -30.3 ps, 44 of them
registers). These are estimates on our own assumptions, given in the integration notes.

Not done
--------

- Both levels were rebuilt in the working build, not from a clean checkout. Their views, GDS included, get
  their hashes from the release run of release 2.0.
- The stage margin check still reads the flow's extraction (DR-23), so requirement 5 is judged there, and
  the flow's own stages keep their timer set-up.

==================================================
R25 The closed level zrop_compact, with recovery
==================================================

Trial 4 of run R24 is the level's layout. This run built it with the settings of commit cf8a6f6, ran its
leakage recovery as the last stage (``make zrop_compact-eco2``, with the guard on sign-off's extraction of
run R23's fix), wrote its views and signed it off with every own check and view check (``make
signoff-zrop_compact SIGNOFF_THREADS=6``), in the working build folder beside the rebuild of the two other
recovered levels (run R26). It is not the record run of release 2.0.

Recovery
--------

The guard was measured on the routed database's OpenRCX view: 109.3 ps at registers and ports, 211.0 ps at
macro reads and 169.0 ps at macro writes, to which the macro terms add 55 and 20 ps. The recovery swapped
12,193 cells (9,642 logic, 857 flops, 802 hold delay cells, 892 port cells), moved none, and saved
392.4 uW by the kit's state-averaged figures. What stopped it, in leakage that the refused moves would have
saved:

.. code-block:: text

   refused   2078    133.7 uW  own slack under the guard
   refused   1874     56.4 uW  setup floor: guard
   refused   3652     92.2 uW  setup floor: 12_global_route

The power tool gives 959.7 uW of standard-cell leakage at SS before and 681.7 uW after (29.0% less), and
139.8 and 95.1 uW at TT. The clock tree, which is never swapped, leaks 294.9 uW at SS, 30.7% of the start.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL zrop_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels
   figures: die_area_um2=42129 core_area_um2=40328 cell_area_um2=11047 wire_length_um=7.8631e+05
   power_mw=119.6 period_ns=1 setup_slack_ns=0.084626 hold_slack_ns=0.007002

Every check passed but ``record``, because ``runs/signoff.csv`` had no row of the new level. The level was
then signed off alone with ``--record`` (``signoff run signoff/zrop_compact.toml -j 8 --record``, 39 minutes),
which wrote its 15 figures and gave ``SIGNOFF PASS zrop_compact: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``. Lock, goals (die area 42,129 um2 under 42,700), faults (``start_outline_grown``), DRC, LVS,
routing, equivalence, the bench on RTL and netlists, slack in both modes at SS, TT and FF, clocks, power and
IR all passed. The own checks passed but the layer RC correlation: scan shift, the reset X check on RTL and
netlist, the swap check, the floorplan and scan check at 60.00%, clock figures, SLVT share, the stage margins
before the recovery and on the final layout, the view load check (11 views, 0 faults) and the port budgets.

Figures beside ``zrop_eco2``
----------------------------

``zrop_eco2`` is the 1.0 GHz layout for integration, as rebuilt with the same recovery in run R26. Timing is
sign-off's at SS with 5% OCV (hold at FF), the clock figures our script's, and power, IR and leakage rest on
typical-only macro models, so they are estimates.

=============================================  ==========================  ==========================
Figure                                         ``zrop_compact``            ``zrop_eco2``
=============================================  ==========================  ==========================
Die area                                       42,129 um2                  48,505 um2
Starting utilization, after layout             60.00%, 63.4%               51.95%, 54.8%
Placed cells                                   73,158                      72,462
Wire length at global route, overflow          953,222 um, 54 tracks       965,318 um, 29 tracks
Routed signal wire                             786,307 um                  799,507 um
Setup WNS, TNS (func, SS)                      +84.6 ps, 0                 +71.6 ps, 0
Hold at FF                                     +7.0 ps                     +7.2 ps
Shift setup (SS)                               +4.67 ns                    +4.62 ns
Insertion delay, skew                          321.1 ps, 32.5 ps           335.1 ps, 31.1 ps
Port registers from the mean arrival           13.5 ps                     10.4 ps
Static IR drop                                 1.17% (7.4 mV)              0.88% (5.5 mV)
Power on the workload (SS)                     119.6 mW                    119.6 mW
Standard-cell leakage, SS before and after     959.7 to 681.7 uW           see run R26
Standard-cell leakage, TT before and after     139.8 to 95.1 uW            see run R26
SLVT share before and after recovery           12.56%, 6.43%               11.14%, 7.53%
Stage losses before recovery (margins)         159.5 (180), 138.9 (150),   the base flow's
                                               37.2 (70) ps
Stage losses on the final layout               178.3, 138.9, 69.5 ps       161.6, 132.8, 69.0 ps
Layer RC, paths beyond 5% before and after     52 (+20.8%), 23 (+22.1%)    19 (+8.1%) after
Layer RC, layers beyond 5%                     M2, M3, M5, M6, M7          M2 to M7
=============================================  ==========================  ==========================

The compact layout ends with 13 ps more setup slack than ``zrop_eco2``. Its base had +73.8 ps on the flow's
extraction, against +46.2 ps for ECO 1's layout (run R23). Its stage margin check before the recovery judges the estimates (losses 20, 11 and 33 ps inside the margins).
On the final layout the recovery has spent up to its floors, so those losses sit at the margins less the
recovery's 0.5 ps, as DR-31 expects.

Slow wires
----------

Under the recovery's own slow-wire assumption (every R and C 10% up, coupling at 1.5 times) on the final
layout's OpenRCX view (``make zrop_compact-slow-wires``), 30 of 37,324 endpoints fall below zero, the worst at
-126.5 ps (``u_rmw/r5_stored[38]``, a macro read): 20 registers, 9 macro reads and one macro write, and 21
reads and 9 writes with the macro terms. This is an estimate on our own assumptions, not a target. The
guard, measured on the base layout, does not bound the recovered one: slower drivers lose more on slow
wires than the base's did (141.1 against 109.3 ps at registers).

Not done
--------

- No record or release run of release 2.0 from a clean checkout. The level's figures in ``runs/signoff.csv``
  come from this run's working build until the record run writes them again.
- The layer RC correlation misses, as on every level.
- The leakage aim of half is not reached (29.0%).

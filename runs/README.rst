====
Runs
====

Each row is a run that decided something; its record beside this file gives the report lines, the cause
and the fix. Slacks are in ps, at SS for setup and FF for hold, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells / macros)
   * - R01 first synthesis
     - synthesis
     - -126 (estimate)
     -
     -
     -
     -
     - 10,352 / 14,042
   * - R02 first trial placement
     - detailed placement
     - +25.7 (ideal clocks)
     - 0
     - +2.0
     - 0
     -
     - 11,774 / 14,348 (scan flops counted)
   * - R03 first routed pass
     - detailed route, fill
     - +38.3 (flow extraction)
     - 0
     - +3.8
     - 0
     - 0 (router)
     -
   * - R04 first whole sign-off
     - GDS, sign-off
     - +30.4
     - 0
     - +3.1
     - 0
     - 0
     - 10,921 / 14,348
   * - R05 whole sign-off passes
     - GDS, sign-off
     - +87.3
     - 0
     - +4.3
     - 0
     - 0
     - 10,857 / 14,348
   * - R06 own checks fail
     - faults planted in copies of the R05 build
     -
     -
     -
     -
     -
     -
   * - R07 layer RC diagnosis
     - ten trial layouts, routed and extracted
     - +81 to +128 (flow extraction)
     - 0
     - +4.3 to +8.3
     - 0
     -
     -
   * - R08 closure run of the new flow
     - GDS, sign-off, own and view checks
     - +104.7
     - 0
     - +4.4
     - 0
     - 0
     - 10,938 / 14,348
   * - R09 release run and hand-off views
     - GDS, sign-off under the release bars, own and view checks
     - +104.7
     - 0
     - +4.4
     - 0
     - 0
     - 10,938 / 14,348
   * - R10 functional ECO 1 and release 1.1
     - 1.0 layout, ECO on its routed database, sign-off of both, own and view checks
     - +104.7 (1.0), +70.7 (ECO)
     - 0
     - +4.4 (1.0), +4.8 (ECO)
     - 0
     - 0
     - 10,938 / 14,348 (1.0), 10,940 / 14,348 (ECO)
   * - R11 trial layouts of ``zrop_1100`` at 0.908 ns
     - five layouts to GDS, sign-off timing of the first
     - +14.2 to +62.1 (flow extraction), +49.9 (first, sign-off)
     - 0
     - +3.5 to +7.9
     - 0
     - 0 (router)
     -
   * - R12 first record run of three levels
     - GDS, sign-off of every level, own and view checks
     - +104.7 (1.0), +70.7 (ECO), +42.4 (1.1 GHz)
     - 0
     - +4.4, +4.8, +6.8
     - 0
     - 0
     - 11,068 / 14,348 (1.1 GHz)
   * - R13 record run and release 1.2
     - GDS, sign-off of every level, own and view checks; release bars on ``zrop_1100``
     - +104.7 (1.0), +70.7 (ECO), +63.4 (1.1 GHz)
     - 0
     - +4.4, +4.8, +4.8
     - 0
     - 0
     - 10,938, 10,940, 11,243 / 14,348
   * - R14 release run of three levels
     - sign-off of every level under the release bars, own and view checks, on R13's layouts
     - +104.7 (1.0), +70.7 (ECO), +63.4 (1.1 GHz)
     - 0
     - +4.4, +4.8, +4.8
     - 0
     - 0
     - 10,938, 10,940, 11,243 / 14,348
   * - R15 record run, release 1.3
     - every level from a clean checkout and an empty build folder, sign-off, own and view checks
     - +104.7 (1.0), +70.7 (ECO), +63.4 (1.1 GHz)
     - 0
     - +4.4, +4.8, +4.8
     - 0
     - 0
     - 10,938, 10,940, 11,243 / 14,348
   * - R16 layer RC diagnosis and layer trials
     - diagnosis on R15's layouts; trials of ``zrop_1100`` routed, setup on OpenRCX extraction
     - +62.7 (release layout), +35.3, +31.4, +48.9 (T1, T3, T4)
     - 0
     - +6.4, +4.3, +4.0, +6.7 (router's extraction)
     - 0 short of tracks (54, 54, 375, 46 edges over adjusted capacity)
     - 0 on T1 and T4, not kept on T3
     - 11,243 / 14,348 (release layout)
   * - R17 release run, release 1.3
     - every level from a clean checkout and an empty build folder under the release bars, own and view checks
     - +104.7 (1.0), +70.7 (ECO), +63.4 (1.1 GHz)
     - 0
     - +4.4, +4.8, +4.8
     - 0
     - 0
     - 10,938, 10,940, 11,243 / 14,348
   * - R18 leakage diagnosis
     - diagnosis on R17's layouts of ``zrop_eco1`` and ``zrop_1100``, no new layout
     - +46.1, +57.9 (flow's extraction timing)
     - 0
     -
     -
     -
     - 10,940, 11,243 / 14,348
   * - R19 leakage recovery
     - ``zrop_eco2`` and ``zrop_1100_eco2`` on R17's databases, with fill, extraction and own checks
     - +47.1, +57.9 (flow's extraction timing)
     - 0
     - +8.3, +6.1 (flow's, both modes)
     - none rerouted
     -
     - 10,940, 11,243 / 14,348 (same footprints)
   * - R20 record run (stopped), sign-off of the new levels
     - every layout and view from a clean checkout; sign-off of ``zrop``, then of ``zrop_eco2`` and ``zrop_1100_eco2``
       in R19's build folder
     - +104.7 (1.0), +71.7 (``zrop_eco2``), +60.2 (``zrop_1100_eco2``)
     - 0
     - +4.4, +7.2, +6.3
     - none rerouted on the new levels
     - 0
     - 10,938, 10,940, 11,243 / 14,348
   * - R21 record run, release 1.4
     - all five levels from a clean checkout and an empty build folder, sign-off, own and view checks
     - +104.7 (1.0), +70.7 (ECO 1), +63.4 (1.1 GHz), +71.7 (``zrop_eco2``), +60.2 (``zrop_1100_eco2``)
     - 0
     - +4.4, +4.8, +4.8, +7.2, +6.3
     - 0; none rerouted on the recovered levels
     - 0
     - 10,938, 10,940, 11,243, 10,940, 11,243 / 14,348
   * - R22 release run, release 1.4
     - all five levels from a clean checkout and an empty build folder under the release bars, own and view checks
     - +104.7 (1.0), +70.7 (ECO 1), +63.4 (1.1 GHz), +71.7 (``zrop_eco2``), +60.2 (``zrop_1100_eco2``)
     - 0
     - +4.4, +4.8, +4.8, +7.2, +6.3
     - 0; none rerouted on the recovered levels
     - 0
     - 10,938, 10,940, 11,243, 10,940, 11,243 / 14,348
   * - R23 timer correlation
     - the five layouts of R22 timed again by the flow's timer on sign-off's and its own extraction; a trial of
       the recovery with its guard on sign-off's extraction on ``zrop_1100``
     - flow's timer within about 1 ps of sign-off on the same extraction, up to 25.4 ps pessimistic on its own;
       trial +63.1 (``zrop_1100_eco2``)
     - 0
     - trial +6.2
     -
     -
     - no new layout
   * - R24 floorplan of ``zrop_compact``
     - four trial layouts on one floorplan, from the netlist to GDS; trial 1 timed by sign-off (eight checks)
     - +127.8 placed; +94.7 (trial 1), +73.8 (trials 3, 4) final, flow's; +106.3 sign-off on trial 1
     - 0
     - +5.6, +6.6
     - 43 and 54 tracks, no edge short
     - 0
     - 11,076 / 14,348, die 42,129 um2
   * - R25 ``zrop_compact`` closed
     - trial 4 with the recovery, views, whole sign-off, own and view checks, in the working build
     - +84.6 (sign-off)
     - 0
     - +7.0
     - 54 tracks, no edge short
     - 0
     - 11,047 / 14,348, die 42,129 um2
   * - R26 recovered levels rebuilt
     - ``zrop_eco2`` and ``zrop_1100_eco2`` with the guard on sign-off's extraction, whole sign-off, own and view
       checks, in the working build
     - +71.6 (``zrop_eco2``), +63.1 (``zrop_1100_eco2``)
     - 0
     - +7.2, +6.2
     - none rerouted
     - 0
     - 10,940, 11,243 / 14,348 (same footprints)
   * - R27 ECO 3, four RTL defects
     - bench on ECO 1's RTL and with ECO 3's patch, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - R28 delivered levels laid out again (ECO 3)
     - ``zrop_eco2``, ``zrop_1100_eco2`` and ``zrop_compact`` from synthesis to recovery, whole sign-off, own and
       view checks, in the working build
     - +116.7, +32.8, +120.0 (sign-off)
     - 0
     - +4.6, +7.4, +3.0
     - 36, 48, 66 tracks, no edge short
     - 0
     - 11,064, 11,052, 11,093 / 14,348, die 48,505 (42,129 compact) um2

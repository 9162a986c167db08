===========================================
R13 Record run of three levels, release 1.2
===========================================

The record run is a clean checkout of commit 20c85fe beside the project's locked limits, built from an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record`` (100 minutes at 8 threads). It built the 1.0
layout, ECO 1 on it and the layout of ``zrop_1100`` with the fixes of R12, and ran for each level the
sign-off command, the own checks and the view checks. The sign-off command passed at every level, and
``make`` ended with an error on the layer RC correlation alone, on all three layouts:

.. code-block:: text

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zrop_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  faults       1 of 1 items passed, 94 s
   SIGNOFF PASS zrop_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``zrop`` and ``zrop_eco1`` came out as in R10: their LEF and netlist views hash as in releases 1.0 and 1.1,
and so do ECO 1's Liberty, SPEF and SDC views, and every figure that the run wrote to ``runs/signoff.csv`` for
them is R10's. The layout of ``zrop_1100`` is trial F of R12.

The release run took a clean checkout of commit b7e0802 (R13's build inputs and ``runs/signoff.csv``, with
one comment of the level's overlay brought up to date) in the record run's build folder, and signed off
``zrop_1100`` under the release bars with its own checks and view checks (40 minutes). The changed comment made
every stage of the level run again, and the layout came out the same: its DEF, LEF, netlist, Liberty, SPEF and
SDC hash as on the record run, and only the GDS differs, by its write time.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 104 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zrop_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its own checks and view checks gave the results of the record run, and failed on the layer RC correlation
alone. A CI dry run on a fresh clone of the same commit passed in 11 min 52 s beside it.

zrop at 1.0 GHz against zrop_1100
---------------------------------

Sign-off figures at SS with 5% OCV, hold at FF, and the own checks, in the record run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop``, 1.0 ns
     - ``zrop_eco1``, 1.0 ns
     - ``zrop_1100``, 0.908 ns
   * - Setup slack, func
     - +104.7 ps
     - +70.7 ps
     - +63.4 ps
   * - Hold slack, FF
     - +4.4 ps
     - +4.8 ps
     - +4.8 ps
   * - Setup slack, shift at 10 ns
     - +4.62 ns
     - +4.62 ns
     - +4.64 ns
   * - Insertion delay, skew
     - 335.1, 31.1 ps
     - 335.1, 31.1 ps
     - 319.2, 29.7 ps
   * - Port registers from the mean arrival
     - 10.5 ps
     - 10.4 ps
     - 11.1 ps (limit 45.4)
   * - SLVT share
     - 11.12%
     - 11.14%
     - 19.98%
   * - IR drop
     - 0.88% (5.5 mV)
     - 0.88% (5.5 mV)
     - 1.64% (10.3 mV)
   * - Power on the workload
     - 119.9 mW
     - 119.9 mW
     - 132.6 mW
   * - Placed cells, synthesized
     - 72,436, 57,928
     - 72,462, 58,190
     - 75,836, 58,414
   * - Cell area
     - 10,938 um2
     - 10,940 um2
     - 11,243 um2
   * - Stage losses (margins 180, 140, 70)
     - 151.3, 103.3, 41.4 ps
     - (not judged)
     - 158.5, 129.3, 35.2 ps
   * - Layer RC, paths beyond 5%
     - 62 (largest +11.3%)
     - 38 (largest +9.5%)
     - 12 (largest +8.1%)
   * - Layer RC, layers beyond 5%
     - M2 to M7
     - M2 to M7
     - M5 -22.4%, M6 +13.1%

Worst paths of ``zrop_1100``:

.. code-block:: text

   setup/func/SS 0.063436 ns, u_input/r2_y[6]$_DFFE_PP_/QN to u_dispatch/used[4]$_DFF_P_/D
   hold/func/FF 0.004827 ns, u_tags/g_line[18].bound_min[13]$_DFF_P_/QN to u_tags/g_line[15].bound_min[2]$_DFF_P_/SI
   setup/shift/SS 4.6362 ns, ring_in_addr[5] to u_ring/ring_out_data[30]$_DFF_P_/D

The worst setup path of the grade starts where R10's did and ends in the dispatch queue, not at a HiZ enable.
Its worst hold is a scan path between tag lines, 4.8 ps as on the 1.0 layouts, where it sat at the
rasterizer's port registers. The timing models keep 1.0 ps of the AXI inputs' hold budget and 4.0 ps of the
rasterizer's at FF (estimates on the macros' typical-only views). The grade places 3,400 more cells than ECO 1,
from repair at the shorter period and from hold delay on the branches into macro inputs.

Layer RC, fourth attempt
------------------------

The level's values, fitted to what the estimate sees on the 1.0 layout, leave 12 paths beyond 5% on the
grade's own layout, against 62 and 38 on the two 1.0 GHz layouts with the block's values; R11 showed 60 on a
trial layout of the grade with the block's values and 45 with these. On the 1.0 layout the comparison with
these values gives 8 paths beyond 5%, but the values were fitted on that layout, so the figure is in-sample and
does not show what they would give on a new layout of ``zrop``.
The per-layer half misses on every layout, because global routing puts less wire on M5 and more on M6 and M7
than the router. That is a difference of layer assignment, which one value per layer cannot follow, so the
row stays in ``signoff/pending`` with this run's figures.

Left open
---------

- The layer RC correlation on all three levels, as above.
- The record checkout stood beside the locked limits, so the lock was compared. The release run signed off
  ``zrop_1100`` alone under the release bars; ``zrop`` and ``zrop_eco1`` passed the release bars in R10 and
  were rebuilt here unchanged.
- The view hashes of the GDS change from run to run, since the stream carries its write time.

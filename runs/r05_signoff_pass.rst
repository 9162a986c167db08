=============================
R05 Whole sign-off passes
=============================

A clean checkout of the RTL-freeze commit with its frozen outline, built from an empty build folder
(``make layout views``, 3 minutes), then ``signoff run signoff/zrop.toml -j 8 --record`` (31 minutes) and the
project's own checks (``make own-checks``).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures, before (R04) and after
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Setup slack, func, SS
     - +30.4 ps
     - +87.3 ps
   * - Hold slack, FF
     - +3.1 ps
     - +4.3 ps
   * - Clock latency and skew (sign-off)
     - 279 / 28 ps
     - 307 / 33 ps
   * - Placed cells (no fill, decap or tap)
     - 71,247
     - 70,771
   * - Mutants caught, all and control
     - not judged
     - 28 of 30, 20 of 20
   * - Power on the workload, SS
     - not judged
     - 120.3 mW (104 mW of it macros)
   * - Static IR drop
     - not judged
     - 0.64 % (4.0 mV)

The project's own checks on the same build:

.. code-block:: text

   insertion delay       331.8 ps (limit 350)
   skew                   33.1 ps (limit 80)
   SLVT share           13.24 % (limit 28 %)
   starting utilization 51.95 % (target 52 %)
   stage margins        placement 180 / 173, clock tree 120 / 99.9, global route 55 / 39.5 ps (margin / loss)
   scan shift           16 chains, 0 wrong bits: PASS
   reset X check        RTL and final netlist, 0 unknown control outputs: PASS
   layer RC             135 of 500 paths beyond 5 %, largest +10.28 %: FAIL

Open
----

The layer RC correlation misses on paths, not on layers. Wire capacitance per layer is within 1.4% of
extraction, but the estimated delay of 135 of the 500 worst paths is more than 5% above the extracted one,
led by the paths from ``u_fill_evict/evict_state`` into the write data of ``stage_evict`` (+10.3%). Global
routing lays these nets longer than the router does, so the estimate is pessimistic there. The miss is listed
in ``signoff/pending``. The design is therefore not signed off, although the sign-off command passes.

Not run here: the ECO stage, which had nothing to mend.

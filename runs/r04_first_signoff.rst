===========================
R04 First whole sign-off
===========================

The first whole run of the sign-off command on a routed GDS built from a clean build folder, in both modes at
every corner (``signoff run signoff/zrop.toml -j 8``, 22.5 minutes). Verdict SIGNOFF FAIL, with 20 checks
passed, among them slack, drc, lvs, routing, electrical, clocks, sdc, constrained, equiv and rtl.

.. code-block:: text

   setup/func/SS        0.030378 ns (at least 0)
   hold/func/FF         0.00312 ns (at least 0)
   clock latency        0.279 ns, skew 0.028 ns, port skew 0.015 ns
   placed_cells 71247   synth_cells 59554   utilisation_pct 54.57
   legal    check_placement: region placement (229): u_axi/axi_wdata[228]$_DFFE_PP_ ... and 227 more
   unlisted/func  9392 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_rst_core.stage[0] ...
   bench    run/test=fill_evict: ERROR [L2] fill of tile 1826 while its write-back is outstanding

Causes and fixes
----------------

- Placement: the port-register regions of the north (AXI) and east (dispatch) edges overlapped in the
  north-east corner, and 229 AXI registers fell in both. The regions no longer overlap.
- Crossings: the configuration had no crossing entries yet. The Gray pointers and handshake toggles are
  listed as synchronizers, the two resets as resets in the functional mode, and the FIFO words and the status
  snapshot as qualified data.
- Bench: a new section of the fill and eviction run held the B responses of eight write-backs and found that
  the write issue pointer wrapped onto a slot still waiting for its B and sent it again, after which the
  tile's refill read L2 while the duplicate was outstanding. Each write-back slot now carries a sent flag.
  The bench had been edited during the run, so bench, coverage, mutants, gatesim, power and ir failed on it
  and are judged again in the next whole run.
- Record: the first recorded run writes ``runs/signoff.csv``.

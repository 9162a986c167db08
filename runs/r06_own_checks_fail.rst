===================================
R06 The project's own checks fail
===================================

Each of the project's own checks was shown to fail on a bad input, planted in a copy of the project and of
the R05 build. The layer RC correlation is left out, because it fails on the real layout (see R05). Every
check is covered by a ``[[fault]]`` entry of the sign-off configuration, so the whole sign-off plants these
faults again on each run. With the entries added to the configuration,
``signoff run signoff/zrop.toml --only faults -j 2`` took 36 s on the R05 build, and 51 s on the build of
the floorplan of R07 (trial K), after the macro fault had been replaced as below:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 35 s
   PASS  faults       12 of 12 items passed, 50 s
   note: the project is over 3 GB, so its copies lack 57 built files of over 1 MB; a fault's needs = [paths] adds some

Each command passed on a clean copy first. Planting a fault and running its command took 1 to 5 s,
and the clean runs took under 4 s each. The sign-off copies a large build only in part, so each entry
lists the built files that its check reads under ``needs``. The entries also tell make which built
files to take as they are (``-o``), or which check script to run again (``-W``). A flow stage is run
again by touching its stamp.

Faults
------

.. list-table::
   :header-rows: 1

   * - Check and command
     - Planted input
     - Failing line
   * - Floorplan and scan, ``make flow-check``
     - ``pin_on_wrong_edge.py``: rast_valid moved to the east edge of the placed DEF
     - ``FAIL pins: rast_valid is on the east edge, not the west``
   * - Floorplan and scan, ``make flow-check``
     - ``chain_order_swapped.py``: flops 10 and 11 of chain 3 swapped in the chain file
     - ``FAIL chains: chain 3 is not stitched in the layout as the file says (3 breaks)``
   * - Utilization (in the floorplan check), ``make flow-check``
     - ``start_outline_shrunk.py``: die of the start DEF 5% smaller each way
     - ``FAIL utilization: starting utilization 57.69 % is not within 1.0 of 52 %``
   * - Scan shift, ``make scan-shift SCAN_NETLIST=build/flow/final/zrop.v``
     - ``scan_enable_tied_low.py``: SE of ``u_input/r0_depth[0]`` tied low in the final netlist
     - ``FAIL UNKNOWN chain 0 cycle 1121: scan_out x, expected 0`` and ``FAIL chain 0: 257 wrong of 257 bits checked``
   * - Four-state reset, ``make reset-xcheck``
     - ``dispatch_queue_no_reset.patch``: the dispatch queue count has no reset
     - ``FAIL UNKNOWN disp_valid = x at cycle 4 after release (44000 ps)``
   * - Stage margins, ``make -W scripts/stage_margins.py build/flow/reports/stage_margins.txt``
     - ``final_slack_drop.py``: worst final endpoint 250 ps slower
     - ``placement 180.0 423.0 1 0``, then ``a stage lost more slack than its margin, or an endpoint was not found``
   * - SLVT share, ``make -o build/flow/final/zrop.def -W scripts/slvt_share.py build/flow/reports/slvt_share.txt``
     - ``low_vt_to_slvt.py``: every LVT logic cell of the final DEF made SLVT
     - ``SLVT share 35.10 % (limit 28 %)``, then ``SLVT share over its limit``
   * - Clock figures, ``make -o build/flow/final/zrop.spef -W scripts/clock_figures.tcl build/flow/reports/clock_figures.txt``
     - ``slow_clock_leaf.py``: R and C of ``clknet_leaf_0_clock_tap_net`` five times the extracted values
     - ``insertion delay 451.3 ps (limit 350)``, ``skew 152.7 ps (limit 80)``, then ``insertion delay over its limit``
   * - Illegal macro placement, ``make flow-2_macros``
     - ``macro_mirrored_wrong_axis.patch``: first macro of each 256x128 pair placed MX instead of MY (R05
       build). The floorplan of R07 allows MX for the banks, so this fault became ``macro_left_unfixed.patch``:
       macros placed but not fixed
     - ``Error: 2_macros.tcl, 78 macro u_hiz/hiz0/u_ram stands in MX, not in R0 MY``, and then
       ``Error: 2_macros.tcl, 83 macro u_fill_evict/stage_evict/u_ram is not fixed``
   * - Unconnected supply, ``make flow-5_pdn``
     - ``ground_pin_pattern.patch``: ground connection on pin pattern ``^GND$``
     - ``Error: 5_pdn.tcl, 39 65294 supply pins are unconnected``
   * - Unconstrained endpoint, ``make -o build/synth/zrop.v -o build/flow/7_global_place.odb flow-8_scan_stitch``
     - ``dispatch_output_delay_dropped.patch``: no output delays on the dispatch ports
     - ``Error: 8_scan_stitch.tcl, 295 unconstrained endpoints or unclocked registers``
   * - Constraint that matches nothing, same command
     - ``scan_port_misnamed.patch``: ring chain input delay on ``scan_in[16]``
     - ``Error: zrop_func.sdc, 15 constraint matches nothing: get_ports {scan_in[16]}``

The scripts and patches are in ``tests/cases/faults/``. The flow stage faults run one stage again from the
databases before it. For the two constraint faults, synthesis and global placement are held as built,
because the constraints are also inputs of both.

Planted by hand
---------------

- ``make flow-utilization`` on the shrunk start DEF printed ``starting utilization 57.69 %`` and exited
  with 0. The script only reports the figure. The floorplan check holds it to the target, as the fault
  above shows.
- Leaving out the ``global_connect`` after the scan flop swap in the sixth stage left no supply pin open.
  The stage passed with no ``unconnected supply pin`` line, because the database connects new instances
  by the global rules. That fault was therefore replaced by the ground pattern above.
- An overlapping staging pair, and a staging pair one halo above the core, were both refused by macro
  placement itself (``MPL-0041`` and ``MPL-0034``) before the flow's macro check ran. The overlap and
  core branches of that check were therefore not seen to fail. The orientation branch was.
- The clock figures check also failed at three times the R and C of the same net (insertion delay 379.5 ps,
  skew 80.8 ps). The fault uses five times, so that it still fails after small changes to the tree.

Not checked
-----------

The power grid analysis inside the supply check, the stage margins' test for an endpoint missing from an
earlier stage, and the netlist run of the reset check were not planted separately. The routed-layer test
of the floorplan check reads wires from the DEF, and the placed DEF that it is given has none.

==========================
R01 First full synthesis
==========================

The first synthesis of the full RTL (``COMPRESS_PIXELS`` 16, every unit at full size) at the slow corner
against the functional constraints.

.. code-block:: text

   cells 76116 (macros 10, standard cells 76106), flops 19505
   area 24394.4 um2 (macros 14042.4, standard cells 10352.1)
   the clock of 1000 ps is missed by 126 ps, by an estimate of the layout
   the latest path runs from u_input/r2_x[3] to u_hazard/g_entry[6].u_gate/u_icg/ENA

Cause and fix
-------------

- The worst path ran from the input register through the hazard compare into the enable of an in-flight
  entry's clock gate. After the RTL changes below, the worst paths of the estimate were the AXI output
  ports and the compressor's first stage, each with a few picoseconds to spare.
- About 18,000 OAI22 cells and many inverters were hold multiplexers, because the scan-ready flop has no
  enable pin. Clock gates on the tag fields, the dispatch queue and the HiZ maintenance registers replaced
  most of them.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Standard-cell area (um2)
     - Timing estimate
   * - R01, first RTL
     - 76,116
     - 19,505
     - 10,352
     - missed by 126 ps
   * - after the gate and enable changes
     - 61,092
     - 18,861
     - 9,101
     - met by 3 ps

Cells per unit at R01 were led by ``zrop_fill_evict`` (23,071, with the 2,048-bit tile buffer), ``zrop_tags``
(18,346) and ``zrop_hazard`` (9,710). The plan's estimate of 14,500 flops was low: the tags hold about 3,870
flops and the in-flight table about 4,200.

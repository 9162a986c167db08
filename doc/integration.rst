======================
ZROP integration notes
======================

ZROP sits in each shader cluster between the rasterizer (west), shader dispatch (east) and the GPU L2 (north),
with the register ring and scan on its south edge. These notes give what the GPU around it must provide. The
ports and registers themselves are specified in the ZROP interface.


AXI4 fields that are not ports
==============================

The unit drives only the AXI4 signals that change. The L2 side ties the others as below, for both the read and
the write channels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Value
     - Meaning
   * - ``ARID``, ``AWID``
     - 0
     - one ID. ``RID`` and ``BID`` are left open, since every response carries ID 0
   * - ``ARSIZE``, ``AWSIZE``
     - 3'b101
     - 32 bytes a beat
   * - ``ARBURST``, ``AWBURST``
     - 2'b01
     - INCR
   * - ``ARLEN``, ``AWLEN``
     - 8'd3
     - 4 beats
   * - ``WSTRB``
     - 32'hFFFF_FFFF
     - every byte written
   * - ``ARCACHE``, ``AWCACHE``
     - 4'b1111
     - write-back, read and write allocate, so the surface stays in L2
   * - ``ARPROT``, ``AWPROT``
     - 3'b010
     - unprivileged, non-secure, data
   * - ``ARQOS``, ``AWQOS``
     - 4'b0000
     - no priority
   * - ``ARLOCK``, ``AWLOCK``
     - 0
     - normal access
   * - ``ARREGION``, ``AWREGION``
     - 4'b0000
     - one region
   * - ``ARADDR[6:0]``, ``AWADDR[6:0]``
     - 0
     - every burst starts on 128 bytes

The L2 side must accept W beats before their AW, as AXI4 allows. It needs no ordering between the read and
write channels, because the unit never reads a tile that it is still writing (ZROP interface, section Fill and
eviction).

AXI reset
=========

AXI has one reset for both ends of a link, and for this port it is ``rst_n``. When ``rst_n`` is asserted the
L2 side must drop every outstanding transaction of this port, return no further R beat or B response for it,
and present nothing to the unit until the core reset has ended. The unit forgets its outstanding bursts at the
same reset. Without this rule an old R beat would be taken as the next fill, or an old B response would retire
a new write-back.


Register ring
=============

The front end sends and receives the ring packets. Each ZROP node is addressed by its place on the ring: a
packet with hop n is taken by the node n places after the front end, so with eight units the hops are 0 to 7.
Hops 14 and 15 pass every node unchanged, and a sender never uses them.

- A packet that returns with hop 15 was consumed, and a read carries the register's value.
- A packet that returns with hop 14 was refused, and the front end sends it again. A write is refused while the
  node's FIFO is full or its core is in reset. A read is refused while one of that node's writes is still
  pending.
- A packet that returns with any other hop addressed a node that does not exist.

The ring moves one packet per ``clk_ring`` cycle, and every node adds one cycle.

Before it writes configuration to a unit, the front end reads ``STATUS`` from that unit until bit 0 (idle) is
1. A read of ``STATUS`` is refused until the node's own writes have completed, so the first idle answered after
a command means that the command has finished. Before a change of ``BASE_LO`` or ``BASE_HI`` the front end
flushes or invalidates the old surface, and afterwards it clears the unit or resets its core.


Clocks and port budgets
=======================

``clk`` (1.0 GHz) enters at the southwest corner, where the GPU clock spine ends. Its insertion delay inside the
block is at most 350 ps, so that the spine can balance it with the color back end. ``clk_ring`` (100 MHz) is
asynchronous to it and enters on the south edge. In scan shift both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, each way
   * - ``rast_*``
     - ``clk``
     - 400 ps
   * - ``disp_*``
     - ``clk``
     - 450 ps
   * - ``axi_*``
     - ``clk``
     - 550 ps
   * - ``ring_*``
     - ``clk_ring``
     - 4 ns (40% of the period)
   * - every port in scan shift
     - its chain's clock
     - 4 ns (40% of the period)

Budgets count from the mean clock arrival at the block's registers, and the port registers lie within 50 ps of
it. In the constraints every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 4 fF.


Reset sequencing
================

At power-up both resets are asserted together. Each must stay low for at least 40 ns, 4 ``clk_ring`` cycles and
8 ``clk`` cycles, whichever is longest, with both clocks running. They can be released in either order. After
``rst_n`` is released the unit sweeps its HiZ store for 256 ``clk`` cycles, and only then raises ``rast_ready``
and reads idle. The front end waits for idle and then writes the configuration it needs, since every register
starts from its reset value.

Either reset can also be asserted alone, for the same minimum length:

- ``rst_n`` alone loses the cache contents, every quad in the unit, the configuration and the writes waiting in
  the ring FIFO. The L2 side drops this port's AXI transactions with it. The front end writes the
  configuration again once the unit reads idle.
- ``rst_ring_n`` alone loses the writes not yet started by the core and the node's counts. Configuration and
  quad traffic are kept. The front end cannot tell which of its last writes were applied, so it writes them
  again once the unit reads idle.


Scan ports
==========

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan shift both
are 1. There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and chain
15 by ``clk_ring``, so the tester runs both clocks at 100 MHz. While ``test_mode`` is 1 the reset
synchronizers are bypassed and ``rst_n`` and ``rst_ring_n`` act at the next rising edge. The chain lengths are
fixed in layout, when the chains are stitched.


Supply
======

VDD and VSS reach the block as straps on M9, and M8 and M9 carry no signals. The block holds its static IR drop
to 18.9 mV (3% of 0.63 V) from its M9 pins, and the GPU's grid above must keep its own drop within the rest of
the chip's budget, since the two add.

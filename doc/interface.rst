==============
ZROP interface
==============

ZROP is the hierarchical-Z depth test unit of one shader cluster. It takes one 2x2 quad per cycle from the
rasterizer, tests its four depths against the depth surface of a 512 x 512 pixel region, and passes the quad
with its remaining coverage to shader dispatch. The surface lives in the GPU L2, which the unit reaches over
an AXI4 master, and is cached inside the unit. Configuration, commands and status travel on the register
ring.

This note gives what is seen at the ports and registers, in enough detail to verify the unit from. How the
unit is built is in the ZROP specification. Drivers, loads and the AXI fields that are not ports are in the
ZROP integration notes.


Ports
=====

The unit has two clocks. ``clk`` runs at 1.0 GHz in functional mode and 100 MHz in scan shift. ``clk_ring``
runs at 100 MHz and is asynchronous to ``clk``. Every signal port is sampled or launched at the rising edge of
the clock in its row. The external delay is the share of the cycle taken outside the block, each way, counted
from the mean clock arrival at the block's registers.

Every output comes straight from a register. No ready depends on the valid it answers in the same cycle.
A payload output is undefined while its valid is low. The reset column gives the value while the port's
domain is in reset (see section Resets), and an input marked "ignored" has no effect then.

.. list-table:: Clock, reset and rasterizer ports
   :header-rows: 1
   :widths: 22 6 6 12 30 12

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
     - External delay
   * - ``clk``
     - in
     - 1
     -
     -
     -
   * - ``rst_n``
     - in
     - 1
     - none
     - active low, asynchronous
     -
   * - ``rast_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - 400 ps
   * - ``rast_ready``
     - out
     - 1
     - ``clk``
     - 0, and 0 during the HiZ sweep
     - 400 ps
   * - ``rast_x``, ``rast_y``
     - in
     - 8 each
     - ``clk``
     - ignored
     - 400 ps
   * - ``rast_depth``
     - in
     - 128
     - ``clk``
     - ignored
     - 400 ps
   * - ``rast_coverage``
     - in
     - 4
     - ``clk``
     - ignored
     - 400 ps
   * - ``rast_prim``
     - in
     - 16
     - ``clk``
     - ignored
     - 400 ps

.. list-table:: Shader dispatch ports
   :header-rows: 1
   :widths: 22 6 6 12 30 12

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
     - External delay
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - 0
     - 450 ps
   * - ``disp_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - 450 ps
   * - ``disp_x``, ``disp_y``
     - out
     - 8 each
     - ``clk``
     - undefined
     - 450 ps
   * - ``disp_coverage``
     - out
     - 4
     - ``clk``
     - undefined
     - 450 ps
   * - ``disp_prim``
     - out
     - 16
     - ``clk``
     - undefined
     - 450 ps

.. list-table:: AXI4 master ports (all on ``clk``, 550 ps external delay)
   :header-rows: 1
   :widths: 22 6 6 48

   * - Port
     - Dir
     - Bits
     - In reset
   * - ``axi_arvalid``
     - out
     - 1
     - 0
   * - ``axi_arready``
     - in
     - 1
     - ignored
   * - ``axi_araddr[39:7]``
     - out
     - 33
     - undefined
   * - ``axi_rvalid``
     - in
     - 1
     - ignored
   * - ``axi_rready``
     - out
     - 1
     - 0, and 0 during the HiZ sweep
   * - ``axi_rdata``
     - in
     - 256
     - ignored
   * - ``axi_rresp``
     - in
     - 2
     - ignored
   * - ``axi_rlast``
     - in
     - 1
     - ignored
   * - ``axi_awvalid``
     - out
     - 1
     - 0
   * - ``axi_awready``
     - in
     - 1
     - ignored
   * - ``axi_awaddr[39:7]``
     - out
     - 33
     - undefined
   * - ``axi_wvalid``
     - out
     - 1
     - 0
   * - ``axi_wready``
     - in
     - 1
     - ignored
   * - ``axi_wdata``
     - out
     - 256
     - undefined
   * - ``axi_wlast``
     - out
     - 1
     - undefined
   * - ``axi_bvalid``
     - in
     - 1
     - ignored
   * - ``axi_bready``
     - out
     - 1
     - 0, and 0 during the HiZ sweep
   * - ``axi_bresp``
     - in
     - 2
     - ignored

.. list-table:: Register ring and test ports (4 ns external delay, 40% of 10 ns)
   :header-rows: 1
   :widths: 22 6 6 18 36

   * - Port
     - Dir
     - Bits
     - Clock
     - In reset
   * - ``clk_ring``
     - in
     - 1
     -
     -
   * - ``rst_ring_n``
     - in
     - 1
     - none
     - active low, asynchronous
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ignored (the packet is lost)
   * - ``ring_in_write``
     - in
     - 1
     - ``clk_ring``
     - ignored
   * - ``ring_in_hop``
     - in
     - 4
     - ``clk_ring``
     - ignored
   * - ``ring_in_addr``
     - in
     - 8
     - ``clk_ring``
     - ignored
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_ring``
     - ignored
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - 0
   * - ``ring_out_write``, ``ring_out_hop``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 4, 8, 32
     - ``clk_ring``
     - undefined
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - the chain's clock
     - ignored in functional mode
   * - ``scan_out``
     - out
     - 16
     - the chain's clock
     - 0 while ``scan_en`` is 0

The ring reset covers only the ring ports. The core reset covers the rasterizer, dispatch and AXI ports.


Quads, tiles and depths
=======================

``rast_x`` and ``rast_y`` give the quad's position in quads, 0 to 255 each. Every value is legal.

- The tile is 8 x 8 pixels (4 x 4 quads). Its coordinates are tx = x[7:2] and ty = y[7:2], and its index is
  t = 64 ty + tx (0 to 4,095).
- Inside the tile the quad is at qx = x[1:0], qy = y[1:0], and its quad index is q = 4 qy + qx (0 to 15).
- Pixel i of a quad (0 to 3) lies at (i mod 2, i div 2) inside the quad. Its depth is in ``rast_depth``
  bits 32i+31:32i and its coverage in ``rast_coverage`` bit i. The same numbering holds at the dispatch port.

Depths are FP32 in the range 0.0 to 1.0, so the 31-bit pattern p = depth[30:0] orders them as an unsigned
integer. Each of the four depths, covered or not, is first clamped as follows, and every compare in this note
is an unsigned compare of the clamped 31-bit patterns.

.. list-table:: Input clamp
   :header-rows: 1

   * - Input pattern
     - Used as
   * - bit 31 set (every negative value, -0.0 included)
     - 0x0000_0000 (0.0)
   * - above 0x3F80_0000 (above 1.0, infinity, NaN)
     - 0x3F80_0000 (1.0)
   * - anything else
     - unchanged

``CLEAR_DEPTH`` is clamped the same way wherever it is used.

A depth's 16-bit bound code is its floor code p[30:15] or its ceiling code p[30:15] + (p[14:0] != 0). Minimum
bounds use the floor code and maximum bounds the ceiling code, so a bound pair always contains the depths it
describes. A clamped depth gives a code of at most 0x7F00.


Depth test
==========

The result of every quad is defined per pixel, in the order in which the quads were accepted. The unit holds
one stored depth for each of the 262,144 pixels of its region. For each covered pixel of an accepted quad:

- the pixel passes when (new depth OP stored depth) holds, with OP from ``CONTROL.func``
- when the pixel passes and ``CONTROL.write`` is 1, the stored depth becomes the new depth

.. list-table:: Depth functions
   :header-rows: 1

   * - ``func``
     - Name
     - A pixel passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - new < stored
   * - 2
     - EQUAL
     - new = stored
   * - 3
     - LEQUAL
     - new <= stored
   * - 4
     - GREATER
     - new > stored
   * - 5
     - NOTEQUAL
     - new != stored
   * - 6
     - GEQUAL
     - new >= stored
   * - 7
     - ALWAYS
     - always

The quad leaves at the dispatch port with ``disp_x``, ``disp_y`` and ``disp_prim`` equal to its ``rast_x``,
``rast_y`` and ``rast_prim``, and with ``disp_coverage`` set to its covered pixels that passed. A quad whose
passing coverage is 0 is not dispatched. A quad that arrives with coverage 0 is accepted and counted in
``QUADS_IN``, and nothing else happens to it.

The stored image starts from the L2 surface after a core reset (section L2 tile format), and from
``CLEAR_DEPTH`` after a clear. A pixel that was cleared and not written since reads as ``CLEAR_DEPTH``, taken
at the time of the compare, so a change of ``CLEAR_DEPTH`` also changes every pixel that is still cleared. A
write-back of the tile (an eviction or a flush) ends the cleared state of its pixels, which then hold the clear
depth of that moment. The front end therefore changes ``CLEAR_DEPTH`` only just before a clear.


HiZ verdicts
============

Before the per-pixel test, each quad may get a verdict for the whole quad from a bound pair [tmin, tmax] of
its tile. The quad's own pair is [qmin, qmax], the floor code of its smallest covered depth and the ceiling
code of its largest.

.. list-table:: HiZ verdicts
   :header-rows: 1

   * - ``func``
     - Rejected when
     - Trivially accepted when
   * - NEVER
     - always
     - never
   * - LESS
     - qmin >= tmax
     - qmax < tmin
   * - EQUAL
     - qmax < tmin or qmin > tmax
     - never
   * - LEQUAL
     - qmin > tmax
     - qmax <= tmin
   * - GREATER
     - qmax <= tmin
     - qmin > tmax
   * - NOTEQUAL
     - never
     - never
   * - GEQUAL
     - qmax < tmin
     - qmin >= tmax
   * - ALWAYS
     - never
     - always

- A rejected quad is counted in ``QUADS_REJECTED`` and not dispatched. Every covered pixel of it would have
  failed.
- A trivially accepted quad is counted in ``QUADS_TRIVIAL``. With ``CONTROL.write`` 0 it is dispatched with its
  full coverage, and it skips the cache unless an older quad on the same x and y is parked (waiting for its
  line, or behind such a quad). With ``CONTROL.write`` 1 it still gets the per-pixel test, because its tile's
  bounds may not yet include the depths of older quads in flight.
- With ``CONTROL.hiz_enable`` 0 no quad gets a verdict.

Verdicts never change the result defined in section Depth test. They change only the counters, the L2 traffic
(a rejected quad, or a trivially accepted quad with depth write off, causes no fill) and the timing. The
bounds used are these:

- the bounds of the tile's cache line, when the tile is cached. They start from the bounds the tile had when
  its line was allocated and are widened by the codes of every depth written since and, for a line allocated
  on a cleared tile, by the clear bounds of the current ``CLEAR_DEPTH``
- the clear bounds (floor and ceiling code of ``CLEAR_DEPTH``) when the tile is marked cleared
- the stored bounds otherwise. After a core reset every tile holds the no-verdict pair [0x0000, 0xFFFF], and
  the only verdicts it can give are a LEQUAL accept and a GREATER reject of a quad whose covered depths are
  all 0.0, both correct
- none at all while a write-back of the tile's bounds is pending after its eviction. NEVER and ALWAYS need no
  bounds and keep their verdicts

An eviction or flush of a dirty tile sets its stored bounds to the floor and ceiling codes of the true minimum and
maximum of its 64 pixels. Which bounds a quad meets therefore depends on timing. ``QUADS_REJECTED`` and
``QUADS_TRIVIAL`` are exact for a quad whose tile had no other quad accepted in the 8 cycles before it and no
fill or eviction in progress. For other quads a bench can only bound them.


Rasterizer and dispatch ports
=============================

Both ports move one quad at a rising edge of ``clk`` at which valid and ready are both high. A source that
raises valid holds it, with the payload unchanged, until that edge. The unit does so at the dispatch port and
expects the same of the rasterizer. ``rast_ready`` and ``disp_ready`` may change in any cycle.

``rast_ready`` is low while the core is in reset or sweeping the HiZ store, while a ring write or command is
waiting for the unit to drain or is running, and whenever the unit is full or stalled (a hazard hold, a bank
stall, a full in-flight table, dispatch back-pressure). ``disp_ready`` may stay low for any time, and the unit
then stops taking quads without losing one.

Order
-----

Two quads that share a covered pixel are tested, written and dispatched in acceptance order. Quads on different
quads with no covered pixel in common may leave out of order, for example when one waits for a fill.

Throughput and latency
----------------------

The unit takes one quad per cycle from a stream of cache hits without bank conflicts. Such a stream:

- touches only tiles whose lines are already filled
- has no two quads on the same quad (same x and y) within three positions of each other
- has quads n and n+3 in different banks, where the bank of a quad is {qy[0], qx[0]}

Both raster order and Z order inside a tile satisfy the bank rule. The stream must also meet ``disp_ready``
high and no waiting ring entry. Throughput is measured on such a stream as accepted quads per cycle.

For a quad accepted at edge 0 (the edge at which ``rast_valid`` and ``rast_ready`` are both high) that hits
without contention, ``disp_valid`` is high for it no later than edge 9. Without contention means no miss,
hazard, bank stall, fill or eviction holding the banks, drain or dispatch back-pressure. The same bound holds
for a trivially accepted quad with depth write off.


L2 access
=========

The unit is an AXI4 master with one ID. Every burst is 4 beats of 32 bytes, INCR, with all write strobes set.
The fields that are not ports are listed in the ZROP integration notes. The unit keeps up to 8 read bursts and
8 write bursts outstanding.

Addresses
---------

Tile t of the surface occupies 256 bytes at byte address BASE + 256 t, where BASE is the 40-bit value of
``BASE_HI`` and ``BASE_LO``. Beats 0 to 3 of the tile are one burst at {BASE[39:8] + t, 0} on
``axi_araddr[39:7]`` or ``axi_awaddr[39:7]``, and beats 4 to 7 are one burst at {BASE[39:8] + t, 1}. The sum
wraps at 2^32. Beat k of a burst lies 32 k bytes above its address.

L2 tile format
--------------

A group g (0 to 7) is quads 2g and 2g+1 of the tile. Pixel j of the group is pixel j of quad 2g for j < 4, and
pixel j-4 of quad 2g+1 for j >= 4. A tile is stored compressed when every group fits, and raw otherwise.

.. list-table:: Raw tile (8 beats)
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - g = 0 to 7
     - 32j+31:32j
     - pixel j of group g, bit 31 clear

.. list-table:: Compressed group (128 bits)
   :header-rows: 1

   * - Bits
     - Contents
   * - 31
     - 1, marks the tile as compressed
   * - 30:0
     - base, the smallest pattern in the group
   * - 32+12j+11:32+12j (j = 0 to 7)
     - delta of pixel j, its pattern less the base

A group fits when every delta is below 4,096. A compressed tile is 4 beats, and beat b (0 to 3) holds group 2b
in bits 127:0 and group 2b+1 in bits 255:128.

A tile is well formed when every pixel pattern it decodes to is at most 0x3F80_0000, each raw pixel has bit 31
clear and each compressed group has bit 31 set. The unit writes only well-formed tiles. It tells the two forms
apart by bit 31 of beat 0 alone. The depths it takes from a tile that is not well formed are undefined, except
that each is clamped as an input depth and so is at most 0x3F80_0000. The unit still completes the fill, and no
other tile is affected.

Fill and eviction
-----------------

- A fill reads beats 0 to 3. If bit 31 of beat 0 is clear the tile is raw, and the unit then reads beats 4 to 7
  as a second burst.
- A cached tile becomes dirty when a quad with depth write on passes on at least one of its pixels. A dirty
  tile is written back when it is evicted or flushed, as one burst (compressed) or two bursts (raw, beats 0 to
  3 first). A tile that is not dirty is dropped without a write-back.
- A cleared pixel is written back as ``CLEAR_DEPTH``.
- The unit issues no read of a tile while a write of that tile has not had its B response. It never has two
  writes of one tile outstanding. So the L2 needs no ordering between its read and write channels.

AXI usage
---------

- Read data returns in request order (one ID). The unit expects ``axi_rlast`` on the fourth beat of each burst
  and only there. B responses return in request order.
- A W beat may be presented before or after its burst's AW, as AXI4 allows.
- ``axi_rready`` and ``axi_bready`` are low in core reset and during the HiZ sweep. Outside these they may still
  be low for a while, and the L2 side holds its beat.
- The L2 side drops every outstanding transaction when ``rst_n`` is asserted and presents nothing until the
  core reset has ended. AXI has one reset for both ends.

Error responses
---------------

A read beat with ``axi_rresp`` other than OKAY is still used as fill data and sets ``STATUS`` bit 3. A B
response other than OKAY sets ``STATUS`` bit 4, and the tile counts as written back. Both bits are sticky until
cleared through ``ERROR_CLEAR``. No response makes the unit stop or hang.


Register ring
=============

The ring carries one packet per ``clk_ring`` cycle. The node registers every packet, so a packet seen at
``ring_in`` at one rising edge appears at ``ring_out`` after that edge, changed or not, with
``ring_out_valid`` high.

.. list-table:: Packet
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - a packet is present
   * - ``write``
     - 1
     - 1 write, 0 read
   * - ``hop``
     - 4
     - nodes still to pass (0 to 13), or 15 consumed, 14 refused
   * - ``addr``
     - 8
     - register address
   * - ``data``
     - 32
     - write data, or the read value once answered

A sender addresses the node n places downstream with hop n, so senders use hops 0 to 13. A node takes a packet
whose hop is 0, forwards hops 14 and 15 unchanged, and forwards every other packet with its hop decremented.

.. list-table:: What the node does with a packet of hop 0
   :header-rows: 1

   * - Packet
     - Condition
     - Forwarded as
   * - write
     - crossing FIFO full, or the core in reset as the ring domain sees it
     - unchanged but hop 14 (refused)
   * - write
     - otherwise
     - pushed into the FIFO, hop 15, push count + 1
   * - read
     - a write of this node still pending (push count differs from the completed count in the shadow)
     - unchanged but hop 14 (refused)
   * - read
     - otherwise
     - hop 15, ``write`` 0, ``data`` the register's value in the shadow

The crossing FIFO holds 8 writes. The node answers reads from its shadow, a copy of every register taken in
one ``clk`` cycle and refreshed at least once every 8 ``clk_ring`` cycles. A read answered after a write of the
same node has completed therefore sees that write. A refused packet returns to the sender, which sends it
again.


Registers
=========

Addresses are 8 bits and data 32 bits. Bits not listed read 0 and are ignored on write.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x0000_0019
     - [2:0] ``func`` (table Depth functions), [3] ``write`` depth write enable, [4] ``hiz_enable``
   * - 0x01
     - ``CLEAR_DEPTH``
     - RW
     - 0x3F80_0000
     - [31:0] FP32 clear depth, kept as written and clamped when used
   * - 0x02
     - ``BASE_LO``
     - RW
     - 0
     - [31:8] surface address bits 31:8
   * - 0x03
     - ``BASE_HI``
     - RW
     - 0
     - [7:0] surface address bits 39:32
   * - 0x04
     - ``COMMAND``
     - W
     - 0
     - [1:0] 0 no operation, 1 clear, 2 flush, 3 invalidate. Reads 0
   * - 0x05
     - ``STATUS``
     - R
     - 0x0000_0004
     - [0] idle, [1] command running, [2] HiZ sweep running, [3] AXI read error seen, [4] AXI write error
       seen. After a core reset it reads 0x0000_0004 during the sweep and 0x0000_0001 once idle
   * - 0x06
     - ``ERROR_CLEAR``
     - W
     - 0
     - writing 1 to bit 3 or bit 4 clears that bit of ``STATUS``. Reads 0
   * - 0x08
     - ``QUADS_IN``
     - R
     - 0
     - quads accepted from the rasterizer
   * - 0x09
     - ``QUADS_REJECTED``
     - R
     - 0
     - quads rejected by the HiZ test
   * - 0x0A
     - ``QUADS_TRIVIAL``
     - R
     - 0
     - quads trivially accepted
   * - 0x0B
     - ``QUADS_OUT``
     - R
     - 0
     - quads dispatched
   * - 0x0C
     - ``LINE_MISSES``
     - R
     - 0
     - cache lines allocated (fills, and allocations of cleared tiles, which need no fill)
   * - 0x0D
     - ``LINE_EVICTIONS``
     - R
     - 0
     - dirty tiles written back, by eviction or flush
   * - 0x0F
     - ``WRITES_DONE``
     - R
     - 0
     - ring writes completed by the core

- Other addresses read 0. A write to them, or to a read-only register, is consumed and has no effect, though it
  drains the unit like any other write.
- Counters are 32 bits, wrap, and clear on core reset. ``WRITES_DONE`` clears on either reset. ``LINE_MISSES`` and ``LINE_EVICTIONS`` depend on which
  line is chosen as victim, which is not part of this interface. Clear-depth tiles written by a flush are not
  counted.
- Before ``BASE_HI`` or ``BASE_LO`` is changed, the front end flushes (or invalidates) the surface in use, and
  then clears or resets the core, because the HiZ store and the cache describe the old surface. The unit does
  not do this by itself.


Commands and configuration writes
=================================

Ring writes reach the core through the crossing FIFO in the order they were pushed, and the core applies them
one at a time. Each write, whatever its address, first drains the unit:

1. ``rast_ready`` falls.
2. The unit waits until no quad is between its input and the dispatch queue, no quad is parked, no fill,
   eviction or AXI burst is outstanding, and no command or sweep is running. Quads already in the dispatch
   queue may still be there.
3. The write is applied, or the command runs with ``rast_ready`` still low.
4. The write is counted as completed (``WRITES_DONE`` + 1) once applied, or once its command has finished.

Every quad is therefore handled under one configuration. In acceptance order there is a single point at which a
write takes effect, quads before it use the old value, and quads after it the new one.

.. list-table:: Commands
   :header-rows: 1
   :widths: 14 86

   * - Command
     - Effect
   * - clear
     - Every tile becomes cleared (every pixel reads ``CLEAR_DEPTH``) and every cache line is dropped without a
       write-back. The HiZ sweep takes 256 ``clk`` cycles, with ``STATUS`` bit 2 set.
   * - flush
     - Every line allocated on a cleared tile is dropped from the cache, a dirty one after its write-back and a
       clean one without one. Every other dirty tile is written back and stays cached, now clean, and other clean
       tiles stay as they are. Then each tile still marked cleared is written to L2 as a compressed clear-depth
       tile (each group base is ``CLEAR_DEPTH`` with bit 31 set, all deltas 0) and takes the clear bounds as its
       stored bounds. When the flush completes, every B response has arrived and L2 holds the image of every
       tile. A later quad on a dropped tile fills it again from L2. ``STATUS`` bit 1 is set while any command
       runs.
   * - invalidate
     - Every cache line is dropped without a write-back. The stored bounds and cleared marks are kept, so the
       image falls back to the last one written to L2.
   * - no operation
     - Nothing beyond the drain.


Status and idle
===============

``STATUS`` bit 0 (idle) reads 1 when the core was idle in the shadow and the shadow's ``WRITES_DONE`` equals
the node's count of pushed writes. The core is idle when it is drained as in step 2 of the sequence above, no
command or sweep runs and no ring write is waiting. Dirty tiles may remain in the cache, and quads may remain in
the dispatch queue.

A front end that has written to the unit therefore sees its reads refused until the writes are complete, and
then reads idle only after they have all taken effect. It writes configuration only while the unit reads
idle.


Resets
======

``rst_n`` resets the core domain and the AXI port, and ``rst_ring_n`` the ring domain. Each is asserted
asynchronously by the system, each can be asserted alone, and each is synchronized into both domains.

A domain follows its reset through three flip-flops. Its logic is first held in reset at the fourth rising
edge of its clock after the port falls, and last held at the third rising edge after the port rises. The fourth
rising edge after the port rises is the first at which the domain works normally, and the reset is said to end
there. A port that changes close to an edge may be taken one edge later. Transfers in the edges after the port
falls and before the domain is held are taken normally, and their effect is lost with the rest of the domain's
state. With ``test_mode`` 1 the synchronizers are bypassed, and the port acts at the next rising edge.

Each reset must stay asserted for at least 40 ns, and for at least 4 ``clk_ring`` cycles and 8 ``clk`` cycles,
whichever is longest (40 ns at the functional clocks). Both domains then hold the reset for at least one full
edge after their synchronizers have carried it, so every register, synchronizer and handshake of the crossing
is cleared from both sides.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` (core)
     - ``rst_ring_n`` (ring)
   * - Clears
     - every quad in the unit, dispatch queue included, the cache (dirty data is lost), configuration to its
       reset values, counters, the ``STATUS`` error bits, the AXI channels. After it ends the HiZ sweep sets
       every tile to no-verdict in 256 ``clk`` cycles, and ``rast_ready`` rises no earlier than 256 and no
       later than 272 cycles after the end.
     - the ring node. Packets inside the node or arriving during the reset are lost.
   * - Clears in both
     - the crossing FIFO on both sides, the node's push count, the core's ``WRITES_DONE`` and the shadow
     - the same
   * - Keeps
     - the L2 surface. Banks and staging buffers hold stale data that is never used
     - configuration, the cache, the HiZ store and every quad. Core traffic is not disturbed
   * - Ports see
     - ``rast_ready``, ``disp_valid``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and
       ``axi_bready`` at 0. The L2 side drops every outstanding transaction
     - ``ring_out_valid`` at 0
   * - The other domain sees
     - the node keeps forwarding packets. It refuses writes until the core reset has ended as the ring domain
       sees it, and refuses reads until the first snapshot taken after the reset has arrived
     - a write that the core has already started is applied, or its command runs to the end, but is not
       counted. Writes not yet started are dropped and their drain is withdrawn, so ``rast_ready`` rises again

After either reset the node refuses reads until the first snapshot taken after the reset has arrived, 1 to
about 6 ``clk_ring`` cycles after the reset ends (with both resets, the later end), so a read never returns a
cleared shadow. The core takes no FIFO entry in the first 16 ``clk`` cycles after either reset ends, because the
ring domain's copy of a reset can clear the write pointer up to 4 ``clk_ring`` cycles after the core's copy has
ended.

Of the writes in the FIFO when either reset begins, those applied are always the oldest ones, each at most
once. After a core reset the front end writes its configuration again. After a ring reset it cannot tell which
of its last writes were applied, and writes its configuration again once the unit reads idle.

When both resets are asserted together, each domain leaves reset on its own synchronizer and in either order.
The outcome is that of a core reset, and the node takes writes once both resets have ended as the ring domain
sees them.


Scan and test
=============

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1 and both clocks run at
100 MHz. There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``clk_ring``, so no chain crosses a clock. Clock gates are open while ``scan_en`` is 1, and the
reset synchronizers are bypassed while ``test_mode`` is 1. The chains are stitched in layout. Each ``scan_out``
is gated by ``scan_en``, so it is 0 in functional mode, as in the RTL, and known from the first cycle.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two quads on the same quad, with or without common coverage
     - Tested, written and dispatched in acceptance order. Within three positions of each other the second
       waits up to 3 cycles.
   * - Quads on one tile while it misses
     - One fill serves all of them that reach the in-flight table before their line is evicted again. A quad
       held back by a full table may take another fill. They wait behind the first and keep acceptance order
       among themselves. Quads of other tiles go on while the 16-entry in-flight table, which waiting quads
       share, has room.
   * - Quads on several tiles of one cache set, more than it has ways
     - Each waits for a line of its own. A tile waiting for a line holds up quads of cached tiles only when
       waiting quads fill the in-flight table.
   * - A tile refilled while its own write-back is outstanding
     - The read is issued only after the write-back's B response.
   * - A line reused for another tile while its old tile is being evicted
     - The old tile is fully read out before the new one is written. Data never mixes.
   * - A quad on a tile whose bounds write-back is pending
     - No HiZ verdict, except for NEVER and ALWAYS.
   * - A ring write, or a command, against quad traffic
     - The unit drains first. The write takes effect at a single point in acceptance order.
   * - A configuration write against a quad in flight
     - Cannot meet. The quad finishes under the old value first.
   * - Two ring writes
     - Applied one at a time in push order.
   * - A ring read against a write of the same node
     - The read is refused until the write has completed, then sees it.
   * - A ring read against a write of another node
     - Either order. The read returns the value before or after that write.
   * - A read of a counter during traffic
     - The value from the last snapshot, at most 8 ``clk_ring`` cycles old.
   * - An AXI error and an ``ERROR_CLEAR`` of the same bit in one cycle
     - The bit stays set.
   * - ``CLEAR_DEPTH`` written while tiles are cleared
     - Pixels still cleared read the new value. Tiles written back since the clear keep the depth they were
       written with.
   * - Core reset during an AXI transfer
     - The transfer is dropped on both sides. The first miss after the reset starts a fresh burst.
   * - Either reset during a FIFO transfer
     - Each write is applied once or not at all, the applied ones are the oldest, and none is counted twice.
   * - Both resets at once, released in either order
     - As a core reset.

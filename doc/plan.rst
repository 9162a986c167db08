==================
ZROP specification
==================

ZROP is the hierarchical-Z depth test unit of one shader cluster. The GPU has eight of them, interleaved by
screen tile, and each covers 4,096 tiles of 8 x 8 pixels (512 x 512 pixels, 256 x 256 quads) in its own
coordinates. A quad from the rasterizer is first tested against a 16-bit bound pair of its tile. Quads that
survive are resolved per pixel against a 64-tile depth cache, and quads with coverage left go to shader
dispatch. The cache fills from and writes back to the GPU L2 over a 256-bit AXI4 master, with base-plus-delta
compression.

We build it flat as one level, ``zrop``, on ASAP7 at 1.0 GHz, with about 71,000 placed instances (against the
requirements' estimate of about 50,000) and ten SRAM macros. At that size one placement level is normal, and
flat timing is the sign-off timing. Everything seen at the ports and registers is given in the ZROP interface,
which this specification does not repeat.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Work
   * - ``zrop_input``
     - Rasterizer skid buffer and input register, input clamp, tile and quad index, floor and ceiling codes of
       the covered depths
   * - ``zrop_hiz``
     - HiZ store (four macros), HiZ test, bound write-back after an eviction, sweep
   * - ``zrop_tags``
     - 16 sets of 4 ways. Per line: valid, dirty, 8-bit tag, 16 fast-clear flags, fill state, bound pair.
       Pseudo-LRU per set
   * - ``zrop_hazard``
     - 16-entry in-flight table with its one-cycle compare, parking, per-line replay
   * - ``zrop_rmw``
     - Bank schedule, bank read, per-pixel compare and merge, bank write, bound widening
   * - ``zrop_fill_evict``
     - Victim choice, eviction read into the 2,048-bit tile buffer, fill write, L2 read-after-write order, both
       staging buffers
   * - ``zrop_compress``
     - ``COMPRESS_PIXELS`` pixels a cycle: group base, 12-bit deltas, fit test, tile bounds
   * - ``zrop_decompress``
     - ``COMPRESS_PIXELS`` pixels a cycle from compressed beats, 8 from raw beats, each pixel clamped
   * - ``zrop_axi``
     - AR, R, AW, W and B channels, registered on both sides, up to 8 read and 8 write bursts outstanding
   * - ``zrop_dispatch``
     - 16-entry output queue, with one credit for every quad past the hazard check
   * - ``zrop_ring``
     - Ring node on ``clk_ring``, crossing FIFO into ``clk``, shadow of the registers
   * - ``zrop_regs``
     - Configuration, command sequencer, drain request, status and counters
   * - Wrappers
     - ``zrop_sram_256x128``, ``zrop_sram_64x256``, ``zrop_clock_gate``, ``zrop_sync``, ``zrop_reset_sync``

SRAMs, clock gates and synchronizers are instantiated only through the wrappers.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instances
     - Macro
     - Contents
   * - ``hiz0`` to ``hiz3``
     - ``fakeram_256x128``, 16.72 x 84.00 um
     - Tile bounds. Macro {ty[0], tx[0]}, word {ty[5:2], tx[5:2]}, slot {ty[1], tx[1]} in bits 32s+31:32s
   * - ``bank0`` to ``bank3``
     - ``fakeram_256x128``
     - Cache data, one quad (4 x FP32) a word. Bank {qy[0], qx[0]}, address {line[5:0], qy[1], qx[1]}
   * - ``stage_fill``, ``stage_evict``
     - ``fakeram7_64x256``, 33.25 x 46.80 um
     - 64 beats each, as 8 tile slots of 8 beats, between the AXI channels and the banks

The macros are single-port without a write mask, so every partial write is a read-modify-write. Their Liberty
is typical only (218 ps clock-to-output, 50 ps setup and hold), so every macro timing figure below is an
estimate. The project writes its own simulation model for both macro types, with ordinary writes.

Macro enables
-------------

An enabled macro draws 6 to 8 mW whether or not its data is used. A macro is therefore enabled only in a cycle
in which it reads or writes for a quad, a fill, an eviction, HiZ maintenance or a flush, as the table lists,
and every read has a named user of its data. In every other cycle its enable is low, and in particular while
the unit is idle and while the core reset is held. The banks and staging buffers are also idle during the HiZ
sweep.

.. list-table:: Accesses that may enable a macro
   :header-rows: 1
   :widths: 14 16 40 30

   * - Macros
     - Access
     - Cycle and count
     - Data used by
   * - ``hiz0`` to ``hiz3``
     - S1 read
     - The cycle in which the quad moves from S1 to S2. One read of its tile's word per accepted quad
     - S2 word register
   * -
     - Entry read
     - After a miss commits its line, one read of the missing tile's word per allocation
     - Fill slot (cleared or not, line bounds)
   * -
     - Bound write-back
     - A read and, two cycles later, a write of the evicted tile's word, once per dirty eviction, flush
       included
     - Merged into the write
   * -
     - Sweep
     - All four macros written at addresses 0 to 255 on 256 consecutive cycles, after each core reset ends and
       on each clear
     -
   * -
     - Flush scan
     - One read of each of the 1,024 words, and one write of each word that holds a cleared entry
     - Clear tiles and their bounds
   * - ``bank0`` to ``bank3``
     - S4 read
     - The cycle in which S4 takes a quad that the HiZ test neither rejected nor let skip the cache, replays
       included. One read of the quad's bank, at most one bank a cycle
     - S5 bank data register
   * -
     - S7 write
     - Three cycles after that quad's S4 read, same bank and address, for a quad that passes a pixel with
       depth write on
     -
   * -
     - Eviction read
     - Four consecutive cycles, all four banks at words 0 to 3 of the line, once per dirty victim and per
       dirty line of a flush
     - Tile buffer
   * -
     - Fill write
     - While the fill holds the banks, each of the line's 16 words once (two banks a cycle at
       ``COMPRESS_PIXELS`` 8), once per tile read from L2. A cleared tile takes none
     -
   * - ``stage_fill``
     - Beat write
     - One per R beat taken, in R order, at the beat's slot, half and index
     -
   * -
     - Beat read
     - One per beat of a fill (4 compressed, 8 raw), as the fill writer hands it on
     - Decompressor
   * - ``stage_evict``
     - Beat write
     - The 4 compressed beats of every dirty write-back as they are made, and the 8 raw beats when the tile
       does not fit
     -
   * -
     - Beat read
     - One per W beat of a write-back burst. The clear tiles of a flush are not staged
     - W channel

Over a run the four banks together are then enabled for the S4 reads, the S7 writes, 16 bank cycles per dirty
write-back and 16 per fill, and each staging buffer for its beats. The bench checks the rule at the port of
every macro model in every run:

- No enable is high while the unit is idle (from STATUS reading idle until the next quad or ring write),
  while the core reset is held, or, for banks and staging buffers, during the sweep.
- The accesses of each edge form one of the patterns above. Outside the sweep at most one HiZ macro is
  enabled, and outside a fill or eviction at most one bank reads and one bank writes. An S4 read needs a
  covered quad of that bank, set and word, accepted at least four edges before, that has not read yet. An S7
  write needs the S4 read of its word three edges before. A staging read needs a beat written and not yet
  read. A HiZ read outside a write-back and the flush scan must be of a word of a quad accepted since the last
  idle point.
- At every idle point the counts since the previous one equal those that the traffic at the unit's ports
  gives. S4 reads are the covered quads less the ``QUADS_REJECTED`` increase and less the quads that skipped
  the cache. With depth write off those are the ``QUADS_TRIVIAL`` increase less the trivially accepted quads
  that parked (section Hazards). S7 writes are counted per bank, eviction reads and bound write-backs
  against the dirty write-backs that reach L2, fill writes against the first-half AR bursts, and the staging
  beats, sweeps and flush accesses as the table gives them.

Enables are judged at the edges of ``clk``. No enable may be seen at an edge at which the core reset is held
and which follows another such edge. The first edge of a reset still sees the enables of the cycle before it,
because the registers take the reset at that edge, and the sweep writes word 0 at the first edge after the
reset is released.

The frozen RTL of release 1.0 departed from the rule in two ways, which its bench allowed and counted. The S1
read was repeated in every cycle in which a quad waited in S1, because the read enable followed the S1 valid
and not the move to S2, and all four HiZ macros wrote word 0 in every cycle while the core reset was held.
ECO 1 (release 1.1) removes both, and its bench checks every HiZ enable against the table.


Formats
=======

Depths, the input clamp and the bound codes are defined in the ZROP interface, section Quads, tiles and depths.
The L2 tile format is in the ZROP interface, section L2 tile format.

A HiZ entry is 32 bits, with the maximum code in bits 31:16 and the minimum code in bits 15:0. Two entry values
are reserved:

- cleared, 0x0000_FFFF (minimum above maximum). Every pixel of the tile holds the clear depth, and the tile is
  judged on the floor and ceiling codes of ``CLEAR_DEPTH``.
- no verdict, 0xFFFF_0000. Written by the sweep after a core reset, because nothing is then known of the
  surface in L2. Its bounds contain every depth, so it needs no special case in the test.

Every other entry has minimum at most maximum. The cache tag of a tile is {ty[5:2], tx[5:2]}, its set is
{ty[1:0], tx[1:0]}, and line = 4 set + way. Neighbouring tiles therefore fall in different HiZ macros and
different sets.


Pipeline
========

Edge 0 is the rising edge at which ``rast_valid`` and ``rast_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Stage
     - Work
     - Registered at edge
   * - S1
     - Tile and quad index, depth codes, HiZ read address, first tag compare (selects the bounds)
     - 1, HiZ macro takes the address
   * - S2
     - HiZ word and slot select, line bounds of the hit way
     - 2
   * - S3
     - HiZ verdict. Hazard compare against the 16 in-flight entries. Second tag compare, which decides hit, park
       or miss, including lines being allocated or filled. The quad is counted against its line in this cycle
     - 3
   * - S4
     - Hit without hazard: bank read. Miss, or hazard against a parked quad or a filling line: park
     - 4, bank takes the address
   * - S5
     - Bank data register. Order of the quad's four floor codes and of its four ceiling codes
     - 5
   * - S6
     - Fast-clear substitution, per-pixel compare, merge, new coverage, dirty mark. Bound widening by the first
       passing pixel in each order
     - 6
   * - S7
     - Bank write and dispatch queue write
     - 7, bank takes the write

The write lands at edge 7, two cycles inside the limit of 9, which leaves room for one more register if
placement asks for it. The dispatch queue is written in the same cycle, so the bench measures latency at the
dispatch port.

Both tag compares are needed. The S1 compare only picks bounds for the verdict. A quad one or two places
behind a miss on the same tile would find no line at S1 and allocate a second line for the tile, so the S3
compare, which sees lines in allocation, decides. It reads a copy of the set's four ways that every tag update
keeps current, so no second lookup of the tag store is needed.

A line's bounds widen only by the codes of the pixels that pass, since those are the pixels written. The pass
mask is known late in S6, so S5 registers the order of the four floor codes and of the four ceiling codes (equal
codes in pixel order), and S6 takes the floor code of the first passing pixel in the one order and the ceiling
code of the first in the other. The widened bounds and the fast-clear flag update of a quad are written at
edge 7. A younger quad of the same line that reaches S6 earlier gets them forwarded, so no quad reads stale
bounds or flags.

A rejected quad leaves at S3, and so does a quad with no coverage. A
trivially accepted quad with depth write off takes an in-flight entry and, unless it parks, passes S4 to S7
without a bank access, so it keeps its place for the hazard check. With depth write off S7 writes nothing to the
bank.

All quads in flight share one configuration, because every ring write drains the unit first. With one depth
function in flight, older writes only move stored depths away from a reject (LESS and LEQUAL lower them,
GREATER and GEQUAL raise them, EQUAL leaves them), so a reject on bounds not yet widened is still right. A
trivial accept is not, and every quad that writes depth therefore gets the per-pixel compare. With depth write
off nothing in flight changes a depth, so a trivial accept can skip the cache.

Hazards
-------

Each quad past S3 holds an in-flight entry (tile, quad index, line, state, order) until it leaves S7. The
compare matches tile and quad index and ignores coverage, because a bank write rewrites the whole word.

- A match with a quad in S4 to S7 holds S3 until that quad has left S7, at most 3 cycles.
- A match with a parked quad, or a hit on a line being allocated or filled, parks the new quad behind it.
- A full table holds S3.
- A miss that allocates a line holds S3 for one cycle, so the next quad's tag recheck sees the new line.

A covered quad that matches a parked quad keeps its HiZ verdict. A reject stays right behind it (section
Pipeline), so the quad leaves at S3 and is counted in ``QUADS_REJECTED``. Any other quad parks behind it, so
that it leaves after that quad. A trivial verdict is still counted in ``QUADS_TRIVIAL``, and the quad then
reads the bank on replay even with depth write off.

We keep the hold and do not forward the S6 and S7 words into S6. The hold costs throughput only for quads on one
quad word within three places of each other.

Parking and replay
------------------

Parked quads wait in the in-flight table, queued per line in acceptance order. When a line's fill completes,
its queue replays one quad a cycle into S4. Replays take S4 ahead of S3. Before a replay enters S4 it is
compared with S4 to S7 like a quad at S3 and held in the same way, while replays of other lines go on.

A quad that misses and finds no eligible victim waits for one, queued per set in acceptance order. Later quads
on its tile park behind it. A waiting quad never blocks the replays of other lines, so the lines it waits for
can drain and become eligible.

Victim choice
-------------

A line is eligible when it has no parked quads, no fill or allocation in progress and no quad of the in-flight
table on it. The in-flight table is searched for this, so the tags keep no count of their own.
Among the four ways of the set an invalid way is taken first (lowest index). Otherwise a 3-bit tree
pseudo-LRU picks the way: the root bit picks a pair and the pair's bit picks a way. If that way is not eligible
the other way of the pair is tried, then the other pair in its own bit's order. Every quad counted against a
line at S3, and every allocation, points the bits away from its way.

Bank and staging-port schedules
-------------------------------

The read slot (S4) and the write slot (S7) of a quad are 3 cycles apart. Each bank is single-port, and in each
cycle it serves, in order of priority:

1. the S7 write
2. a fill or eviction, which takes all four banks at once
3. a replay read
4. the S3 quad's read

A bank conflict is an S4 read of a bank that has an S7 write in the same cycle, or any S4 read while a fill or
eviction holds the banks. It stalls S4 and the stages behind it. Quads n and n+3 conflict only when they use
the same bank, and raster or Z order inside a tile never does. A fill or eviction that asks for the banks
stalls S4 at once and takes the banks at the first cycle with no S7 write, at most 3 cycles later.

The HiZ store's port serves the sweep first, then a bound write-back (a read-modify-write of one word, two
cycles), then the S1 read. A write-back therefore costs the input two cycles.

Each staging buffer has one port shared by the AXI side and the banks' side. When both ask in one cycle they
take turns, and otherwise the side that asks gets it.

Fast clear
----------

A clear sets every HiZ entry to cleared. A miss on a cleared tile allocates a line with all 16 fast-clear flags
set and the clear bounds, and needs no fill, so its quads replay at once. At S6 a flagged quad word takes
``CLEAR_DEPTH`` (clamped) in place of the bank data. A quad that writes the word clears its flag. Its pixels
that it does not cover stay cleared: they are written with bit 31 set, which no stored depth has, and read as
``CLEAR_DEPTH`` at S6 and on eviction. The HiZ entry stays cleared while the tile is cached and is replaced
when the tile is written back.

The tags keep a cleared bit for each line allocated on a cleared tile, and a flush drops every such line, a
dirty one once its write-back has started and a clean one at once. A line kept after its write-back would
still hold its flags and its bit-31 pixels, which would then read a later ``CLEAR_DEPTH`` in place of the depth
that the flush wrote to L2. The next quad on the tile fills it from L2.

Eviction
--------

1. The victim is chosen at S3 of the missing quad. A clean victim is dropped at once. A dirty one is marked
   pending in the HiZ store, and its tile gets no verdict from then on.
2. The eviction takes the banks for 4 cycles, reading one quad word from each bank a cycle (16 pixels) into the
   tile buffer. Flagged quads enter as the clear depth.
3. The compressor reads the tile buffer at ``COMPRESS_PIXELS`` pixels a cycle. Compressed beats go into a
   ``stage_evict`` slot as they are made.
4. At the last group the fit is known. If a group did not fit, the 8 raw beats are copied from the tile buffer
   into the slot in place of the compressed ones.
5. The bound write-back puts the compressor's floor and ceiling codes into the HiZ entry, and the pending mark
   clears.
6. One or two write bursts carry the slot to L2. The tile stays on the outstanding-write list until its last B
   response.

The tile buffer lets a raw tile leave the banks in 4 cycles instead of 12, because the fit is known only after
the last group.

Fill
----

1. The fill's AR waits while its tile is on the outstanding-write list, so a read never passes a write-back of
   the same tile.
2. Beats 0 to 3 arrive in a ``stage_fill`` slot. If bit 31 of beat 0 is clear the tile is raw and beats 4 to 7
   are read as a second burst.
3. Once the tile is in the slot and the line's old tile has left the banks, the fill takes the banks.
   Compressed beats are written at ``COMPRESS_PIXELS`` pixels a cycle (4 cycles at 16), raw beats at 8 pixels
   a cycle (8 cycles). Every pixel is clamped on its way to the banks as an input depth is, so the banks take
   no bit-31 mark from L2 and a tile that was not well formed in L2 is written back well formed.
4. The line takes the HiZ entry as its bounds and becomes valid, and its parked quads replay. The entry is final
   by then, because the fill waited for the tile's last write-back.

Commands and drain
------------------

A ring write at the head of the crossing FIFO raises the drain request. ``rast_ready`` falls, and the entry is
started once the input buffer and S1 to S7 are empty, nothing is parked, no fill, eviction or burst is
outstanding and no command or sweep runs. A write is then applied, or a command runs.

- Clear marks every line invalid and sweeps the HiZ store, one word of each macro a cycle, in 256 cycles.
- Flush walks the lines. It writes back every dirty line and drops every line allocated on a cleared tile
  (section Fast clear). Other lines stay valid, and those written back are clean. It waits for the B
  responses, then reads the HiZ store, writes a compressed clear-depth tile for each cleared entry, sets that
  entry to the clear bounds, and waits for the last B response.
- Invalidate marks every line invalid in one cycle.

The entry counts as completed when it is applied or its command has finished.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.000 ns (func), 10 ns (shift)
     - port at the southwest corner, at the end of the GPU clock spine
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk``
     - port on the south edge

Clock gates on wide register groups (tile buffer, staging registers, tag state, in-flight table) are
``ICGx1_ASAP7_75t_R`` cells behind ``zrop_clock_gate``, with ``scan_en`` on their test enable.

``rst_n`` and ``rst_ring_n`` are active low and synchronized by four ``zrop_reset_sync`` instances, each reset
into its own domain and into the other one for the crossing logic. The outputs are synchronous resets, since
ASAP7's scan flops have no asynchronous reset. The minimum lengths and what each reset clears are in the ZROP
interface, section Resets. After either reset the core side keeps the crossing FIFO empty for 16 ``clk``
cycles, so that it never reads a write pointer from before the ring side's copy of the reset cleared it.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1, both clocks run at
100 MHz and the reset synchronizers are bypassed.

Scan
----

There are 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``clk_ring`` flops, so no chain
needs a lockup latch. The ring domain holds about 700 flops (FIFO storage, node, push count and shadow), and
the 14,500 flops of the plan leave about 920 on each of the other chains. The scan ports stand in the RTL with
``scan_out`` tied low, and the chains are stitched by location after the first global placement.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0 in every stage of the flow, so plain repair
sees both trees as constant nets and mends no slew or capacitance on them, while sign-off judges both. Every
delivered level therefore runs slew and capacitance repair a second time with both ports free. The released
layout of ``zrop`` is kept as it was and rests on sign-off alone for these nets.

Crossings
---------

Only these signals cross between the clocks:

- ring writes into ``clk``, through an 8-entry FIFO with Gray-coded pointers
- the register snapshot into ``clk_ring``, through a request and acknowledge handshake. The snapshot is held
  stable in ``clk`` while it crosses, and is taken in one cycle
- each reset, through its synchronizer

``scan_en`` and ``test_mode`` are static in each mode.


RTL freeze
==========

The RTL was frozen at commit d8f5611 ("Send each write-back slot once"), once the first whole sign-off and
the bench's last sections had been worked through. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

After release 1.0 the frozen RTL and bench stay as they are, and ``zrop`` rebuilds from them as released. A
functional change is an ECO whose RTL and bench changes are patches in ``eco/``, applied in order to a copy:

- ECO 1 (``eco/eco1``) brings the HiZ enables to section Macro enables and the victim order to section Victim
  choice.
- ECO 3 (``eco/eco3``), applied after ECO 1, widens a line's bounds only by the pixels written (section
  Pipeline), keeps the HiZ verdicts of a quad behind a parked quad on its x and y (section Hazards), drops
  the lines allocated on cleared tiles at a flush (section Fast clear) and clamps the pixels of a fill
  (section Fill). Its copy also takes a timing patch of the dispatch credit count (section Speed grade
  zrop_1100).

The delivered levels ``zrop_eco2`` (1.0 GHz), ``zrop_1100_eco2`` (1.1 GHz, section Speed grade zrop_1100) and
``zrop_compact`` (section Die-cost derivative zrop_compact) are laid out from the netlist of ECO 3's copy, each
with the leakage recovery (ECO 2) as its last stage.


Floorplan
=========

The outline is fixed at RTL freeze from the starting utilization of 52%, counted as cell and macro area over
core area on the scan-inserted netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 macros of 256 x 128 at 1,404.5
     - 11,236
   * - 2 macros of 64 x 256 at 1,556.1
     - 3,112
   * - 14,500 scan flops at 0.36, tile buffer included
     - 5,220
   * - 33,000 other cells at 0.09
     - 2,970
   * - Total
     - 22,538
   * - Core at 52%
     - 43,342

That estimate gave a core of 43,500 um2, 264 x 165 um at 1.6:1. The RTL holds more state than it counted
(17,552 flops, mostly tag state and the in-flight table), so the outline was frozen at RTL freeze from the
netlist itself: 9,870.4 um2 of cells on the scan-ready netlist and 14,348.0 um2 of macros over 52% give
46,574 um2, and 1.6:1 rounded to whole sites and rail pairs gives a core of 272.916 x 170.640 um
(46,571 um2), inside a die 2.16 um larger on each side.

::

                                 north: axi_* pins
   +----------------------------------------------------------------------+
   | AXI port registers (port strip)                                      |
   | AXI master                 compress         [stage_fill|stage_evict] |
   |                            decompress       [          |           ] |
   |                                                                      |
   | input  [hiz0|hiz1][hiz2|hiz3]  hazard  [bank0|bank1][bank2|bank3]  d |
   | stage  [    |    ][    |    ]  tags    [     |     ][     |     ]  i |
   |                                                                    s |
   | ring node, registers, reset synchronizers                          p |
   +----------------------------------------------------------------------+
   southwest: clk, rst_n            south: ring_*, scan_*, test_mode

- Data flows west to east. The HiZ macros sit next to the input stage, the banks in the east half and the
  dispatch queue at the east edge.
- Every macro keeps its M4 pins on a vertical edge. Two 84 um macros cannot stack in 171 um, and R90 would
  turn the pin edge along M4, so the eight 256 x 128 macros form one row of 134 um of macro, 180 to 200 um
  with channels.
- Each pair is mirrored so that both pin edges face one channel, where the HiZ entry select or the bank merge
  sits. Neighbouring pairs meet back to back on their edges without pins.
- The HiZ macros stand upright (MY, R0). The banks stand upside down (R180, MX), so that their read data
  pins, at the foot of each pin edge, face the staging pair. The tile buffer, which takes a line from the
  read data, then sits within reach of ``stage_evict``.
- The staging pair stands above the banks, under the AXI pins, and is mirrored the same way. Between it and
  the north edge a 16 um port strip holds the AXI port registers, each under its pin. The compressor and
  decompressor sit between the pair and the banks.
- A channel or strip beside a macro narrower than 14 um gets no tap cells, so it is blocked or made at
  least 14 um wide. Strips above and below the macros run the width of the core and need no such width.
  Macros along the core edge sit flush with it.

The port strip and the staging pair reach 62.8 um down from the north edge, to 109.97 um. The macro row is
centred in the height under the pair, which leaves strips of 11.9 um above and below it across the whole
width, and the open space west and east of it.

The placement of the port strip, the upside-down banks and the rasterizer pins follows the layer RC
diagnosis of run R07. With the pair flush with the north edge, the AXI port registers stood 50 to 90 um
from their pins, and the eviction path ran down a bank channel to the read data pins and back up. Both
made wires whose capacitance the estimates before routing overstated by 20 to 80%.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Average pitch
   * - North
     - AXI4
     - 594
     - 0.24 um
   * - West
     - rasterizer, handshake in the middle of the bus
     - 166
     - 0.41 um
   * - East
     - shader dispatch
     - 38
     - 1.8 um
   * - South
     - ring, scan, ``test_mode``
     - 128
     - 2.1 um
   * - Southwest corner
     - ``clk``, ``rst_n``
     - 2
     -

Port registers sit at their edge, and a register that serves one data port stands under its pin. Macro
clock pins are balanced with the register tree, not on a tree of their own. After the tree is built, a
clock gate whose enable driver stands more than 30 um away gets a buffer beside that driver, because the
tree builder moves gates towards its root.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has:

- M1 cell rails with M2 rails over them
- vertical M5 straps, which tie the rails together and, over each macro, reach its M4 supply pins
- M8 and M9 straps, whose M9 pins are the block's supply pins

Strap pitch and width are set from the IR-drop run.


Budgets
=======

Cycle
-----

.. list-table::
   :header-rows: 1

   * - At SS, 0.63 V, 100 C
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Scan flop clock-to-output
     - -75
   * - Scan flop setup
     - -25
   * - Clock derate (5% of the clock paths)
     - -18
   * - Left
     - 852
   * - Over 1.05 for OCV on the data path
     - 811

Stages are sized on about 810 ps of logic and wire.

Macros
------

A macro's 218 ps clock-to-output, with 10% added for a typical-only view, is 240 ps. With eight 128-bit buses
converging on the compare and merge, each macro output gets a register in the next stage (S2 for the HiZ store,
S5 for the banks). Macro inputs need 55 ps of setup and 55 ps of hold at every corner.

At FF a scan flop's clock-to-output is about 30 ps against 55 ps of macro hold and 8 ps of uncertainty, so each
of the 1,632 macro input pins (8 x 138 and 2 x 264) needs about 35 ps of added delay. The hold-buffer list
therefore names the kit's delay cells HB1xp67 to HB4xp67, and room for them is left at each macro pin edge. The
kit's Liberty bars none of these cells. The stock flow's don't-use pattern that catches them is a flow
setting, which the project's own list, with a reason for each exclusion, replaces. Built from BUFx2 instead,
the same delay would take 3 to 5 cells a pin, 4,900 to 8,200 cells in all.

Clock
-----

Insertion delay is at most 350 ps and skew at most 80 ps over every register and macro clock pin. The root is
at the southwest corner and the farthest sinks at the northeast corner, about 430 um away, so the trunk runs on
M6 and M7. We budget about 200 ps for the trunk and 150 ps for the local levels. Port registers lie within
50 ps of the mean arrival, from which the port budgets count.

Power
-----

The macros take 8 x 8 mW + 2 x 6 mW = 76 mW, 121 mA at 0.63 V. The logic's share comes from the activity of
the bench's workload run. Static IR drop is held to 3% of 0.63 V, 18.9 mV, on VDD and on VSS, measured from the
block's M9 pins, so the grid from those pins to the farthest macro must stay well under 0.16 ohm (18.9 mV over
121 mA) before the logic's current is added. In the GPU the drop of the parent grid adds to this one, so 18.9 mV
is this block's share.

Threshold voltages
------------------

LVT is the base flavour. SLVT is used only where timing needs it and is at most 28% of instances. RVT is
allowed for hold and leakage.

Size
----

The requirements estimate about 50,000 placed instances. We plan about 71,000, as about 58,000 synthesized
cells and about 13,000 added in layout. The runs showed why the estimate was low:

- The tags hold about 3,870 flops and the in-flight table about 4,200, most of which the estimate of 14,500
  flops left out (R01).
- The scan flop has no enable pin, so synthesis built about 18,000 hold multiplexers. Clock gates on the tag
  fields, the dispatch queue and the HiZ maintenance registers replaced most of them, and the synthesized count
  fell from 76,116 to 61,092 (R01).
- ``COMPRESS_PIXELS`` is 8, which comes nearest the planned size and saves about 2,300 cells against 16 (R02).
  At 8 the compressor takes 8 cycles per tile and a compressed fill holds the banks for 8 cycles, while the
  eviction still reads the banks in 4.
- Layout adds more than the 7,000 to 12,000 first estimated, mostly hold delay cells and repair buffers. On
  ``zrop`` runs R04 to R17 added 11,700 to 14,500 cells to the synthesized count, and ``zrop_1100`` adds
  about 17,400 at its shorter period (R13).

The block is neither padded nor cut to meet 50,000. The counts below are those of the release run R17, whose
synthesized and placed totals are those recorded in R13. Cells added in layout are sorted by the instance names
that the flow's steps gave them in the final DEF. Taps are listed apart, and fill and decap cells are not
counted.

.. list-table:: Cells by kind (R17)
   :header-rows: 1

   * - Kind
     - ``zrop``
     - ``zrop_eco1``
     - ``zrop_1100``
   * - Synthesized cells
     - 57,928
     - 58,190
     - 58,414
   * - Flops, in the synthesized cells
     - 17,560
     - 17,560
     - 17,560
   * - Clock gates, in the synthesized cells
     - 166
     - 166
     - 166
   * - Synthesized cells kept in layout
     - 57,254
     - 57,282
     - 57,761
   * - Hold delay cells
     - 4,789
     - 4,788
     - 5,452
   * - Port buffers
     - 907
     - 907
     - 908
   * - Clock tree buffers
     - 1,226
     - 1,226
     - 1,010
   * - Clock gate enable buffers
     - 260
     - 260
     - 255
   * - Scan enable tree
     - 777
     - 777
     - 776
   * - Repair and other added cells
     - 7,223
     - 7,222
     - 9,674
   * - Placed instances
     - 72,436
     - 72,462
     - 75,836
   * - Taps, not placed instances
     - 7,218
     - 7,218
     - 7,218

Hold delay cells are those of hold repair and the input delay cells beside each input port's loads (475 on
``zrop``, 483 on ``zrop_1100``). Repair also uses the delay cells as buffers, so the flow's own count of delay
cells (6,992 on ``zrop``) is higher. Layout repair removes or remaps some synthesized cells (674 on ``zrop``).
``zrop_eco1`` is the ``zrop`` layout with the 64 cells of ECO 1 added and 38 removed (R10), so its synthesized
count is that of the patched netlist.

The delivered levels laid out with ECO 3 synthesize to 59,410 cells at 1.0 GHz and 59,122 at 1.1 GHz, and
place 72,966 (``zrop_eco2``), 72,575 (``zrop_1100_eco2``) and 73,371 (``zrop_compact``) cells (run R28).


Model checking
==============

The miss, replay, eviction and L2 ordering rules are model-checked in Murphi. The models were written from
this specification alongside the first RTL of ``zrop_hazard``, ``zrop_tags`` and ``zrop_fill_evict``, and
the RTL keeps the rules that they settle. ``make model`` runs both models outside CI (Debian package rumur,
its C compiled with -O2 -mcx16, idle fields undefined so that equal states compare equal). Each is built at
the smallest size at which requests collide.

- The message model follows line states, fills, evictions, write-backs and HiZ bound write-backs as messages,
  with the L2 read-after-write rule. A message that a state does not expect is an error.
- The pipeline model runs S3 to S7 cycle by cycle, with the in-flight table, parking, per-line replay, victim
  choice and the bank slots, and only the stalls and bypasses stated above.

Both check ownership (a tile is in at most one line, and a line belongs to one tile), data (every read sees the
last write of its word, in cache or in L2), order (quads sharing a pixel are written in acceptance order, and a
fill never passes a write-back of its tile) and deadlock (every accepted quad leaves).

.. list-table:: Model results (``make model``, 2 threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - message model
     - 3 tiles, 2 lines
     - 70,572
     - 2 s
     - no error
   * - pipeline model
     - one set of 4 ways, 5 tiles, 4 table entries
     - 2,070,440
     - 97 s
     - no error

The same target then takes out each ordering rule once and requires the model to report it. All eleven were
reported:

.. list-table:: Rules taken out, and the counterexample found
   :header-rows: 1
   :widths: 28 52 20

   * - Rule
     - Counterexample
     - Bench test
   * - S3 hold
     - A replays and B on the same word follows a cycle later and reads the old depth
     - hazards (dr01_filled, dr01_cleared)
   * - Replay hold
     - A and B park on one word of a filling line, replay back to back, and B reads before A writes
     - hazards (replays_one_word)
   * - Park behind a parked quad
     - The fill lands while A is parked behind another quad of its line, and B on A's word hits and overtakes A
     - hazards (dr02)
   * - Victim skips the way hit in S3
     - A quad in S3 hits way W in the cycle that the miss logic takes W, and enters S4 on a line of another tile
     - fill_evict (victim_s3_hit)
   * - Fill waits for the write-back (pipeline)
     - Tile T is refilled while its write-back is outstanding, and written back twice
     - fill_evict (refill_during_write_back, five_tiles)
   * - Fill waits for the write-back (messages)
     - T is written, evicted and missed again, the read is served before the write, and the fill is stale
     - fill_evict (refill_during_write_back, five_tiles)
   * - Per-line replay order
     - With global order the oldest parked quad waits for a victim, every line has parked quads behind it,
       and a full table holds S3 (2 ways, 3 tiles, 4 entries)
     - fill_evict (five_tiles)
   * - Allocation waits for the HiZ bound
     - After a clear, T is allocated, written and evicted, and a new miss reads the entry as cleared before its
       bound lands, losing the write
     - depth (after_allocation), random traffic
   * - Flush clear tiles wait for the bounds
     - A written, fast-cleared tile is written back by the flush and then overwritten by a clear tile
     - commands (flush_cleared_tiles)
   * - Commands wait for drain
     - A clear during a fill, after which read data arrives for a line that is gone
     - commands (dr07_clear)

The models settled these points, which the sections above follow:

- A flush ends only when every B response is back.
- Whether a missed tile is filled from L2 or allocated as cleared is decided once no data or bound
  write-back of that tile is outstanding.
- The victim choice excludes the way that the quad in S3 hits in the same cycle.
- Quads waiting for a victim join their tile's line when it is allocated, a quad parking at S4 in that
  cycle included. The oldest waiting tile is served first, and one eviction runs at a time.
- The hazard compare may stop at S6, which gives the 3-cycle hold. Covering S7 costs one more cycle and is
  also correct. The pipeline model covers S7.

What the models leave out:

- Message model: one-pixel tiles, one message for each fill or write-back (no bursts or beats), no reset.
- Pipeline model: no S1, S2 or HiZ verdict (quads enter at S3), no dispatch back-pressure, a fill writes the
  banks in one step, no quad that skips the cache, at most 4 table entries, and a set full of dirty tiles at
  the start. Data is followed on one word, and each write inverts the value before it, so a read that misses
  exactly the last two writes is not caught. A run with 5 entries (12.6 million states, 648 s) found no error
  but is too slow for the target.
- Neither covers the compressor and decompressor datapaths, AXI beat timing, the ring or the resets. The bench
  covers those.


Speed grade zrop_1100
=====================

A second speed grade runs the block at 1.1 GHz, for clusters that bin fast. It is a separate level,
``zrop_1100``, with the function of ECO 3 and its own layout on the floorplan of 1.0, and the leakage recovery
makes its final layout, ``zrop_1100_eco2``. The configuration, constraints and flow settings of ``zrop`` do not
change, and ``zrop`` rebuilds as released.

The RTL and the bench are ECO 3's patched copy (section RTL freeze), as every delivered level builds it, and the
patched bench is locked. An RTL change for speed is made only where a path report shows that layout cannot close
the path. It is then a separate patch on top of ECO 3's, with its reason taken from that report, and the locked
bench must pass on it.

There is one such patch, ``eco/eco3/credit_count.patch``. The path from the hazard compare of S3 through
``credit_take`` to the dispatch queue's credit count (``u_dispatch/credit_ok`` and ``used``) crossed the die
from the input stage on the west edge to dispatch on the east, through an adder after ``credit_take``. On a
layout of the grade with ECO 3 it missed by 45 ps after placement repair and by 2.8 ps on sign-off's
extraction of the routed database, and a round of setup repair there gained 4 ps (run R28). The count is now
formed for each change that ``credit_take`` and a send make together, and the two pick one at the end, as
``disp_ready`` already did. The function is unchanged, and every delivered level takes the patch.

These are kept from 1.0:

- the outline (die 277.236 x 174.960 um) and the core inside it
- the macro row, with each macro at its place and in its orientation
- the pins, on the same edges and in the same order
- the clock root at the southwest corner
- the power grid

Placement, the clock tree, routing and every setting that follows from the period are derived again for this
level. The settings in which it differs from the block stand in ``flow/zrop_1100/settings.tcl``, which the flow
reads after the block's settings and which overrides them (ZROP layout flow, section Derived levels).

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 0.908 ns
     - 10 ns
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The period is a whole, even number of picoseconds. The bench toggles its clock every half period at a precision
of 1 ps, so at 0.908 ns the clock runs at the period that the bench's checks compute with. At 0.909 ns the half
period would be rounded, the clock would run at 0.908 or 0.910 ns, and the real edges would drift 1 ps a cycle
from the computed ones. The bench keeps reset edges 50 ps away from the clock edges that it computes, so after
about 50 cycles a reset edge could land on a real clock edge.

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Insertion delay is at most 350 ps and skew at most 80 ps
over every register and macro clock pin, as for ``zrop``.

The port budgets stay in picoseconds, because the neighbours' delays do not shrink with this block's clock. The
block's share of the cycle at each port shrinks by the whole change of period, and the port registers stay at
their pins to keep the paths inside the block short. Budgets count from the mean clock arrival at the block's
registers, and the clock of each port register arrives within 45.4 ps (5% of the period) of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``rast_*``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``disp_*``
     - ``clk``
     - 450 ps
     - 4 ns
   * - ``axi_*``
     - ``clk``
     - 550 ps
     - 4 ns
   * - ``scan_*[0]`` to ``[14]``, ``rst_n``
     - ``clk``
     - 363.2 ps
     - 4 ns
   * - ``ring_*``, ``scan_*[15]``, ``rst_ring_n``
     - ``clk_ring``
     - 4 ns
     - 4 ns

The ring, scan and reset ports take 40% of their clock's period, as on ``zrop``. Those on ``clk`` therefore
take 40% of 908 ps in func mode.

Cycle budgets
-------------

Only the period changes. Uncertainty, clock-to-output, setup and the clock derate (5% of up to 350 ps of
insertion delay) stay as at 1.0 GHz. The budget is derived as in section Budgets, for a flop and for a macro
input.

.. list-table:: Logic and wire per cycle at SS, 0.63 V, 100 C (ps)
   :header-rows: 1

   * -
     - Flop, 1.0 GHz
     - Flop, 1.1 GHz
     - Macro input, 1.0 GHz
     - Macro input, 1.1 GHz
   * - Period
     - 1,000
     - 908
     - 1,000
     - 908
   * - Setup uncertainty
     - -30
     - -30
     - -30
     - -30
   * - Scan flop clock-to-output
     - -75
     - -75
     - -75
     - -75
   * - Setup at the endpoint
     - -25
     - -25
     - -55
     - -55
   * - Clock derate
     - -18
     - -18
     - -18
     - -18
   * - Left
     - 852
     - 760
     - 822
     - 730
   * - Over 1.05 for OCV on the data path
     - 811
     - 724
     - 783
     - 695
   * - After one HB1xp67 on the pin net (about 80 ps with derate), over 1.05
     -
     -
     - 707
     - 619

A flop path gets about 724 ps of logic and wire, about 88 ps less than at 1.0 GHz (the 92 ps cut in the period
over 1.05). A macro input gets about 695 ps, or about 620 ps when its hold delay sits on the net into the pin.

Macro inputs
------------

A macro's hold does not shrink with the period. Each macro input therefore still needs the hold delay of
section Macros. It goes on the short branches into the pin, such as the reset gate of an enable or an address
bit that comes straight from its register, and not on the net into the pin. All paths into the pin share that
net, so delay there also comes out of the budget of the longest setup path. On a branch it lengthens only the
short paths that need it, and the pin keeps the larger budget.

This level's hold repair does so at placement, after the clock tree and after global routing. It takes every
macro input whose setup slack is less than the stage's setup margin plus 100 ps (``macro_hold_room``, about one
HB1xp67 with its wire) and removes the delay cells that drive such a pin alone. The nets into those pins are
then held while hold repair runs, so that repair puts the delay on the branches of the short paths, which have
setup slack to spare. A pin that those branches cannot mend is repaired once more with its net free.

Beside the first trial layout of this level, every macro input of the release 1.1 layout was listed whose setup slack
at 1.0 GHz, on its OpenRCX view, was less than the 92 ps cut in the period (``scripts/macro_inputs.tcl``, run
R11). Three of the 1,632 macro inputs are on the list, and they form one class. They are the enables
(``ce_in``) of ``hiz3``, ``hiz1`` and ``hiz0``, reached from ``u_input/r2_y`` through the S1 stall chain and
``s1_load``:

.. list-table::
   :header-rows: 1

   * - Enable
     - Slack at 1.0 GHz (ps)
     - Slack at 0.908 ns (ps)
   * - ``u_hiz/hiz3``
     - +70.7
     - -21.3
   * - ``u_hiz/hiz1``
     - +77.1
     - -14.9
   * - ``u_hiz/hiz0``
     - +78.3
     - -13.7

Each of them ends in 78 to 84 ps of HB1xp67 on the pin net, which all 330 startpoints of the pin share. Only
four short paths need that delay, from ``u_input/r0_y[2]`` and ``u_input/r0_x[2]`` (address bits into the AO32
gate of ECO 1), ``u_rst_core/stage[2]`` (the reset gate of ECO 1) and ``u_hiz/maint_state[0]``, and each of
them has 280 to 660 ps of setup slack.

No RTL patch is made for this class. Besides the delay on the pin net, the long path carries an INVx1 that
drives 23 loads with a 207 ps slew and a weak AND2 at ``s1_load``, which sizing mends. A trial on placement
estimates with the pin-net delay moved brought the three enables to +2 to +25 ps at 0.908 ns, and on the trial
layouts of this level, with the hold repair above, the four HiZ enables have 122 to 241 ps of slack.

Power, thresholds and hold
--------------------------

Macro power rises with the clock. We take 8.8 mW per 256 x 128 macro and 6.6 mW per 64 x 256 macro, 83.6 mW for
the ten, against the static IR drop limit of 3% per rail. At 0.63 V the macros draw 133 mA, so the grid from
the M9 pins to the farthest macro must stay well under 0.14 ohm (3% of 0.63 V over 133 mA) before the logic's
current is added.

SLVT stays at most 28% of instances.

Hold at FF does not depend on the period, and it is not traded for setup. No hold delay is taken out or
shortened to close a setup path. Hold delay may move from the net into a macro pin onto its short branches, and
hold must then still be met at FF.

The delay cell that the flow puts on each input port's branch, beside its loads, is an HB3xp67 on this level,
where the block uses HB2xp67. With HB2xp67 the timing models of a trial layout of this level left the AXI read
data inputs no hold budget at FF (0.0 ps at ``axi_rdata[27]``) and the rasterizer inputs 2.1 ps.

On this level's first record run one branch of the scan enable tree reached 0.42 ns against the 0.32 ns slew
limit (run R12), since repair had seen the tree as constant. The level repairs both scan trees with the ports
free, as every delivered level does (section Scan).

Stage margins
-------------

Placement, the clock tree and global routing each repair to a setup margin, which this level's flow settings
record. For each of the 500 worst endpoints of the extracted final layout, a stage's loss is the endpoint's
setup slack at that stage less its slack on the final layout. On this level's final full run no loss may
exceed its stage's margin, and an endpoint missing from an earlier stage's figures fails.

The margins are set from this level's runs (runs R11 to R13), and each covers the largest loss of the runs
made with them, the record run R13 among them. A margin is not cut down to the loss, because repair then stops short on
paths that later stages lose more on. Trial A lost at most 113.8, 82.9 and 30.0 ps. Margins cut to those
losses plus 10 ps let the clock gate enables of the tag lines (``u_tags/g_line[*].u_state_gate/u_icg/ENA``)
lose 168.3 ps from placement to the final layout. The level therefore keeps the block's margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Margin (ps)
     - Largest loss, runs R11 to R13 (ps)
   * - Placement
     - ``setup_margin``
     - 180
     - 158.5
   * - Clock tree
     - ``cts_setup_margin``
     - 140
     - 129.3
   * - Global route
     - ``route_setup_margin``
     - 70
     - 43.1

Layer RC correlation
--------------------

The layer RC rule is judged by the same check on the final layout of every level: ``zrop``, ``zrop_eco2``,
``zrop_1100_eco2`` and ``zrop_compact``.
The routed layout is extracted by OpenRCX with the kit's rules and via resistance. The check then removes the
detailed wires and routes the layout's placement again with the flow's global routing settings and layer
values, which gives the estimate that the flow works with before routing. The layout must meet both halves.

- In the path half we take the 500 worst setup paths at SS on the extraction. The data path delay of each
  (from the launching pin or input port to the endpoint), estimated on the check's global routes with the
  flow's layer values, must lie within 5% of the same path's delay on the extraction.
- In the per-layer half, each layer's figure is the estimate's own wire capacitance on that layer over the
  signal nets, that is the estimate's wire on the layer priced at the flow's value for it, as the estimate's
  parasitics give it. It must lie within 5% of the total wire capacitance that the extraction puts on that
  layer over the same nets. The estimate's wire is not the global route's. Its parasitics add about 9% to
  the wire of the global routes, most of it on M2 and M6, and the layers of the added wire are the
  estimate's own.

The per-layer figure of the check up to release 1.1 multiplied the flow's values by the router's own segment
lengths. The values had been fitted to those lengths, so that figure could not fail. The router's report of
global-route length by layer is not used either, because it adds one gcell to every wire. A layout that misses
either half under this definition is listed as a miss with its figures.

This level's layer values are those fitted on the routed ``zrop`` layout, with every layer's capacitance
multiplied by 0.9302 (``flow/zrop_1100/layer_rc.tcl``, written by ``scripts/rc_correlation.py``). Synthesis
of the level reads them too. The global routes lay 1% less wire than the router, and the estimate's excess
over extraction is the wire that its parasitics add to them, which the factor takes out of the total. Stock
values, values fitted per layer to the routed wire and the floorplan changes of run R07 were the first three
attempts at the rule. These values are the fourth, and the first fitted to the estimate's own wire.

What limits the estimate on this block was measured on the three released layouts (run R16). With each
net's extracted capacitance in it, the estimate puts every one of the 500 paths within 4.1% of extraction,
so the misses are capacitance alone. They come from the wire that the estimate adds to its global routes and
from long nets whose own capacitance per um lies well under their layer's mean, and each of the two alone
leaves paths beyond 5%. One value per layer, with one common factor, therefore cannot pass the path half. The
per-layer half misses on M2 and M6 by the added wire, and on M5 and M7 because the router lays more wire on
M5 and less on M7 than its global route. The router puts about 40% of the wire on other layers than its
global route in the same gcell, in both directions. Global routing capacity per layer moved no layer ratio by
more than three points, and routing without timing left M5 where it was and took M7 further off (the fifth
attempt, trials of run R16). A miss under
this definition stays listed with its figures.

No spare cells
--------------

This level has no spare cells. Every cell must serve the function, and a tied-off spare would also be an
unconstrained endpoint for the flow's checks and, once the flops are swapped for scan flops, a scan flop on no
chain. A later functional change to this level is made as ECO 3 was, with its RTL and bench changes as
patches and the level laid out again.


Leakage recovery (ECO 2)
========================

SLVT is capped at 28% of instances for the phone's standby budget, and every level meets that cap, but no
stage gives a cell back the slack that it does not use. At SS, 100 C a BUFx2 leaks 82.1 nW in SLVT, 12.9 nW
in LVT and 1.9 nW in RVT (the kit's state-averaged figures), and the three flavours of a cell share one
footprint and pin layout. The leakage recovery therefore changes flavours on a routed database, with no
cell moved and no wire changed. It is the last stage of each delivered level, on that level's own routed
database and on its limits:

- ``zrop_eco2``, the 1.0 GHz level on the block's floorplan, on the limits of ``zrop``
- ``zrop_1100_eco2``, the 1.1 GHz grade, on the limits of that grade
- ``zrop_compact``, on its own limits

The RTL, bench, floorplan, outline and flow stages of the level before the recovery do not change, and
``zrop`` has no recovery.

Only data-path cells change, and only to a slower flavour of the same cell: SLVT to LVT or RVT, LVT to RVT.
Clock-tree cells, clock gates, macros, taps, ties and the flops of ``zrop_sync`` and ``zrop_reset_sync`` keep
their flavour. A synchronizer flop has about 850 ps of slack, but an RVT scan flop takes 96.6 ps from clock to
output at SS against 72.9 ps in LVT, so resolution time would grow by about a third and the crossing's MTBF
would fall by orders of magnitude, which no timing check sees. Fill is placed again after the swaps, since it
takes the flavour of its neighbour.

A swap stands only if, after it, every endpoint in both modes keeps:

- setup slack at SS, with 5% OCV, at or above the guard of its class,
- hold slack at FF at or above zero,
- slew, capacitance and fanout within their limits,
- setup slack no worse than each earlier stage's slack less that stage's margin (requirement 5), from the
  stage tables of the level's own run up to the routed database, on the timer and tables that the stage
  margin check reads.

The guard covers what sign-off leaves out: one nominal extraction at every corner, no crosstalk delay, and
typical views of the macros. It is measured on the OpenRCX extraction of each level's routed database before
the recovery, the one that sign-off times, with 10% more wire resistance and capacitance and coupling counted
at 1.5 times, per class of endpoint (registers and ports, macro reads, macro writes), and the macro classes add
55 and 20 ps for the macros' typical views (layout flow notes, section Leakage recovery). The aim is to halve
the standard-cell leakage at SS on each level. Where the rules stop the recovery earlier, the run record gives
the figure reached and the rule that stops it.


Die-cost derivative zrop_compact
================================

Eight units sit on every GPU, so each square micron of the block counts eight times in the die. The level
``zrop_compact`` is the same block on a smaller outline for a lower-cost part: the function of ECO 3, the
clocks, modes, ports, port budgets and targets of ``zrop`` at 1.0 GHz, and a layout of its own.

- The RTL and bench are ECO 3's patched copy. The level's netlist is that of ``zrop_eco2``, synthesized from the
  same RTL and constraints. The outline needed no RTL change.
- The constraints are those of ``zrop``. The level's settings stand in ``flow/zrop_compact/settings.tcl``.
- The leakage recovery of ECO 2 is the level's last stage, on its own routed database, with its own guard
  measurement and stage tables. The recovered layout is the level's final layout, and sign-off runs on it.
- The limits are ``signoff/zrop_compact.limits.toml``: those of ``zrop`` with the die area at most 42,700 um2.

The measured figures in the sections below are those of the level's layout from the netlist of ECO 1's
function (runs R24 and R25), on which its floorplan, clock tree cells and margins were set.

Outline
-------

For this level a starting utilization of 60% replaces the 52% of the block. It is counted as the block counts
it, cell and macro area over core area on the scan-inserted netlist, and the floorplan check holds the level
to it. The outline was fixed before the level's first layout, from its netlist of ECO 1's function.

.. list-table::
   :header-rows: 1

   * - Item
     - ``zrop``
     - ``zrop_compact``
   * - Cells on the scan-ready netlist (um2)
     - 9,870.4
     - 9,846.9
   * - Macros (um2)
     - 14,348.0
     - 14,348.0
   * - Starting utilization
     - 51.95%
     - 60.00%
   * - Core (um)
     - 272.916 x 170.640
     - 254.016 x 158.760
   * - Die (um)
     - 277.236 x 174.960
     - 258.336 x 163.080
   * - Die area (um2)
     - 48,505
     - 42,129

The core is 1.6:1, rounded to whole sites (0.054 um) and rail pairs (0.54 um), inside a die 2.16 um larger
on each side. The die is 13.1% smaller than the block's. ECO 3's netlist has 9,945 um2 of cells on the same
outline, 60.24%, which the floorplan check passes (run R28).

Floorplan
---------

The block's arrangement does not fit. Across 254 um the row of eight 256 x 128 macros (133.8 um) with its
20 um pair channels, 1 um gaps and 17 um west and east strips leaves 4.3 um for the middle strip, under the
18 um that a row of taps and two halos need. Down 159 um the 16 um port strip, the staging pair (46.8 um)
and the row (84 um) leave 12 um in all. Two 84 um macros cannot stack and a turned macro puts its M4 pins on
a horizontal edge, so the macros still stand in one row.

::

                                  north: axi_* pins
   +--------------------------------------------------------------------+
   | input       tags, in-flight table,     | AXI port registers |   e  |
   | stage       AXI master, tile buffer,   [stage_fill|stage_evict]  a  |
   | (rast_*     compress, decompress       [          |           ]  s  |
   |  pins)                                  fill and evict logic     t  |
   |[hiz0|hiz1][hiz2|hiz3] tags [bank0|bank1][bank2|bank3]  dispatch     |
   |[    |    ][    |    ]  rmw [     |     ][     |     ]  queue        |
   | ring node, registers, reset synchronizers                           |
   +--------------------------------------------------------------------+
   southwest: clk, rst_n              south: ring_*, scan_*, test_mode

- The row stands flush with the west edge. That gives the middle strip, between ``hiz3`` and ``bank0``,
  21.3 um and rows for taps. The input stage moves into the band above ``hiz0``, at the north end of the west
  edge, where the rasterizer pins now stand. S1 reads the HiZ store through the address pins at the top of
  the upright HiZ macros, which face that band, and the tags that it compares against stand in the same band.
- The port strip is 11.96 um deep, so that the row has bands of 8.0 um below and above it. The south band
  holds the ring node, the registers and the reset synchronizers, as in the block. The band above is 4 um of
  rows between the halos, under the staging pair, and it joins the bank channels to the fill and eviction
  logic. The AXI port registers need 217 um2, and the port strip over the pair has 898 um2 of rows.
- The pair channels keep the block's 20 um. Each macro pin edge carries 138 inputs (264 on a staging buffer)
  at about five delay cells each for the macros' 55 ps hold time, 50 um2 on a 84 um edge (96 um2 on a
  46.8 um edge), which the 3 um strip kept along each pin edge holds at 80% fill. The rest of the channel
  holds the HiZ entry select and the bank merge.
- The tags and the in-flight table (about 8,070 flops, 2,905 um2 of flops) cannot go in the middle strip,
  which has 1,470 um2 of rows. They fill the band west of the staging pair with the AXI master, the tile
  buffer, the compressor and the decompressor.
- The dispatch queue keeps the 17 um east strip beside ``bank3``.

The regions and what they hold on the routed layout before the recovery (run R25, ``make
zrop_compact-floorplan-regions``):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Fill
     - Largest units
   * - Band west of the staging pair
     - 9,096
     - 5,516
     - 61%
     - in-flight table, tags, fill and evict, AXI master
   * - Middle strip, ``hiz3`` to ``bank0``
     - 1,470
     - 964
     - 66%
     - tags, bank access
   * - HiZ channels (two)
     - 2,688
     - 1,047
     - 39%
     - HiZ test, in-flight table
   * - Bank channels (two)
     - 2,688
     - 1,062
     - 40%
     - fill and evict, bank access
   * - South band
     - 1,716
     - 680
     - 40%
     - ring node, registers
   * - East strip
     - 1,260
     - 447
     - 35%
     - dispatch queue
   * - Band east of the staging pair
     - 1,716
     - 597
     - 35%
     - fill and evict, AXI master
   * - Pair channel, band under the pair, port strip
     - 2,093
     - 734
     - 35%
     - AXI master, fill and evict

Pins keep their edges and their order. The rasterizer pins take the west edge above the row (96.9 to
158.7 um, 0.38 um pitch), the AXI pins the north edge over the staging pair and 30 um beyond it on each side
(0.24 um pitch), the dispatch pins the middle of the east edge and the ring and scan pins the south edge.

Path budgets
------------

The floorplan moves three paths that the pipeline needs in one cycle. At SS a wire on M4 with a BUFx4 every
100 to 150 um takes about 0.6 ps a micron (the kit's Liberty and the flow's layer values), and a cycle leaves
about 810 ps of logic and wire (section Budgets, Cycle). The table gives each path's longest distance in the
floorplan and its wire share, with the slack that it had on the block's final layout and has on this
level's (runs R22 and R25, flow's timer at SS).

.. list-table::
   :header-rows: 1

   * - Path
     - From, to
     - Longest distance (um)
     - Wire (ps)
     - ``zrop`` final slack (ps)
     - ``zrop_compact`` placed, routed slack before the recovery (ps)
   * - S1 tag compare
     - input stage, every tag, ``r1_hit``
     - 230
     - 140
     - 153.5
     - 224.5, 169.4
   * - S3 hazard compare against 16 entries
     - S2 key in the HiZ channels, every entry, hold and entry dependencies
     - 260
     - 160
     - 183.1
     - 272.4, 224.2
   * - S3 to S4
     - S3 registers, bank address select, address pins at the foot of the upside-down banks
     - 270
     - 160
     - 196.1
     - 272.3, 202.6

Each keeps more than 150 ps, so none of them needed a register or a floorplan change. The recovery then
spends part of it (108.9, 182.1 and 175.9 ps on the final layout).

Clock tree, power grid and margins
----------------------------------

The tree spans about 413 um of Manhattan distance, 30 um less than on the block. With the block's tree cells
the latest sinks, behind the clock gates of the tag lines, hung on BUFx4 leaves and reached 349.7 ps, 0.3 ps
under the insertion limit. This level's tree starts at BUFx8, and its latest sink comes at 321.1 ps (runs R24
and R25).

The power grid is the block's, with the same macro power (8 and 6 mW, 76 mW in all). Its static drop on the
routed layout was 1.26% (7.9 mV) of the 3% allowed (run R24, sign-off's IR check) and 1.17% on the final layout
(run R25), so strap pitch and width stay.

The stage margins are set on this level's routed database before the recovery, and the recovery only reads
them. Margins measured after it would return the margins given, because it holds each endpoint to its stage
slacks less the margins. The first layout with ECO 3's netlist lost 150.6 ps from the clock tree stage at a
bank data register (``u_rmw/r5_stored[69]``), 0.6 ps over the margin of 150 ps set on ECO 1's netlist, so the
margin is now 160 ps (run R28).

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Largest loss before the recovery (ps), ECO 1's netlist, run R25
     - First layout with ECO 3, run R28
     - Layout with ECO 3 and the margin of 160 ps, run R28
   * - Placement
     - 180
     - 159.5
     - 178.6
     - 153.2
   * - Clock tree
     - 160
     - 138.9 (margin 150)
     - 150.6 (margin 150)
     - 91.3
   * - Global route
     - 70
     - 37.2
     - 49.5
     - 29.4

The same first layout left the AXI read data inputs 1.4 ps short of their hold budget at FF in its timing
models (``axi_rdata[14]``), as the 1.1 GHz grade's trial layouts did with the block's delay cell on each input's
branch, so this level also takes the larger HB3xp67 there (section Speed grade zrop_1100, Power, thresholds and
hold).

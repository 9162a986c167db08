===========================================
R27 ECO 3: four defects of the patched RTL
===========================================

Four rules of the ZROP interface were broken by the RTL that every delivered level carried, ECO 1's patched
copy. Each case was written into the bench patch of ECO 3 (``eco/eco3/tb.patch``) from the interface, run on
ECO 1's RTL to see it fail, and run again on the RTL with ECO 3's patch (``eco/eco3/rtl.patch``). The bench
was run one plusarg at a time under the simulator with sign-off's command lines, and then by the sign-off
command itself (``make eco3-bench``, ``make eco3-mutants``).

Defects and mends
-----------------

- Line bounds. S5 formed the quad's range from every covered pixel, and S6 widened the line by it whenever
  the quad wrote any pixel, so a failing pixel that was not written still widened the bounds. After a clear
  to 0x3000_0000 and an EQUAL quad that wrote one pixel at the clear depth and failed one at 0x3800_0000,
  none of three probes at 0x3800_0000 was rejected. The line now widens by the pixels that pass. S5 registers
  the order of the four floor codes and of the four ceiling keys, and S6 takes the first passing pixel in each
  order, so the compare's result is not followed by a tree of 16-bit compares.
- Verdicts behind a parked quad. A quad on the x, y of a parked quad was never counted in ``QUADS_TRIVIAL``,
  and never rejected or counted in ``QUADS_REJECTED``. With ALWAYS and depth write on, a second quad behind a
  quad parked for its fill raised ``QUADS_TRIVIAL`` by one for the two. A trivial verdict is now counted and the
  quad still parks, since it must leave after the quad it matched. A reject stays right behind an older quad
  of one depth function (ZROP specification, section Pipeline), so such a quad is now dropped at S3 and
  counted, as any rejected quad is. The interface's counters are exact for it when its tile has no fill in
  progress, for example while the older quad waits for a victim.
- Flush. The flush walk only cleared ``line_dirty``. A line filled as a cleared tile kept its fast-clear
  flags, its cleared bit and the bit-31 marks in its banks, so after ``CLEAR_DEPTH`` changed its cleared
  pixels read the new value, while L2 held the depth that the flush wrote. The walk now drops every such line,
  a dirty one once its write-back has started and a clean one at once.
- Fill data. The decompressor handed raw pixels and base-plus-delta sums to the banks unclamped, so a tile
  with a pixel above 1.0 was written back with it, and a raw pixel with bit 31 set entered the banks as a
  cleared mark. Every fill pixel is now clamped as an input depth is.

Bench runs
----------

The tests sit in existing runs, since the bench has its twelve. The bench's model of L2 follows the
interface on two points that the tests reach: pixels still cleared at a write-back take the clear depth of
that moment, and depths filled from a tile that is not well formed are undefined until written.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 1's RTL
     - With ECO 3's patch
   * - depth
     - FAIL: ``line at [6000, 6000] with only 30000000 written: rejected 0 trivial 0 of 3 probes at 38000000,
       expected 3 0``
     - PASS
   * - hazards
     - FAIL: ``ALWAYS behind a parked quad ... rejected 0 trivial 1, expected 0 2`` in six variants, and
       ``quads behind a quad waiting for a victim, depth write 1: rejected 0 trivial 0, expected 1 1`` (and
       with write 0)
     - PASS
   * - commands
     - FAIL: ``unexpected dispatch x 166 y 84 coverage 1111``, the quads at the new clear depth dispatched on
       both tiles
     - PASS
   * - fill_evict
     - FAIL: ``written back raw and still not well formed at pixel 40 (3f900000)``, and ``compressed ... at
       pixel 5 (3f800ff5)``
     - PASS
   * - the other eight
     - PASS
     - PASS

The reject case needs a quad that waits without a fill of its own tile, since the interface's counters are
exact only then: the four lines of its set are filling when it misses, so it waits for a victim, and the quad
behind it on the same x, y comes 12 edges later with every depth above the tile's clear bounds. A third quad
with a trivial verdict and depth write off follows, and must leave after the waiting quad, with its full
coverage, and be counted.

With the patch all twelve runs pass in 7.9 s of simulation under sign-off. Run ``random +seed=1`` takes
twice as long as before (103 against 45 us simulated), because the flush now drops cleared lines and the
quads after it fill them again.

Coverage and mutants
--------------------

Sign-off's coverage build of ``random +seed=1`` first failed in the bench's macro check: ``41 bank reads by
quads, expected 38 to 38 for 96 covered quads (96 with depth write off), 5 rejected and 53 trivially
accepted``. The check took every trivially accepted quad with depth write off as one that skips the cache,
which a quad behind a parked quad on its x, y no longer is. Its upper bound now adds only the write-off quads
accepted while an older quad on the same x, y had not yet left, and it stays exact otherwise.

The mutants check then left one survivor in the new order logic of S5: ``u_rmw.ceiling_key[3] inverted in
'ceiling_key[j] > ceiling_key[i]'``, the compare of pixels 2 and 3. A directed section (``written_code_order``
in the depth run) writes pixel pairs whose codes differ only in their low bits, in every order of positions,
and probes each line at its widened bound and one code inside it. The mutant then fails with ``no progress
for 20000 cycles: ... 4 predicted quads not out``, and passes the old bench.

.. code-block:: text

   PASS  coverage     3 of 3 items passed   (lines 99.93 %, branches 99.49 %)
   PASS  mutants      2 of 2 items passed   (30 of 30 caught, 1 equivalent; control 20 of 20)

Left open
---------

- The bench treats every depth of a tile that is not well formed as undefined once filled, so it does not
  check that the well-formed pixels of such a tile keep their values.
- In the ALWAYS case the bench checks that the first quad's tile was read once, not that the quad was still
  parked when the second arrived.
- The reject case covers LESS and one waiting quad. Counters are read once the unit is idle, so the bench does
  not show that the rejected quad leaves at S3 rather than after the fill.
- The bank-read bound of the macro check can be up to 30 reads loose in random segments with depth write off,
  because an older quad that is never dispatched keeps its x, y counted as possibly waiting until the next idle
  point.

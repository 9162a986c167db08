==================
ZROP design review
==================

The review was made on the plan before design work, by reviewers who had no part in it and worked concrete
cases. Rows SR-1 to SR-6 come from a second review of the plan, and each of their cases failed on the plan as
then written. Row MC-1 is a counterexample of the pipeline model, not of a review. The ZROP specification
carries every fix. Bench runs are named by their ``test`` argument, with the sections of the run that hold the case.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Quads A (pixels 0, 1) and B (pixels 2, 3) of one quad word, accepted on consecutive edges, passed a
       coverage-based hazard check. B read the word before A wrote it and, with no write mask, wrote back A's
       old depths and a stale fast-clear flag.
     - high
     - Hazard compare on tile and quad word, ignoring coverage. A match in S4 to S7 holds S3 for up to 3
       cycles. No forwarding.
     - test=hazards (dr01_filled, dr01_cleared), pipeline model
   * - DR-02
     - A miss parked quad P. A later quad D on the same pixel sat in S4 holding for the hazard, while P's replay
       needed S4, so neither moved and ``rast_ready`` stayed low.
     - high
     - Hold only at S3 and only against S4 to S7. A hazard against a parked quad or a filling line parks the
       new quad behind it.
     - test=hazards (dr02), pipeline model
   * - DR-03
     - Five tiles of one set: four took the ways, the fifth waited for a victim at the head of a global replay
       queue, and quads parked on the four filling lines kept every way ineligible. The unit hung.
     - high
     - Replay in order per line. A quad waiting for a victim never blocks other lines' replays.
     - test=fill_evict (five_tiles), pipeline model
   * - DR-04
     - Only the last group tells whether a tile fits, and ``stage_evict`` takes one 256-bit beat a cycle, so a
       raw eviction held the banks 12 cycles, not 4. Sloped surfaces are often raw.
     - medium
     - 2,048-bit tile buffer. Banks held 4 cycles, raw beats sent from the buffer, raw fills at 8 pixels a
       cycle, staging ports shared in turns.
     - test=fill_evict (bank_hold)
   * - DR-05
     - With LESS, a younger quad was trivially accepted on bounds that an older write was still widening and
       overwrote a nearer depth. A tile evicted after a GREATER pass still read cleared at 0.0 in the store, and
       a LESS quad at 0.5 was rejected.
     - high
     - Every quad that writes depth gets the per-pixel compare. A tile whose bound write-back is pending gets
       no verdict.
     - test=hazards (dr05a, dr05b)
   * - DR-06
     - A core reset alone with an AR accepted and two W beats sent. Afterwards the old R beats were taken as the
       next fill, the next write-back's beats completed the old burst, and a stale B retired it.
     - high
     - ``rst_n`` is the AXI port's reset, and the L2 side drops its outstanding transactions with it. The HiZ
       store is swept to no verdict.
     - test=core_reset (dr06)
   * - DR-07
     - A clear during traffic. A fill issued before it landed after the sweep with pre-clear depths, and an
       eviction in progress wrote old bounds over the cleared entry.
     - high
     - Clear, flush and invalidate drain the unit first.
     - test=commands (dr07_flush, dr07_invalidate, dr07_clear)
   * - DR-08
     - A flush, then a status read one ring cycle later. The node answered idle from a snapshot older than the
       flush, and a new base address reached the core during the write-backs.
     - high
     - Push count in the node, completed count in the shadow. Idle only when the core is idle and both
       counts match.
     - test=commands (dr08)
   * - DR-09
     - A ring reset alone left the core reading stale FIFO entries. A core reset alone replayed old entries
       (a clear among them), lost writes that arrived during it, and left the node's copy of the registers
       stale.
     - high
     - Either reset clears both FIFO sides and the shadow. Configuration only in the core. Writes refused
       while the FIFO is full or the core is in reset, reads refused while a write is pending.
     - test=ring_reset (mid_traffic, fifo_transfer), test=core_reset (stale_clear), test=min_resets
   * - DR-10
     - The sketch stacked the 256 x 128 macros two high. Standing they need 214.8 um against a 162 um core.
       Turned (R90) they need 336 um against 259 um and put the M4 pin edge along M4.
     - medium
     - All macros stand, in one row of mirrored pairs near mid-height. The staging pair stands on the north edge
       above the banks.
     - floorplan run
   * - DR-11
     - Each of the 1,632 macro inputs needs about 35 ps of hold delay at FF. With the kit's delay cells barred
       by the stock don't-use pattern that took 4,900 to 8,200 buffers, and layout cells were missing from the
       size estimate.
     - medium
     - Hold-buffer list names HB1xp67 to HB4xp67. Layout cells are counted in the planned size, given in the
       specification's Size section. ``COMPRESS_PIXELS`` set from the first trial placement.
     - trial placement run
   * - DR-12
     - The plan gave 920 ps of logic a cycle, leaving out clock-to-output, setup and clock derate at SS.
     - medium
     - About 810 ps, derived in the specification, and stages sized on it.
     - trial placement run
   * - SR-1
     - Two parked quads on one quad word replayed on consecutive cycles. The second read the bank before the
       first had written it.
     - high
     - A replay is compared with S4 to S7 before it enters S4 and held like S3. Other lines' replays go on.
     - test=hazards (replays_one_word), pipeline model
   * - SR-2
     - Two quads on one new tile, one edge apart. Both missed at the S1 tag compare, and the second allocated a
       second line for the tile.
     - high
     - Tags compared again at S3, lines in allocation or fill included, and the quad counted against its line
       in the same cycle.
     - test=hazards (early_miss_full_table), pipeline model, message model
   * - SR-3
     - A consumed packet (hop 15) was decremented by the next node to 14, refused. A refused one went on
       down to 0 and was taken by a node further on.
     - high
     - Hops 14 and 15 pass every node unchanged. Senders use 0 to 13.
     - test=ring (other_nodes)
   * - SR-4
     - A flush after a clear wrote back only the dirty lines. Tiles untouched since the clear kept their old
       data in L2, and after a core reset they were read back from there.
     - high
     - Flush also writes a clear-depth tile for every entry still cleared and gives that entry the clear
       bounds.
     - test=commands (flush_cleared_tiles)
   * - SR-5
     - ``CONTROL`` turned depth write off while a writing quad was in S5. A younger quad on the same pixel was
       trivially accepted on the old bounds, skipped the cache and was dispatched though it failed against the
       depth just written.
     - high
     - Every ring write, configuration included, drains the unit before it is applied.
     - test=commands (config_in_flight)
   * - SR-6
     - A ring reset alone cleared the node's push count but not the core's completed count, so every later
       read was refused. A write popped before the reset then completed and was counted against the new count.
     - high
     - Either reset clears both counts. A completion of an entry popped before the reset is not counted.
     - test=ring_reset (fifo_transfer), test=min_resets
   * - MC-1
     - Found by the pipeline model. A quad in S3 hit way W of a set in the cycle in which the miss logic took W
       as its victim, and entered S4 on a line that the miss had given to another tile.
     - high
     - The victim is checked again in the commit cycle, with S3 held, and a way with a quad of the in-flight
       table on it is refused. The miss then takes another way.
     - test=fill_evict (victim_s3_hit), pipeline model

Speed grade zrop_1100
=====================

The section Speed grade zrop_1100 of the specification was reviewed by one reviewer who had no part in it.
The reviewer got the requirements, the specification, the level's limits and the measured figures of runs R07
to R10. Run R11 holds the trial layouts of the level and the list of macro inputs, and run R13 is the record
run of the level.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The 724 ps budget assumed a flop endpoint. A macro input has 55 ps of setup and its hold delay on the pin
       net, which leaves about 620 ps. The path of R10 from ``u_input/r2_y[6]`` through ``s1_load`` to the
       ``u_hiz/hiz3`` enable (+70.7 ps at 1.0 GHz, with 82 ps of HB1xp67 on the pin net) comes to about -21 ps
       at 0.908 ns.
     - high
     - Macro-input paths budgeted at about 620 ps. Every macro input under 92 ps of slack on the 1.1 layout
       was listed, while the first trial layout of the level ran beside it. The list holds three HiZ enables of one class, which sizing and
       moving their hold delay close, so no RTL patch is made. The level's hold repair puts the hold delay of
       macro inputs near the setup margin on the short branches into the pin.
     - List of macro inputs (``make zrop_1100-macro-inputs``, run R11), final sign-off slack in run R13
   * - DR-14
     - The bench computes clock phase from ``+period_ns``. At 0.909 ns the half period of 0.4545 ns is rounded
       at the 1 ps timescale, the clock runs at 0.908 or 0.910 ns, and after about 50 cycles the bench's reset
       edges can land on clock edges, which they must never do (shown by arithmetic on the bench's clock and
       its ``step_off_edges`` guard). A run of the locked bench at 0.909 ns still passed, so no test flagged
       it.
     - medium
     - The period is 0.908 ns, whose half periods are exact at 1 ps.
     - Bench at 0.908 ns in CI (``make zrop_1100-bench``, 16 of 16 passed, throughput 100%, latency 8),
       gate-level runs at 0.908 ns in the whole sign-off of run R13
   * - DR-15
     - Tied-off spare cells. A spare flop with its clock tied is an unconstrained endpoint, which stops the
       flow's check and fails sign-off's ``constrained``, and after the scan swap it is a scan flop on no
       chain, which the floorplan check fails. The requirements also ask that every cell serve the function.
     - high
     - No spare cells on this level. A later functional change is made as ECO 1 was.
     - None needed: nothing is added, and the level's configuration has no spare cells
   * - DR-16
     - Sign-off reads ``cells = 100000`` as the planned size and allows 1.5 times that in the synthesized
       netlist, while the comment in the limits called it a bar at half again the block's size.
     - medium
     - Value kept, since it is twice the requirements' estimate of about 50,000 instances so that synthesis
       settings cannot fail it. The comment says what the figure is, and a count that grows on a level is
       explained in its run record.
     - Sign-off size check, size row of each level in the README
   * - DR-17
     - The per-layer half of the layer RC check multiplied the flow's values by the router's own segment
       lengths, to which the values were fitted, so it could not fail, while the flow's estimate before
       routing was about 7% over extraction.
     - high
     - Each layer's figure is the estimate's own capacitance on the layer against extraction, on ``zrop``,
       ``zrop_eco1`` and ``zrop_1100`` (ZROP specification, section Speed grade zrop_1100, Layer RC
       correlation). A miss is listed.
     - Per-layer check with its fault ``layer_rc_value_off``, figures of every level in run R13
   * - DR-18
     - The paths still beyond 5% were put down to long nets whose extracted capacitance per um is well under
       their layer's mean. If that alone explains them, matching the global route's layers to the router's
       cannot pass the path half, and every level would be laid out again for nothing.
     - high
     - Diagnosis first, on the released layouts with no new layout: each failing path timed again on estimates
       that lose the length, layer, value or capacitance-per-um part of every net's error. The misses are
       capacitance alone, carried by the wire that the estimate adds to its global routes and by the nets' own
       capacitance per um, and not by layer assignment.
     - ``make rc-diagnosis`` on the three layouts in run R16
   * - DR-19
     - Global routing capacity per layer can chase itself when the router leaves its guides' layers at a fixed
       rate, and M2's shortfall may be pin access inside gcells, which no capacity reaches.
     - high
     - Each layer's routed wire split first into wire on its guide's layer, moved wire and pin access. The
       router moves about 40% of the wire, pin access is under 1,000 um a layer, and capacity trials stopped
       when a round moved no ratio by more than about two points. Clock trunk kept on M6 and M7, setup at
       1.1 GHz judged first.
     - Trials T1, T3 and T4 of run R16, with the layer table and setup of each
   * - DR-20
     - Laying out ``zrop`` again changes the base of ECO 1, whose ``[frozen]`` names and goals would no longer
       match.
     - high
     - The base changes only when requirement 4 closes on a trial of ``zrop``, and ECO 1 then stays a script
       on the new base with its change, exceptions and goals derived again. No trial closed, so the base is
       release 1.0's.
     - Run R16 (no carry), ``zrop_eco1`` sign-off with its frozen and goals items in runs R15 and R17
   * - DR-21
     - The carry rule compared with 8 paths beyond 5% on the 1.0 layout, a figure in-sample to values fitted
       on that layout, judged on ``zrop`` alone.
     - medium
     - Baselines are the released figures (62, 38 and 12 paths and each level's layers), only figures judged on
       a layout other than the one that values or settings came from count, and a fix carries only when every
       level meets every target. The in-sample claim is corrected in the README, R13 and the flow notes.
     - Baselines and trials in run R16
   * - DR-22
     - The stage margins were measured with an estimate 7% over extraction, so a closer estimate would move
       each stage's slack.
     - medium
     - Margins set again from a level's last trial when its settings change, and the global route's loss put
       beside the 5% of requirement 4. No level changed, so the margins stand, and the global route stage lost
       41.4 ps on ``zrop`` and 35.2 ps on ``zrop_1100`` against 38 and 36 ps of 5%.
     - Stage margin check in runs R15 and R17
   * - DR-23
     - The leakage recovery took its stage-margin floors from sign-off's timing, while the stage margin check
       judges the flow's own endpoint table with 0.01 ps of rounding. The two timers differ on one layout
       (ECO 1's worst endpoint +46.1 ps in the flow, +70.7 ps in sign-off), so endpoints driven to their
       floor would fail the check.
     - medium
     - The recovery times on the flow's timer with the same extraction and reads the same endpoint tables
       as the check, and keeps 0.5 ps above each floor.
     - Stage margin check on ``zrop_eco2`` and ``zrop_1100_eco2`` (run R19 and the record run R20)
   * - DR-24
     - The 1.1 GHz grade was to take the recovery as the last stage of its own flow. Release 1.2 could then no
       longer be rebuilt, and no ``[frozen]`` table would show that no cell moved and no net was rerouted.
     - medium
     - A level ``zrop_1100_eco2`` on the routed ``zrop_1100`` database, with its own configuration on the
       grade's limits, a ``[frozen]`` table against the 1.2 layout and the goals of ``zrop_eco2``.
     - Sign-off frozen and goals on ``zrop_1100_eco2``, ``zrop_1100`` rebuilt with release 1.2's netlist and
       LEF hashes (run R20)
   * - DR-25
     - Synchronizer flops have about 850 ps of slack and would be among the first swapped. An RVT scan flop
       takes 96.6 ps from clock to output at SS against 72.9 ps in LVT, so resolution time and the MTBF of
       the crossing fall, which sign-off's structural crossing check does not see.
     - medium
     - Flops of ``zrop_sync`` and ``zrop_reset_sync`` are never swapped.
     - Swap check (``make eco2-swap-check``) with its fault ``synchronizer_flop_swapped``
   * - DR-26
     - Only endpoints through a swapped cell were to be timed again. A slower flavour has a smaller pin
       capacitance, which speeds the driver's other loads, and swapped flops lighten their clock leaves,
       so hold elsewhere and the clock figures move too.
     - low
     - Every endpoint of both modes is timed again after each batch, setup at SS and hold at FF. Clock
       insertion, skew and the port-register spread are measured again on both new levels.
     - Sign-off hold and clocks, clock figures of both levels (runs R19 and R20)
   * - DR-27
     - Fill was not to be touched, but the flow's fill takes the flavour of the cell to its left, so fill
       beside a cell that changed flavour would keep the old implant.
     - low
     - Fill is removed and placed again after the swaps.
     - Fill flavour in the swap check, seen to fail once on a layout with one filler changed; DRC
   * - DR-28
     - The plan quoted one input state's leakage (71, 11 and 1.5 nW for BUFx2 at SS), where the kit's
       state-averaged figures are 82.1, 12.9 and 1.9 nW.
     - low
     - Hand-quoted figures are the state-averaged ones, and the diagnosis takes its figures from the power
       tool.
     - Diagnosis run R18
   * - DR-29
     - The compact level was to include the limits of ``zrop``, whose die area goal is a ceiling of
       48,506 um2, so its purpose, a die 13% smaller, would stand only in an unlocked file. The plan also
       still named the 52% of the specification's targets and its outline rule while setting 60%.
     - high
     - The level has its own locked limits, ``signoff/zrop_compact.limits.toml``, those of ``zrop`` with the
       die area at most 42,700 um2. For this level 60% and its outline replace the 52% and the outline
       rule. The outline was fixed before the first layout, and the floorplan check holds the level at 60%.
     - Sign-off lock and goals on ``zrop_compact`` (run R25), floorplan check with its fault
       ``start_outline_grown``
   * - DR-30
     - The tags and the in-flight table (about 8,070 flops, 2,905 um2 of flops) cannot stand in the middle
       strip. At the block's widths the row needs 257.8 um of the 254, and even with a macro flush with an
       edge the strip has about 1,500 um2 of rows, while the bands above and below the row are 6 um deep
       before halos.
     - medium
     - No middle strip is sized for them. They stand in the band west of the staging pair (9,096 um2 of
       rows, 61% full), and the S1 tag compare, the S3 hazard compare and the S3 to S4 path are budgeted
       across that distance.
     - Floorplan record R24 with the area of each region, placed and final timing of those paths (R25)
   * - DR-31
     - Stage margins set from the level's own runs, when every run ends in the leakage recovery that holds
       each endpoint to its stage slack less the margin, only return the margins given. An endpoint at
       +300 ps placed and +280 ps routed, held at 260 ps with a trial margin of 40 ps, measures a loss of
       exactly 40 ps.
     - medium
     - The margins are set on the routed database before the recovery and committed before the record
       run. Requirement 5 is reported before the recovery and on the final run.
     - Stage margin check on the routed database before the recovery and on the final layout of
       ``zrop_compact`` (``make zrop_compact-checks``, run R25)
   * - DR-32
     - A LESS quad with depth write on covered two pixels of a cached line with the bounds of 0.5 and 0.6. The
       pixel at 0.25 passed and the one at 0.75 failed, and the line's maximum widened to the ceiling code of
       0.75, though nothing above 0.6 was written. A later LESS quad at 0.7, which every pixel of the tile
       fails, was no longer rejected and read the bank. Depths stayed right, while rejects, trivial accepts,
       fills and bank traffic changed.
     - medium
     - In ECO 3 a line widens only by the codes of the pixels that pass. S5 registers the order of the four floor
       codes and of the four ceiling codes, and S6 widens by the first passing pixel in each order.
     - Tests of ECO 3's bench patch (run R27), mutants in CI (``eco3-mutants``)
   * - DR-33
     - With ALWAYS and depth write on, quad B arrived on the x, y of an older quad A that was parked for a fill.
       B parked behind A and was never counted in ``QUADS_TRIVIAL``, though its trivial verdict holds. A quad
       with a reject verdict behind a parked quad on its x, y also parked, and was never counted in
       ``QUADS_REJECTED``, though with one depth function in flight the reject stays right.
     - low
     - In ECO 3 a quad behind a parked quad on its x, y keeps its verdict. A rejected one leaves at S3 and is
       counted. A trivially accepted one is counted and still parks and reads the bank, since it must leave
       after the quad it matched.
     - Tests of ECO 3's bench patch (run R27), mutants in CI (``eco3-mutants``)
   * - DR-34
     - After a clear, a quad wrote one pixel of a quad word on tile T, and its other pixels stayed marked
       cleared in the bank. A flush wrote T back with those pixels at the ``CLEAR_DEPTH`` of the moment and
       kept the line with its fast-clear flags, cleared bit and bit-31 marks. ``CLEAR_DEPTH`` was then
       changed without a clear, and the marked pixels read the new value, while L2 and the ZROP interface,
       section Depth test, give the depth written by the flush. A clean line allocated on a cleared tile
       failed the same way.
     - high
     - In ECO 3 the flush drops every line allocated on a cleared tile, a dirty one once its write-back has
       started and a clean one at once. Other dirty lines are written back and stay cached, clean. A later
       quad on a dropped tile fills it again from L2.
     - Tests of ECO 3's bench patch (run R27), mutants in CI (``eco3-mutants``)
   * - DR-35
     - A tile in L2 with a raw pixel above 0x3F80_0000, or a compressed group whose base plus delta lies above
       it, was handed to the banks unclamped and written back the same way, so the unit wrote a tile that is
       not well formed. A raw pixel with bit 31 set entered the bank as a cleared mark and read as
       ``CLEAR_DEPTH``.
     - medium
     - In ECO 3 every fill pixel is clamped as an input depth is (bit 31 set gives 0.0, above 0x3F80_0000 gives
       0x3F80_0000), so the banks take no cleared mark from L2 and every write-back is well formed.
     - Tests of ECO 3's bench patch (run R27), mutants in CI (``eco3-mutants``)
   * - DR-36
     - The functional constraints hold ``scan_en`` and ``test_mode`` at 0 in every flow stage, so repair saw
       both trees as constant nets and mended no slew or capacitance on them, while sign-off judges both. On
       the 1.1 GHz grade's first record run a BUFx2 of the scan enable tree reached 0.42 ns against the
       0.32 ns limit (run R12). Only that grade replaced its repair procedure, and the other levels rested on
       sign-off alone.
     - medium
     - The block's repair runs a second time with both ports free when ``scan_tree_repair`` is 1. The block's
       settings keep it at 0, so the released layout of ``zrop`` stays as it was and rests on sign-off alone
       for these nets. Every later level sets it to 1, the three delivered levels among them.
     - Sign-off slew and capacitance on every delivered level (run R28)

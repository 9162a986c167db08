-- Stages S3 to S7 of ZROP with the in-flight table, one cache set and its fill and eviction, cycle by cycle.
-- One rule firing is one clock cycle, with at most one accepted quad and one fill or eviction step.
-- Depth is tracked for one pixel word only (observed tile, word 0); the other tiles and words are alike.
-- Every quad writes, and writes the inverse of the value before it on that word, so a compare that
-- misses the last write is caught (one that misses exactly the last two is not).
--
-- Left out to stay under five minutes: S1 and S2 (a quad enters at S3 and the HiZ test is not
-- modelled), dispatch back-pressure (S5 to S7 never stall), the cycles of a fill writing the banks
-- (a fill lands in one step), quads that skip the cache, more than four table entries, and the
-- warm-up (the set starts full of dirty tiles of the other four).

const
  WAY_COUNT: 4;
  TILE_COUNT: 5;
  WORD_COUNT: 2;                -- quad words of the observed tile; word w sits in bank w
  OTHER_WORD_COUNT: 1;          -- quad words of the other tiles
  ENTRY_COUNT: 4;               -- in-flight table: quads in S4 to S7 and parked quads
  CLEAR_VALUE: 1;
  OBSERVED_WORD: 0;

  -- last stage that the hazard compare covers (6 or 7)
  HOLD_LAST: 7;

  -- rules; each is set false once to show the checks catch its loss
  S3_HOLD: true;
  REPLAY_HOLD: true;
  REPLAY_PER_LINE: true;
  PARK_BEHIND_PARKED: true;
  VICTIM_SKIPS_S3: true;
  FILL_AFTER_WRITE_BACK: true;

type
  Way: scalarset(WAY_COUNT);
  OtherTile: scalarset(TILE_COUNT - 1);
  Word: 0..WORD_COUNT-1;
  Bit: 0..1;
  EntryIndex: 0..ENTRY_COUNT-1;
  EntryCount: 0..ENTRY_COUNT;
  StageIndex: 4..7;

  -- other is undefined for the observed tile
  Tile: record
    observed: boolean;
    other: OtherTile;
  end;

  Quad: record
    tile: Tile;
    word: Word;
    value: Bit;                 -- depth written (observed word only); the compare must read its inverse
  end;

  Stage: record
    full: boolean;
    quad: Quad;
    park: boolean;              -- S4: leaves the pipeline into the table
    has_way: boolean;
    way: Way;
    data: Bit;                  -- S5 to S7: depth read (observed word only)
  end;

  Entry: record
    quad: Quad;
    has_way: boolean;           -- false while it waits for a victim
    way: Way;
  end;

  WayState: enum { Invalid, Evicting, Filling, Valid };

  WayRecord: record
    state: WayState;
    tile: Tile;
    dirty: boolean;
    data: Bit;                  -- observed word of the observed tile
    fast_clear: boolean;
    old_tile: Tile;             -- tile being written back while Evicting
    old_data: Bit;
  end;

var
  s3: Stage;
  pipe: array[StageIndex] of Stage;
  parked: array[EntryIndex] of Entry;
  parked_count: EntryCount;
  ways: array[Way] of WayRecord;
  l2_data: Bit;                 -- L2 copy of the observed word
  hiz_cleared: boolean;         -- HiZ entry of the observed tile reads cleared
  write_back: array[OtherTile] of boolean;   -- write-back on its way to L2
  observed_write_back: boolean;
  observed_write_back_data: Bit;
  latest: Bit;                  -- ghost: observed word after every accepted quad

  -- choices open to the next cycle, a function of the state above (kept to speed up the guards)
  need_victim: boolean;
  victim_ok: array[Way] of boolean;
  step_ok: array[Way] of boolean;
  next_s4_moves: boolean;
  next_replay: boolean;
  next_replay_index: EntryIndex;
  next_s3_moves: boolean;
  s3_open: boolean;

-- HELPERS

function same_tile(a: Tile; b: Tile): boolean;
begin
  if a.observed | b.observed then
    return a.observed & b.observed;
  end;
  return a.other = b.other;
end;

function observed(q: Quad): boolean;
begin
  return q.tile.observed & q.word = OBSERVED_WORD;
end;

function same_word(a: Quad; b: Quad): boolean;
begin
  return a.word = b.word & same_tile(a.tile, b.tile);
end;

function holds(w: Way; t: Tile): boolean;
begin
  return ways[w].state != Invalid & same_tile(ways[w].tile, t);
end;

function pipe_hazard(q: Quad): boolean;
begin
  return exists k: StageIndex do k <= HOLD_LAST & pipe[k].full & same_word(pipe[k].quad, q) end;
end;

function parked_hazard(q: Quad): boolean;
begin
  return exists i: EntryIndex do i < parked_count & same_word(parked[i].quad, q) end;
end;

function in_flight(): EntryCount;
var n: EntryCount;
begin
  n := parked_count;
  for k: StageIndex do
    if pipe[k].full then
      n := n + 1;
    end;
  end;
  return n;
end;

function way_busy(w: Way): boolean;
begin
  return (exists i: EntryIndex do i < parked_count & parked[i].has_way & parked[i].way = w end)
       | (exists k: StageIndex do pipe[k].full & pipe[k].has_way & pipe[k].way = w end);
end;

function banks_held(): boolean;
begin
  return exists w: Way do ways[w].state = Evicting end;
end;

function observed_in_flight(): boolean;
begin
  return (s3.full & observed(s3.quad))
       | (exists k: StageIndex do pipe[k].full & observed(pipe[k].quad) end)
       | (exists i: EntryIndex do i < parked_count & observed(parked[i].quad) end);
end;

procedure empty_stage(var s: Stage);
begin
  undefine s;
  s.full := false;
end;

procedure remove_entry(index: EntryIndex);
begin
  for i: EntryIndex do
    if i >= index & i + 1 < parked_count then
      parked[i] := parked[i + 1];
    end;
  end;
  undefine parked[parked_count - 1];
  parked_count := parked_count - 1;
end;

-- Lines the miss logic may take: no parked quad, nothing in S4 to S7, no fill, and not the
-- line that the quad in S3 hits, because that quad is counted only as it leaves.
function victim_allowed(w: Way): boolean;
begin
  if VICTIM_SKIPS_S3 & s3.full then
    if holds(w, s3.quad.tile) then
      return false;
    end;
  end;
  return (ways[w].state = Invalid | ways[w].state = Valid) & !way_busy(w);
end;

-- A parked quad waits for a victim and the tile buffer is free.
function victim_needed(): boolean;
begin
  return (forall w: Way do ways[w].state != Evicting end)
       & (exists i: EntryIndex do i < parked_count & !parked[i].has_way end)
       & (exists w: Way do victim_allowed(w) end);
end;

function write_back_pending(t: Tile): boolean;
begin
  if t.observed then
    return observed_write_back;
  end;
  return write_back[t.other];
end;

-- The next step of a way in eviction or fill. The banks have one port, so a fill waits for
-- the eviction's bank read; the L2 read of a tile waits for its write-back.
function event_allowed(w: Way): boolean;
begin
  switch ways[w].state
    case Evicting:
      return true;
    case Filling:
      return !banks_held() & (!FILL_AFTER_WRITE_BACK | !write_back_pending(ways[w].tile));
  else
    return false;
  end;
end;

procedure way_event(w: Way);
begin
  switch ways[w].state
    case Evicting:
      if ways[w].old_tile.observed then
        assert !observed_write_back "second write-back of a tile";
        observed_write_back := true;
        observed_write_back_data := ways[w].old_data;
      else
        assert !write_back[ways[w].old_tile.other] "second write-back of a tile";
        write_back[ways[w].old_tile.other] := true;
      end;
      ways[w].state := Filling;
      undefine ways[w].old_tile;
      undefine ways[w].old_data;
    case Filling:
      -- a cleared tile is not read from L2; its quads read the clear depth
      ways[w].state := Valid;
      if ways[w].tile.observed then
        if hiz_cleared then
          ways[w].fast_clear := true;
        else
          ways[w].fast_clear := false;
          ways[w].data := l2_data;
        end;
      end;
  end;
end;

-- What the next cycle does in S3 and S4 follows from the state alone.
procedure plan();
var head: boolean; next_s4_free: boolean;
begin
  undefine next_replay_index;
  -- S4 progress: a bank read yields to the S7 write of its bank and to fill or eviction
  next_s4_moves := false;
  if pipe[4].full then
    if pipe[4].park then
      next_s4_moves := true;
    else
      next_s4_moves := !banks_held() & !(pipe[7].full & pipe[7].quad.word = pipe[4].quad.word);
    end;
  end;
  next_s4_free := !pipe[4].full | next_s4_moves;

  -- replay choice: oldest line head on a valid line, clear of S4 to S7
  next_replay := false;
  if next_s4_free then
    for i: EntryIndex do
      if !next_replay & i < parked_count then
        if parked[i].has_way then
          if ways[parked[i].way].state = Valid then
            if REPLAY_PER_LINE then
              head := !(exists j: EntryIndex do
                          j < i & parked[j].has_way & parked[j].way = parked[i].way end);
            else
              head := i = 0;
            end;
            if head & !(REPLAY_HOLD & pipe_hazard(parked[i].quad)) then
              next_replay := true;
              next_replay_index := i;
            end;
          end;
        end;
      end;
    end;
  end;

  -- S3 leaves with the tags as they are in this cycle
  next_s3_moves := s3.full & next_s4_free & !next_replay & in_flight() < ENTRY_COUNT
                 & !(S3_HOLD & pipe_hazard(s3.quad));
  s3_open := !s3.full | next_s3_moves;
end;

procedure update_choices();
begin
  plan();
  for w: Way do
    victim_ok[w] := victim_allowed(w);
    step_ok[w] := event_allowed(w);
  end;
  need_victim := victim_needed();
end;

-- CLOCK CYCLE

procedure cycle(arrive: boolean; var arrival: Quad; event: boolean; var event_way: Way;
                allocate_ok: boolean; var victim: Way);
var
  match: boolean;
  match_way: Way;
  allocate: boolean;
  allocate_tile: Tile;
  entry: Entry;
  read: Stage;
  leaving: Stage;
begin
  match := false;
  if s3.full then
    for w: Way do
      if holds(w, s3.quad.tile) then
        match := true;
        match_way := w;
      end;
    end;
  end;

  -- miss logic takes the oldest waiting tile
  allocate := false;
  if allocate_ok then
    for i: EntryIndex do
      if !allocate & i < parked_count then
        if !parked[i].has_way then
          allocate := true;
          allocate_tile := parked[i].quad.tile;
        end;
      end;
    end;
  end;

  -- S7: bank write and dispatch
  if pipe[7].full then
    assert ways[pipe[7].way].state = Valid & same_tile(ways[pipe[7].way].tile, pipe[7].quad.tile)
      "bank write to a line that no longer holds the tile";
    ways[pipe[7].way].dirty := true;
    if observed(pipe[7].quad) then
      ways[pipe[7].way].data := pipe[7].quad.value;
      ways[pipe[7].way].fast_clear := false;
    end;
  end;

  -- S6: compare against the depth read
  if pipe[6].full & observed(pipe[6].quad) then
    assert pipe[6].data != pipe[6].quad.value "depth compare missed an earlier write";
  end;
  pipe[7] := pipe[6];
  pipe[6] := pipe[5];

  -- S4: bank read or park
  leaving := pipe[4];
  empty_stage(read);
  if leaving.full & next_s4_moves then
    if leaving.park then
      parked[parked_count].quad := leaving.quad;
      parked[parked_count].has_way := leaving.has_way;
      if leaving.has_way then
        parked[parked_count].way := leaving.way;
      end;
      parked_count := parked_count + 1;
    else
      assert ways[leaving.way].state = Valid & same_tile(ways[leaving.way].tile, leaving.quad.tile)
        "bank read of a line that no longer holds the tile";
      read := leaving;
      if observed(leaving.quad) then
        if ways[leaving.way].fast_clear then
          read.data := CLEAR_VALUE;
        else
          read.data := ways[leaving.way].data;
        end;
      end;
    end;
  end;
  if leaving.full & !next_s4_moves then
    empty_stage(pipe[5]);
  else
    pipe[5] := read;
  end;

  -- S4 entry: a replay first, else S3
  if next_replay then
    entry := parked[next_replay_index];
    remove_entry(next_replay_index);
    empty_stage(pipe[4]);
    pipe[4].full := true;
    pipe[4].quad := entry.quad;
    pipe[4].park := false;
    pipe[4].has_way := true;
    pipe[4].way := entry.way;
  elsif next_s3_moves then
    pipe[4] := s3;
    pipe[4].park := true;
    pipe[4].has_way := match;
    if match then
      pipe[4].way := match_way;
      if ways[match_way].state = Valid & !(PARK_BEHIND_PARKED & parked_hazard(s3.quad)) then
        pipe[4].park := false;
      end;
    end;
    empty_stage(s3);
  elsif next_s4_moves then
    empty_stage(pipe[4]);
  end;

  -- victim: a dirty one is written back first, then the line fills
  if allocate then
    assert forall w: Way do !holds(w, allocate_tile) end "a tile in two ways";
    if ways[victim].state = Valid & ways[victim].dirty then
      ways[victim].state := Evicting;
      ways[victim].old_tile := ways[victim].tile;
      if ways[victim].tile.observed then
        ways[victim].old_data := ways[victim].fast_clear ? CLEAR_VALUE : ways[victim].data;
      end;
    else
      ways[victim].state := Filling;
    end;
    ways[victim].tile := allocate_tile;
    ways[victim].dirty := false;
    undefine ways[victim].data;
    undefine ways[victim].fast_clear;
  end;

  -- quads waiting for a victim join the line of their tile
  for i: EntryIndex do
    if i < parked_count then
      if !parked[i].has_way then
        for w: Way do
          if holds(w, parked[i].quad.tile) then
            parked[i].has_way := true;
            parked[i].way := w;
          end;
        end;
      end;
    end;
  end;

  -- fill or eviction step
  if event then
    way_event(event_way);
  end;

  -- rasterizer: a quad is accepted when S3 is free
  if arrive & !s3.full then
    s3.full := true;
    s3.quad := arrival;
    if observed(arrival) then
      s3.quad.value := 1 - latest;
      latest := 1 - latest;
    end;
  end;

  update_choices();
end;

-- START

-- The set starts full of other tiles, all dirty, so the warm-up fills are not explored. The
-- observed tile starts in L2, or cleared.
ruleset cleared: boolean do
  startstate "full set, empty pipeline"
  var used: array[OtherTile] of boolean; taken: boolean;
  begin
    empty_stage(s3);
    for k: StageIndex do
      empty_stage(pipe[k]);
    end;
    undefine parked;
    parked_count := 0;
    for o: OtherTile do
      used[o] := false;
    end;
    for w: Way do
      undefine ways[w];
      ways[w].state := Valid;
      ways[w].dirty := true;
      ways[w].tile.observed := false;
      taken := false;
      for o: OtherTile do
        if !taken & !used[o] then
          ways[w].tile.other := o;
          used[o] := true;
          taken := true;
        end;
      end;
    end;
    l2_data := 0;
    hiz_cleared := cleared;
    for o: OtherTile do
      write_back[o] := false;
    end;
    observed_write_back := false;
    undefine observed_write_back_data;
    latest := cleared ? CLEAR_VALUE : 0;
    update_choices();
  end;
end;

-- L2 write responses: the write-back and its HiZ bound have landed

rule "observed write response"
  observed_write_back
==>
begin
  l2_data := observed_write_back_data;
  hiz_cleared := false;
  observed_write_back := false;
  undefine observed_write_back_data;
  update_choices();
end;

ruleset o: OtherTile do
  rule "write response"
    write_back[o]
  ==>
  begin
    write_back[o] := false;
    update_choices();
  end;
end;

-- CYCLES
-- Each cycle may take a quad from the rasterizer and one fill or eviction step, and takes a
-- victim whenever the miss logic can.

function step_allowed(e: Way; victim: Way): boolean;
begin
  return step_ok[e] & !(ways[e].state = Filling & ways[victim].state = Valid & ways[victim].dirty);
end;

procedure observed_quad(var q: Quad; w: Word);
begin
  undefine q;
  q.tile.observed := true;
  q.word := w;
end;

procedure other_quad(var q: Quad; o: OtherTile; w: Word);
begin
  undefine q;
  q.tile.observed := false;
  q.tile.other := o;
  q.word := w;
end;

-- no quad offered

rule "cycle"
  !need_victim
==>
var q: Quad; e: Way; victim: Way;
begin
  undefine q;
  cycle(false, q, false, e, false, victim);
end;

ruleset e: Way do
  rule "cycle with a way step"
    !need_victim & step_ok[e]
  ==>
  var q: Quad; step: Way; victim: Way;
  begin
    undefine q;
    step := e;
    cycle(false, q, true, step, false, victim);
  end;
end;

ruleset v: Way do
  rule "cycle with a victim"
    need_victim & victim_ok[v]
  ==>
  var q: Quad; e: Way; victim: Way;
  begin
    undefine q;
    victim := v;
    cycle(false, q, false, e, true, victim);
  end;
end;

ruleset e: Way; v: Way do
  rule "cycle with a way step and a victim"
    need_victim & victim_ok[v] & step_allowed(e, v)
  ==>
  var q: Quad; step: Way; victim: Way;
  begin
    undefine q;
    step := e;
    victim := v;
    cycle(false, q, true, step, true, victim);
  end;
end;

-- a quad of the observed tile offered

ruleset w: Word do
  rule "cycle, observed quad"
    s3_open & !need_victim
  ==>
  var q: Quad; e: Way; victim: Way;
  begin
    observed_quad(q, w);
    cycle(true, q, false, e, false, victim);
  end;

  ruleset e: Way do
    rule "cycle, observed quad, with a way step"
      s3_open & !need_victim & step_ok[e]
    ==>
    var q: Quad; step: Way; victim: Way;
    begin
      observed_quad(q, w);
      step := e;
      cycle(true, q, true, step, false, victim);
    end;
  end;

  ruleset v: Way do
    rule "cycle, observed quad, with a victim"
      s3_open & need_victim & victim_ok[v]
    ==>
    var q: Quad; e: Way; victim: Way;
    begin
      observed_quad(q, w);
      victim := v;
      cycle(true, q, false, e, true, victim);
    end;
  end;

  ruleset e: Way; v: Way do
    rule "cycle, observed quad, with a way step and a victim"
      s3_open & need_victim & victim_ok[v] & step_allowed(e, v)
    ==>
    var q: Quad; step: Way; victim: Way;
    begin
      observed_quad(q, w);
      step := e;
      victim := v;
      cycle(true, q, true, step, true, victim);
    end;
  end;
end;

-- a quad of another tile offered

ruleset o: OtherTile; w: 0..OTHER_WORD_COUNT-1 do
  rule "cycle, other quad"
    s3_open & !need_victim
  ==>
  var q: Quad; e: Way; victim: Way;
  begin
    other_quad(q, o, w);
    cycle(true, q, false, e, false, victim);
  end;

  ruleset e: Way do
    rule "cycle, other quad, with a way step"
      s3_open & !need_victim & step_ok[e]
    ==>
    var q: Quad; step: Way; victim: Way;
    begin
      other_quad(q, o, w);
      step := e;
      cycle(true, q, true, step, false, victim);
    end;
  end;

  ruleset v: Way do
    rule "cycle, other quad, with a victim"
      s3_open & need_victim & victim_ok[v]
    ==>
    var q: Quad; e: Way; victim: Way;
    begin
      other_quad(q, o, w);
      victim := v;
      cycle(true, q, false, e, true, victim);
    end;
  end;

  ruleset e: Way; v: Way do
    rule "cycle, other quad, with a way step and a victim"
      s3_open & need_victim & victim_ok[v] & step_allowed(e, v)
    ==>
    var q: Quad; step: Way; victim: Way;
    begin
      other_quad(q, o, w);
      step := e;
      victim := v;
      cycle(true, q, true, step, true, victim);
    end;
  end;
end;

-- DATA

function owner_value(): Bit;
begin
  for w: Way do
    if ways[w].state = Valid & ways[w].tile.observed then
      return ways[w].fast_clear ? CLEAR_VALUE : ways[w].data;
    end;
  end;
  for w: Way do
    if ways[w].state = Evicting then
      if ways[w].old_tile.observed then
        return ways[w].old_data;
      end;
    end;
  end;
  if observed_write_back then
    return observed_write_back_data;
  end;
  return hiz_cleared ? CLEAR_VALUE : l2_data;
end;

-- With no quad of the observed word in flight, its owner holds the last value written.
invariant "no lost update"
  !observed_in_flight() -> owner_value() = latest;

-- Depth cache, L2 and HiZ store of one ZROP unit as a message model.
-- A tile is reduced to one pixel, so its HiZ bound is that pixel's depth. A quad is a miss, or a
-- write to a resident line; the pipeline in front of the cache is in the pipeline model.
-- A fill or write-back is one message each way (bursts and beats are left out), and a second
-- read or write of a tile while one is outstanding is flagged as an error.

const
  TILE_COUNT: 3;
  LINE_COUNT: 2;
  VALUE_COUNT: 2;
  CLEAR_VALUE: 1;

  -- ordering rules; each is set false once to show the checks catch its loss
  FILL_AFTER_WRITE_BACK: true;
  ALLOCATE_AFTER_BOUND: true;
  FLUSH_CLEAR_AFTER_BOUNDS: true;
  COMMAND_AFTER_DRAIN: true;

type
  Tile: scalarset(TILE_COUNT);
  Line: scalarset(LINE_COUNT);
  Value: 0..VALUE_COUNT-1;

  LineState: enum { Invalid, Filling, Valid };
  HizState: enum { NoVerdict, Cleared, Bounded };
  ReadState: enum { ReadIdle, ReadSent, ReadData };
  WriteState: enum { WriteIdle, WriteSent, WriteAcked };
  FlushState: enum { FlushIdle, FlushClearTiles };

  LineRecord: record
    state: LineState;
    tile: Tile;
    dirty: boolean;
    data: Value;
  end;

  TileRecord: record
    l2: Value;
    latest: Value;              -- ghost: last value written to the tile
    hiz: HizState;
    bound: Value;
    bound_pending: boolean;     -- bound write-back on its way to the HiZ store
    bound_data: Value;
    read: ReadState;            -- AR sent, or R beats on their way back
    read_data: Value;
    write: WriteState;          -- AW/W sent, or B on its way back
    write_data: Value;
    waiting: boolean;           -- a parked quad needs this tile
  end;

var
  lines: array[Line] of LineRecord;
  tiles: array[Tile] of TileRecord;
  flush: FlushState;
  flushed: boolean;             -- ghost: a flush finished and nothing was written since

-- HELPERS

function resident(t: Tile): boolean;
begin
  return exists l: Line do lines[l].state != Invalid & lines[l].tile = t end;
end;

function drained(): boolean;
begin
  return (forall l: Line do lines[l].state != Filling end)
       & (forall t: Tile do
            !tiles[t].waiting & tiles[t].read = ReadIdle
            & tiles[t].write = WriteIdle & !tiles[t].bound_pending
          end);
end;

function messages_idle(): boolean;
begin
  return forall t: Tile do
           tiles[t].read = ReadIdle & tiles[t].write = WriteIdle & !tiles[t].bound_pending
         end;
end;

procedure clear_line(l: Line);
begin
  lines[l].state := Invalid;
  undefine lines[l].tile;
  lines[l].dirty := false;
  undefine lines[l].data;
end;

-- A dirty tile leaves the cache: data write-back to L2 and bound write-back to the HiZ store.
procedure send_write_back(t: Tile; v: Value);
begin
  assert tiles[t].write = WriteIdle "second write-back of a tile while one is outstanding";
  assert !tiles[t].bound_pending "second bound write-back of a tile while one is outstanding";
  tiles[t].write := WriteSent;
  tiles[t].write_data := v;
  tiles[t].bound_pending := true;
  tiles[t].bound_data := v;
end;

-- START

startstate "after reset sweep"
begin
  for l: Line do
    clear_line(l);
  end;
  for t: Tile do
    tiles[t].l2 := 0;
    tiles[t].latest := 0;
    tiles[t].hiz := NoVerdict;
    undefine tiles[t].bound;
    tiles[t].bound_pending := false;
    undefine tiles[t].bound_data;
    tiles[t].read := ReadIdle;
    undefine tiles[t].read_data;
    tiles[t].write := WriteIdle;
    undefine tiles[t].write_data;
    tiles[t].waiting := false;
  end;
  flush := FlushIdle;
  flushed := false;
end;

-- QUADS

ruleset t: Tile do
  rule "miss"
    flush = FlushIdle & !resident(t) & !tiles[t].waiting
  ==>
  begin
    tiles[t].waiting := true;
  end;
end;

ruleset l: Line; v: Value do
  rule "write"
    flush = FlushIdle & lines[l].state = Valid
  ==>
  begin
    lines[l].data := v;
    lines[l].dirty := true;
    tiles[lines[l].tile].latest := v;
    flushed := false;
  end;
end;

-- ALLOCATION AND FILL

ruleset t: Tile; l: Line do
  rule "allocate"
    tiles[t].waiting & !resident(t) & lines[l].state = Invalid
    & (!FILL_AFTER_WRITE_BACK | tiles[t].write = WriteIdle)
    & (!ALLOCATE_AFTER_BOUND | !tiles[t].bound_pending)
  ==>
  begin
    lines[l].tile := t;
    lines[l].dirty := false;
    if tiles[t].hiz = Cleared then
      -- fast-cleared line, no L2 read
      lines[l].state := Valid;
      lines[l].data := CLEAR_VALUE;
      tiles[t].waiting := false;
    else
      assert tiles[t].read = ReadIdle "second fill of a tile while one is outstanding";
      lines[l].state := Filling;
      tiles[t].read := ReadSent;
    end;
  end;
end;

ruleset l: Line do
  rule "evict"
    lines[l].state = Valid
    & (exists t: Tile do tiles[t].waiting end)
    & (forall k: Line do lines[k].state != Invalid end)
  ==>
  var t: Tile;
  begin
    t := lines[l].tile;
    if lines[l].dirty then
      send_write_back(t, lines[l].data);
    end;
    clear_line(l);
  end;
end;

-- L2 AND HIZ STORE

-- Reads and writes travel on separate AXI channels, so L2 may serve them in either order.
ruleset t: Tile do
  rule "L2 serves read"
    tiles[t].read = ReadSent
  ==>
  begin
    tiles[t].read := ReadData;
    tiles[t].read_data := tiles[t].l2;
  end;

  rule "L2 serves write"
    tiles[t].write = WriteSent
  ==>
  begin
    tiles[t].l2 := tiles[t].write_data;
    tiles[t].write := WriteAcked;
    undefine tiles[t].write_data;
  end;

  rule "write response"
    tiles[t].write = WriteAcked
  ==>
  begin
    tiles[t].write := WriteIdle;
  end;

  rule "read data"
    tiles[t].read = ReadData
  ==>
  var found: boolean;
  begin
    found := false;
    for l: Line do
      if lines[l].state = Filling & lines[l].tile = t then
        assert tiles[t].read_data = tiles[t].latest "fill returned stale data";
        lines[l].state := Valid;
        lines[l].data := tiles[t].read_data;
        found := true;
      end;
    end;
    assert found "fill data for a tile with no line in fill";
    tiles[t].read := ReadIdle;
    undefine tiles[t].read_data;
    tiles[t].waiting := false;
  end;

  rule "bound lands"
    tiles[t].bound_pending
  ==>
  begin
    tiles[t].hiz := Bounded;
    tiles[t].bound := tiles[t].bound_data;
    tiles[t].bound_pending := false;
    undefine tiles[t].bound_data;
  end;
end;

-- COMMANDS

rule "clear"
  flush = FlushIdle & (!COMMAND_AFTER_DRAIN | drained())
==>
begin
  for l: Line do
    clear_line(l);
  end;
  for t: Tile do
    tiles[t].hiz := Cleared;
    undefine tiles[t].bound;
    tiles[t].latest := CLEAR_VALUE;
  end;
  flushed := false;
end;

rule "invalidate"
  flush = FlushIdle & (!COMMAND_AFTER_DRAIN | drained())
==>
begin
  for l: Line do
    clear_line(l);
  end;
  for t: Tile do
    if tiles[t].hiz = Cleared then
      tiles[t].latest := CLEAR_VALUE;
    else
      tiles[t].latest := tiles[t].l2;
    end;
  end;
  flushed := false;
end;

rule "flush writes back dirty lines"
  flush = FlushIdle & (!COMMAND_AFTER_DRAIN | drained())
==>
begin
  for l: Line do
    if lines[l].state = Valid & lines[l].dirty then
      send_write_back(lines[l].tile, lines[l].data);
      lines[l].dirty := false;
    end;
  end;
  flush := FlushClearTiles;
end;

-- A cleared entry whose bound write-back is still pending belongs to a tile that the first
-- step wrote back, so it gets no clear tile.
ruleset t: Tile do
  rule "flush writes a clear tile"
    flush = FlushClearTiles & tiles[t].hiz = Cleared
    & (!FLUSH_CLEAR_AFTER_BOUNDS | !tiles[t].bound_pending)
  ==>
  begin
    assert tiles[t].write = WriteIdle "second write-back of a tile while one is outstanding";
    tiles[t].write := WriteSent;
    tiles[t].write_data := CLEAR_VALUE;
    tiles[t].hiz := Bounded;
    tiles[t].bound := CLEAR_VALUE;
  end;
end;

-- The flush ends only when every write response is back, so that L2 holds the image once
-- the unit reports idle.
rule "flush done"
  flush = FlushClearTiles & messages_idle()
  & (forall t: Tile do tiles[t].hiz != Cleared end)
==>
begin
  flush := FlushIdle;
  flushed := true;
end;

-- OWNERSHIP

invariant "a tile is in at most one line"
  forall k: Line do forall l: Line do
    (k != l & lines[k].state != Invalid & lines[l].state != Invalid) -> lines[k].tile != lines[l].tile
  end end;

invariant "a line in fill has its read outstanding"
  forall l: Line do
    lines[l].state = Filling -> tiles[lines[l].tile].read != ReadIdle
  end;

invariant "an outstanding read has its line in fill"
  forall t: Tile do
    tiles[t].read != ReadIdle -> exists l: Line do lines[l].state = Filling & lines[l].tile = t end
  end;

-- DATA

-- One owner holds the latest value: the line, else the write-back in flight, else a cleared
-- HiZ entry, else L2.
invariant "the owner holds the latest value"
  forall t: Tile do
    (exists l: Line do lines[l].state = Valid & lines[l].tile = t end)
      -> (forall l: Line do (lines[l].state = Valid & lines[l].tile = t) -> lines[l].data = tiles[t].latest end)
  end;

invariant "a clean line matches L2 or its cleared entry"
  forall l: Line do
    (lines[l].state = Valid & !lines[l].dirty & tiles[lines[l].tile].write = WriteIdle)
      -> (tiles[lines[l].tile].hiz = Cleared | tiles[lines[l].tile].l2 = lines[l].data)
  end;

invariant "a tile out of the cache is held by its write-back, its cleared entry or L2"
  forall t: Tile do
    !resident(t) ->
      (tiles[t].write = WriteSent -> tiles[t].write_data = tiles[t].latest)
      & ((tiles[t].write != WriteSent & !tiles[t].bound_pending & tiles[t].hiz = Cleared)
           -> tiles[t].latest = CLEAR_VALUE)
      & ((tiles[t].write != WriteSent & !(tiles[t].hiz = Cleared & !tiles[t].bound_pending))
           -> tiles[t].l2 = tiles[t].latest)
  end;

-- A tile out of the cache is tested against its HiZ entry unless its bound write-back is pending.
invariant "a HiZ verdict rests on the latest data"
  forall t: Tile do
    (!resident(t) & !tiles[t].bound_pending) ->
      ((tiles[t].hiz = Cleared -> tiles[t].latest = CLEAR_VALUE)
       & (tiles[t].hiz = Bounded -> tiles[t].bound = tiles[t].latest))
  end;

-- ORDER

invariant "after a flush L2 holds every tile"
  (flushed & messages_idle()) ->
    forall t: Tile do
      tiles[t].l2 = tiles[t].latest & tiles[t].hiz != Cleared
      & (tiles[t].hiz = Bounded -> tiles[t].bound = tiles[t].latest)
    end;

-- PROGRESS

liveness "every miss is served and every flush finishes"
  flush = FlushIdle & forall t: Tile do !tiles[t].waiting end;

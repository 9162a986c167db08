"""Transaction-level reference model of the ZROP depth test unit."""

from __future__ import annotations

from dataclasses import dataclass, field
from typing import Iterable, NamedTuple

# FORMATS

ONE = 0x3F80_0000
HIZ_CLEARED = 0x0000_FFFF
HIZ_NO_VERDICT = 0xFFFF_0000
DELTA_LIMIT = 1 << 12

NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)

REJECT, ACCEPT, TEST = "reject", "accept", "test"

# REGISTERS

CONTROL = 0x00
CLEAR_DEPTH = 0x01
BASE_LO = 0x02
BASE_HI = 0x03
COMMAND = 0x04
STATUS = 0x05
ERROR_CLEAR = 0x06
QUADS_IN = 0x08
QUADS_REJECTED = 0x09
QUADS_TRIVIAL = 0x0A
QUADS_OUT = 0x0B
LINE_MISSES = 0x0C
LINE_EVICTIONS = 0x0D
WRITES_DONE = 0x0F

COMMAND_CLEAR = 1
COMMAND_FLUSH = 2
COMMAND_INVALIDATE = 3

CONTROL_RESET = 0x0000_0019

SETS = 16
WAYS = 4
TILES = 4096


def clamp(pattern: int) -> int:
    """Input clamp of an FP32 depth pattern into [0.0, 1.0]."""
    pattern &= 0xFFFF_FFFF
    if pattern & 0x8000_0000:
        return 0
    return min(pattern, ONE)


def floor_code(pattern: int) -> int:
    return (pattern >> 15) & 0xFFFF


def ceiling_code(pattern: int) -> int:
    return floor_code(pattern) + (1 if pattern & 0x7FFF else 0)


def hiz_entry(minimum: int, maximum: int) -> int:
    """Entry of a tile whose clamped depths span [minimum, maximum]."""
    return (ceiling_code(maximum) << 16) | floor_code(minimum)


def depth_passes(func: int, new: int, stored: int) -> bool:
    if func == NEVER:
        return False
    if func == LESS:
        return new < stored
    if func == EQUAL:
        return new == stored
    if func == LEQUAL:
        return new <= stored
    if func == GREATER:
        return new > stored
    if func == NOTEQUAL:
        return new != stored
    if func == GEQUAL:
        return new >= stored
    return True


def hiz_verdict(func: int, quad_min: int, quad_max: int, tile_min: int, tile_max: int) -> str:
    """Verdict of a quad with codes [quad_min, quad_max] against tile codes [tile_min, tile_max]."""
    if func == NEVER:
        return REJECT
    if func == ALWAYS:
        return ACCEPT
    if func == LESS:
        if quad_min >= tile_max:
            return REJECT
        if quad_max < tile_min:
            return ACCEPT
    elif func == LEQUAL:
        if quad_min > tile_max:
            return REJECT
        if quad_max <= tile_min:
            return ACCEPT
    elif func == GREATER:
        if quad_max <= tile_min:
            return REJECT
        if quad_min > tile_max:
            return ACCEPT
    elif func == GEQUAL:
        if quad_max < tile_min:
            return REJECT
        if quad_min >= tile_max:
            return ACCEPT
    elif func == EQUAL:
        if quad_max < tile_min or quad_min > tile_max:
            return REJECT
    return TEST


# ADDRESSES

def tile_of(x: int, y: int) -> int:
    return ((y >> 2) << 6) | (x >> 2)


def quad_index(x: int, y: int) -> int:
    return ((y & 3) << 2) | (x & 3)


def set_of(tile: int) -> int:
    tile_x, tile_y = tile & 63, tile >> 6
    return ((tile_y & 3) << 2) | (tile_x & 3)


def tag_of(tile: int) -> int:
    tile_x, tile_y = tile & 63, tile >> 6
    return ((tile_y >> 2) << 4) | (tile_x >> 2)


def pixel_index(quad: int, pixel: int) -> int:
    """Position of a pixel in the 64-pixel group order of a tile."""
    return quad * 4 + pixel


# L2 TILE FORMAT

def compress_group(pixels: list[int]) -> int | None:
    """128-bit compressed group, or None if a delta does not fit in 12 bits."""
    base = min(pixels)
    word = 0x8000_0000 | base
    for j, pixel in enumerate(pixels):
        delta = pixel - base
        if delta >= DELTA_LIMIT:
            return None
        word |= delta << (32 + 12 * j)
    return word


def encode_tile(pixels: list[int]) -> list[int]:
    """Beats of a tile: 4 when every group fits, else 8 raw beats."""
    groups = [pixels[8 * g:8 * g + 8] for g in range(8)]
    compressed = [compress_group(group) for group in groups]
    if all(word is not None for word in compressed):
        return [compressed[2 * b] | (compressed[2 * b + 1] << 128) for b in range(4)]
    beats = []
    for group in groups:
        beat = 0
        for j, pixel in enumerate(group):
            beat |= pixel << (32 * j)
        beats.append(beat)
    return beats


def decode_group(word: int) -> list[int]:
    base = word & 0x7FFF_FFFF
    return [base + ((word >> (32 + 12 * j)) & 0xFFF) for j in range(8)]


def decode_tile(beats: list[int]) -> list[int]:
    """Pixels of a tile from beats 0..3 (compressed) or 0..7 (raw)."""
    pixels = []
    if beats[0] & 0x8000_0000:
        for b in range(4):
            pixels += decode_group(beats[b] & ((1 << 128) - 1))
            pixels += decode_group(beats[b] >> 128)
        return pixels
    for beat in beats[:8]:
        pixels += [(beat >> (32 * j)) & 0xFFFF_FFFF for j in range(8)]
    return pixels


def clear_tile_beats(clear_depth: int) -> list[int]:
    group = 0x8000_0000 | clear_depth
    return [group | (group << 128) for _ in range(4)]


# MODEL

class Dispatch(NamedTuple):
    index: int          # position in acceptance order
    x: int
    y: int
    coverage: int
    prim: int


@dataclass
class Line:
    tile: int
    pixels: list[int]
    fast_clear: list[bool]
    bound_min: int
    bound_max: int
    dirty: bool = False


@dataclass
class ZropModel:
    """The unit after a core reset and its HiZ sweep; L2 holds initial_l2 (32-byte beats by beat address)."""

    initial_l2: dict[int, int] = field(default_factory=dict)

    def __post_init__(self) -> None:
        self.l2: dict[int, int] = dict(self.initial_l2)
        self.hiz = [HIZ_NO_VERDICT] * TILES
        self.sets: list[list[Line | None]] = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.control = CONTROL_RESET
        self.clear_depth = ONE
        self.base = 0
        self.counters = {address: 0 for address in
                         (QUADS_IN, QUADS_REJECTED, QUADS_TRIVIAL, QUADS_OUT, LINE_MISSES,
                          LINE_EVICTIONS, WRITES_DONE)}
        self.accepted = 0
        self.dispatched: list[Dispatch] = []

    # CONFIGURATION

    @property
    def func(self) -> int:
        return self.control & 7

    @property
    def depth_write(self) -> bool:
        return bool(self.control & 0x8)

    @property
    def hiz_enable(self) -> bool:
        return bool(self.control & 0x10)

    def clear_value(self) -> int:
        return clamp(self.clear_depth)

    def write_register(self, address: int, data: int) -> None:
        data &= 0xFFFF_FFFF
        if address == CONTROL:
            self.control = data & 0x1F
        elif address == CLEAR_DEPTH:
            self.clear_depth = data
        elif address == BASE_LO:
            self.base = (self.base & ~0xFF_FFFF_FF00) | (data & 0xFFFF_FF00)
        elif address == BASE_HI:
            self.base = (self.base & 0xFFFF_FFFF) | ((data & 0xFF) << 32)
        elif address == COMMAND:
            command = data & 3
            if command == COMMAND_CLEAR:
                self.clear()
            elif command == COMMAND_FLUSH:
                self.flush()
            elif command == COMMAND_INVALIDATE:
                self.invalidate()
        self.counters[WRITES_DONE] += 1

    def read_register(self, address: int) -> int:
        if address == CONTROL:
            return self.control
        if address == CLEAR_DEPTH:
            return self.clear_depth
        if address == BASE_LO:
            return self.base & 0xFFFF_FF00
        if address == BASE_HI:
            return (self.base >> 32) & 0xFF
        if address == STATUS:
            return 1
        return self.counters.get(address, 0) & 0xFFFF_FFFF

    # L2

    def beat_address(self, tile: int, beat: int) -> int:
        return ((self.base + tile * 256) >> 5) + beat

    def read_tile(self, tile: int) -> list[int]:
        beats = [self.l2.get(self.beat_address(tile, b), 0) for b in range(4)]
        if not beats[0] & 0x8000_0000:
            beats += [self.l2.get(self.beat_address(tile, b), 0) for b in range(4, 8)]
        return decode_tile(beats)

    def write_tile(self, tile: int, beats: list[int]) -> None:
        for b, beat in enumerate(beats):
            self.l2[self.beat_address(tile, b)] = beat

    def l2_tile_beats(self, tile: int) -> list[int]:
        return [self.l2.get(self.beat_address(tile, b), 0) for b in range(8)]

    # CACHE

    def lookup(self, tile: int) -> Line | None:
        for line in self.sets[set_of(tile)]:
            if line is not None and line.tile == tile:
                return line
        return None

    def touch(self, cache_set: int, way: int) -> None:
        bits = self.plru[cache_set]
        if way < 2:
            bits = (bits | 1) & ~(1 << 1) | ((way == 0) << 1)
        else:
            bits = (bits & ~1) & ~(1 << 2) | ((way == 2) << 2)
        self.plru[cache_set] = bits

    def victim(self, cache_set: int) -> int:
        ways = self.sets[cache_set]
        for way, line in enumerate(ways):
            if line is None:
                return way
        bits = self.plru[cache_set]
        if not bits & 1:
            return 1 if bits & 2 else 0
        return 3 if bits & 4 else 2

    def line_pixels(self, line: Line) -> list[int]:
        clear = self.clear_value()
        return [clear if line.fast_clear[i // 4] else pixel for i, pixel in enumerate(line.pixels)]

    def write_back(self, line: Line) -> None:
        pixels = self.line_pixels(line)
        self.write_tile(line.tile, encode_tile(pixels))
        self.hiz[line.tile] = hiz_entry(min(pixels), max(pixels))
        line.dirty = False
        self.counters[LINE_EVICTIONS] += 1

    def tile_bounds(self, tile: int) -> tuple[int, int]:
        entry = self.hiz[tile]
        if entry == HIZ_CLEARED:
            clear = self.clear_value()
            return floor_code(clear), ceiling_code(clear)
        return entry & 0xFFFF, entry >> 16

    def allocate(self, tile: int) -> Line:
        cache_set = set_of(tile)
        way = self.victim(cache_set)
        old = self.sets[cache_set][way]
        if old is not None and old.dirty:
            self.write_back(old)
        bound_min, bound_max = self.tile_bounds(tile)
        if self.hiz[tile] == HIZ_CLEARED:
            line = Line(tile, [0] * 64, [True] * 16, bound_min, bound_max)
        else:
            line = Line(tile, self.read_tile(tile), [False] * 16, bound_min, bound_max)
        self.sets[cache_set][way] = line
        self.counters[LINE_MISSES] += 1
        return line

    def access(self, tile: int) -> Line:
        cache_set = set_of(tile)
        line = self.lookup(tile)
        if line is None:
            line = self.allocate(tile)
        self.touch(cache_set, self.sets[cache_set].index(line))
        return line

    # COMMANDS

    def clear(self) -> None:
        self.hiz = [HIZ_CLEARED] * TILES
        self.sets = [[None] * WAYS for _ in range(SETS)]

    def invalidate(self) -> None:
        self.sets = [[None] * WAYS for _ in range(SETS)]

    def flush(self) -> None:
        for ways in self.sets:
            for line in ways:
                if line is not None and line.dirty:
                    self.write_back(line)
        clear = self.clear_value()
        for tile in range(TILES):
            if self.hiz[tile] == HIZ_CLEARED:
                self.write_tile(tile, clear_tile_beats(clear))
                self.hiz[tile] = hiz_entry(clear, clear)

    # QUADS

    def verdict(self, tile: int, depths: list[int], coverage: int) -> str:
        if not self.hiz_enable:
            return TEST
        covered = [depths[i] for i in range(4) if coverage >> i & 1]
        quad_min, quad_max = floor_code(min(covered)), ceiling_code(max(covered))
        line = self.lookup(tile)
        if line is not None:
            tile_min, tile_max = line.bound_min, line.bound_max
        else:
            tile_min, tile_max = self.tile_bounds(tile)
        return hiz_verdict(self.func, quad_min, quad_max, tile_min, tile_max)

    def quad(self, x: int, y: int, depth: Iterable[int], coverage: int, prim: int = 0) -> Dispatch | None:
        """One quad from the rasterizer; depth holds the four raw FP32 patterns (pixel i = x + 2y)."""
        index = self.accepted
        self.accepted += 1
        self.counters[QUADS_IN] += 1
        coverage &= 0xF
        if coverage == 0:
            return None
        depths = [clamp(d) for d in depth]
        tile, quad = tile_of(x, y), quad_index(x, y)

        verdict = self.verdict(tile, depths, coverage)
        if verdict == REJECT:
            self.counters[QUADS_REJECTED] += 1
            return None
        if verdict == ACCEPT:
            self.counters[QUADS_TRIVIAL] += 1
            if not self.depth_write:
                return self.dispatch(index, x, y, coverage, prim)

        line = self.access(tile)
        stored = self.line_pixels(line)[quad * 4:quad * 4 + 4]
        passed = 0
        for i in range(4):
            if coverage >> i & 1 and depth_passes(self.func, depths[i], stored[i]):
                passed |= 1 << i
        if self.depth_write and passed:
            merged = [depths[i] if passed >> i & 1 else stored[i] for i in range(4)]
            line.pixels[quad * 4:quad * 4 + 4] = merged
            line.fast_clear[quad] = False
            line.dirty = True
            written = [depths[i] for i in range(4) if passed >> i & 1]
            line.bound_min = min(line.bound_min, floor_code(min(written)))
            line.bound_max = max(line.bound_max, ceiling_code(max(written)))
        if passed == 0:
            return None
        return self.dispatch(index, x, y, passed, prim)

    def dispatch(self, index: int, x: int, y: int, coverage: int, prim: int) -> Dispatch:
        result = Dispatch(index, x, y, coverage, prim & 0xFFFF)
        self.dispatched.append(result)
        self.counters[QUADS_OUT] += 1
        return result

    # STREAMS

    def run(self, stream: Iterable[tuple]) -> list[Dispatch]:
        """Apply ("quad", x, y, depth, coverage, prim) and ("write", address, data) items in order."""
        start = len(self.dispatched)
        for item in stream:
            if item[0] == "quad":
                self.quad(*item[1:])
            elif item[0] == "write":
                self.write_register(item[1], item[2])
            else:
                raise ValueError(f"unknown stream item {item[0]!r}")
        return self.dispatched[start:]

import struct

import pytest

import zrop_model as zm


def fp(value: float) -> int:
    return struct.unpack(">I", struct.pack(">f", value))[0]


def quad_item(x, y, depth, coverage=0xF, prim=0):
    if not isinstance(depth, (list, tuple)):
        depth = [depth] * 4
    return ("quad", x, y, [fp(d) if isinstance(d, float) else d for d in depth], coverage, prim)


def cleared_model(clear_depth: float, control: int = zm.CONTROL_RESET) -> zm.ZropModel:
    model = zm.ZropModel()
    model.run([("write", zm.CONTROL, control),
               ("write", zm.CLEAR_DEPTH, fp(clear_depth)),
               ("write", zm.COMMAND, zm.COMMAND_CLEAR)])
    return model


def fill_tile(model, tile_x, tile_y, depth):
    """Sixteen full quads over one tile, in raster order."""
    return model.run([quad_item(4 * tile_x + qx, 4 * tile_y + qy, depth)
                      for qy in range(4) for qx in range(4)])


# CODES AND CLAMP

@pytest.mark.parametrize("pattern, floor, ceiling", [
    (0x0000_0000, 0x0000, 0x0000),
    (0x0000_0001, 0x0000, 0x0001),
    (0x3F00_0000, 0x7E00, 0x7E00),          # 0.5
    (0x3F00_0001, 0x7E00, 0x7E01),
    (0x3F00_7FFF, 0x7E00, 0x7E01),
    (0x3F00_8000, 0x7E01, 0x7E01),
    (0x3F80_0000, 0x7F00, 0x7F00),          # 1.0
    (0x3F7F_FFFF, 0x7EFF, 0x7F00),
])
def test_codes(pattern, floor, ceiling):
    assert zm.floor_code(pattern) == floor
    assert zm.ceiling_code(pattern) == ceiling


@pytest.mark.parametrize("pattern, clamped", [
    (0x8000_0000, 0x0000_0000),             # -0.0
    (0xBF80_0000, 0x0000_0000),             # -1.0
    (0xFFC0_0000, 0x0000_0000),             # negative NaN
    (0x4000_0000, 0x3F80_0000),             # 2.0
    (0x7F80_0000, 0x3F80_0000),             # +infinity
    (0x7FC0_0000, 0x3F80_0000),             # NaN
    (0x3F80_0001, 0x3F80_0000),
    (0x3F80_0000, 0x3F80_0000),
    (0x3E80_0000, 0x3E80_0000),             # 0.25
    (0x0000_0001, 0x0000_0001),             # smallest denormal
])
def test_clamp(pattern, clamped):
    assert zm.clamp(pattern) == clamped


def test_clamp_applies_to_quads():
    model = cleared_model(0.5)
    model.run([quad_item(0, 0, [0xBF80_0000, 0x7FC0_0000, fp(0.25), fp(0.75)])])
    line = model.lookup(0)
    assert line.pixels[0:4] == [0, fp(0.5), fp(0.25), fp(0.5)]
    assert model.dispatched[-1].coverage == 0b0101


def test_hiz_entry_rounds_outward():
    assert zm.hiz_entry(0x3F00_0001, 0x3F00_0001) == (0x7E01 << 16) | 0x7E00


# L2 TILE FORMAT

def test_compressible_tile_round_trip():
    pixels = [fp(0.5) + 37 * (i % 8) for i in range(64)]
    beats = zm.encode_tile(pixels)
    assert len(beats) == 4
    group0 = 0x8000_0000 | fp(0.5)
    for j in range(8):
        group0 |= (37 * j) << (32 + 12 * j)
    assert beats[0] & ((1 << 128) - 1) == group0
    assert beats[0] >> 128 == group0
    assert zm.decode_tile(beats + [0] * 4) == pixels


def test_delta_limit():
    fits = [fp(0.5)] * 7 + [fp(0.5) + 4095]
    assert zm.compress_group(fits) is not None
    assert zm.compress_group([fp(0.5)] * 7 + [fp(0.5) + 4096]) is None


def test_raw_tile_round_trip():
    pixels = [fp(0.5)] * 64
    pixels[63] = fp(0.5) + 4096
    beats = zm.encode_tile(pixels)
    assert len(beats) == 8
    assert beats[0] & 0x8000_0000 == 0
    assert beats[7] >> 224 == fp(0.5) + 4096
    assert zm.decode_tile(beats) == pixels


@pytest.mark.parametrize("step, beats", [(3, 4), (1 << 14, 8)])
def test_tile_round_trip_through_l2(step, beats):
    model = cleared_model(1.0)
    depths = {}
    for qy in range(4):
        for qx in range(4):
            quad = 4 * qy + qx
            depth = [fp(0.25) + step * (4 * quad + i) for i in range(4)]
            depths[quad] = depth
            model.run([quad_item(qx, qy, depth)])
    model.run([("write", zm.COMMAND, zm.COMMAND_FLUSH)])
    tile_beats = model.l2_tile_beats(0)
    assert (tile_beats[0] >> 31) & 1 == (beats == 4)
    expected = [d for quad in range(16) for d in depths[quad]]
    assert zm.decode_tile(tile_beats) == expected
    assert model.hiz[0] == zm.hiz_entry(min(expected), max(expected))

    # read back after the cache is dropped: GEQUAL passes exactly the stored depths
    model.run([("write", zm.COMMAND, zm.COMMAND_INVALIDATE),
               ("write", zm.CONTROL, zm.GEQUAL)])
    out = model.run([quad_item(qx, qy, depths[4 * qy + qx]) for qy in range(4) for qx in range(4)])
    assert [d.coverage for d in out] == [0xF] * 16
    assert model.counters[zm.LINE_MISSES] == 2


# DEPTH FUNCTIONS

TILE = (0x7000, 0x7100)


@pytest.mark.parametrize("func, quad, verdict", [
    (zm.NEVER, (0x6000, 0x6000), zm.REJECT),
    (zm.ALWAYS, (0x7F00, 0x7F00), zm.ACCEPT),
    (zm.LESS, (0x6000, 0x6FFF), zm.ACCEPT),
    (zm.LESS, (0x6000, 0x7000), zm.TEST),
    (zm.LESS, (0x7100, 0x7200), zm.REJECT),
    (zm.LESS, (0x70FF, 0x7200), zm.TEST),
    (zm.LEQUAL, (0x6000, 0x7000), zm.ACCEPT),
    (zm.LEQUAL, (0x7100, 0x7200), zm.TEST),
    (zm.LEQUAL, (0x7101, 0x7200), zm.REJECT),
    (zm.GREATER, (0x7101, 0x7200), zm.ACCEPT),
    (zm.GREATER, (0x7100, 0x7200), zm.TEST),
    (zm.GREATER, (0x6000, 0x7000), zm.REJECT),
    (zm.GREATER, (0x6000, 0x7001), zm.TEST),
    (zm.GEQUAL, (0x7100, 0x7200), zm.ACCEPT),
    (zm.GEQUAL, (0x6000, 0x6FFF), zm.REJECT),
    (zm.GEQUAL, (0x6000, 0x7000), zm.TEST),
    (zm.EQUAL, (0x6000, 0x6FFF), zm.REJECT),
    (zm.EQUAL, (0x7101, 0x7200), zm.REJECT),
    (zm.EQUAL, (0x7000, 0x7000), zm.TEST),
    (zm.NOTEQUAL, (0x6000, 0x6000), zm.TEST),
    (zm.NOTEQUAL, (0x7050, 0x7050), zm.TEST),
])
def test_verdicts(func, quad, verdict):
    assert zm.hiz_verdict(func, *quad, *TILE) == verdict


@pytest.mark.parametrize("func, passes", [
    (zm.NEVER, (False, False, False)),
    (zm.LESS, (True, False, False)),
    (zm.EQUAL, (False, True, False)),
    (zm.LEQUAL, (True, True, False)),
    (zm.GREATER, (False, False, True)),
    (zm.NOTEQUAL, (True, False, True)),
    (zm.GEQUAL, (False, True, True)),
    (zm.ALWAYS, (True, True, True)),
])
def test_depth_functions(func, passes):
    stored = fp(0.5)
    assert tuple(zm.depth_passes(func, fp(d), stored) for d in (0.25, 0.5, 0.75)) == passes


@pytest.mark.parametrize("func, coverage", [
    (zm.NEVER, None), (zm.LESS, 0b0001), (zm.EQUAL, 0b0010), (zm.LEQUAL, 0b0011),
    (zm.GREATER, 0b0100), (zm.NOTEQUAL, 0b0101), (zm.GEQUAL, 0b0110), (zm.ALWAYS, 0b0111),
])
def test_per_pixel_coverage(func, coverage):
    model = cleared_model(0.5, control=0x18 | func)
    out = model.run([quad_item(5, 9, [0.25, 0.5, 0.75, 0.5], coverage=0b0111)])
    assert [d.coverage for d in out] == ([coverage] if coverage else [])


def test_trivial_accept_without_write_skips_the_cache():
    model = cleared_model(0.5, control=0x10 | zm.LESS)
    out = model.run([quad_item(0, 0, 0.25)])
    assert out[0].coverage == 0xF
    assert model.counters[zm.QUADS_TRIVIAL] == 1
    assert model.counters[zm.LINE_MISSES] == 0


def test_hiz_disabled_sends_every_quad_to_the_cache():
    model = cleared_model(0.5, control=0x08 | zm.NEVER)
    assert model.run([quad_item(0, 0, 0.25)]) == []
    assert model.counters[zm.QUADS_REJECTED] == 0
    assert model.counters[zm.LINE_MISSES] == 1


def test_coverage_zero_is_counted_and_dropped():
    model = cleared_model(0.5)
    assert model.run([quad_item(0, 0, 0.25, coverage=0)]) == []
    assert model.counters[zm.QUADS_IN] == 1
    assert model.counters[zm.LINE_MISSES] == 0


# DESIGN REVIEW CASES

def test_dr05a_write_sees_the_earlier_write():
    model = cleared_model(0.5)
    clear_code = zm.floor_code(fp(0.5))
    # on the clear bounds quad B alone would be trivially accepted
    assert zm.hiz_verdict(zm.LESS, zm.floor_code(fp(0.35)), zm.ceiling_code(fp(0.35)),
                          clear_code, clear_code) == zm.ACCEPT
    out = model.run([quad_item(0, 0, 0.30, coverage=0b0001, prim=1),
                     quad_item(0, 0, 0.35, coverage=0b0001, prim=2)])
    assert [(d.prim, d.coverage) for d in out] == [(1, 0b0001)]
    assert model.lookup(0).pixels[0] == fp(0.30)


def test_dr05b_evicted_bounds_replace_the_cleared_entry():
    model = cleared_model(0.0, control=0x18 | zm.GREATER)
    fill_tile(model, 0, 0, 0.8)
    # tiles 4, 8, 12 and 16 columns over share set 0 and push tile 0 out
    for column in (4, 8, 12, 16):
        fill_tile(model, column, 0, 0.1)
    assert model.lookup(0) is None
    assert model.hiz[0] == zm.hiz_entry(fp(0.8), fp(0.8))
    model.run([("write", zm.CONTROL, 0x18 | zm.LESS)])
    out = model.run([quad_item(1, 1, 0.5)])
    assert out[0].coverage == 0xF
    assert model.counters[zm.QUADS_REJECTED] == 0


def test_case4_flush_writes_clear_tiles_for_cleared_entries():
    model = cleared_model(0.75)
    model.run([quad_item(0, 0, 0.25)])              # tile 0: allocated cleared, written
    # tile 1: allocated cleared, nothing passes (HiZ off, or the quad would be rejected)
    model.run([("write", zm.CONTROL, 0x08 | zm.LESS), quad_item(4, 0, 0.9)])
    assert model.lookup(1) is not None and not model.lookup(1).dirty
    model.run([("write", zm.COMMAND, zm.COMMAND_FLUSH)])

    clear = fp(0.75)
    expected = [fp(0.25)] * 4 + [clear] * 60
    assert zm.decode_tile(model.l2_tile_beats(0)) == expected
    assert model.hiz[0] == zm.hiz_entry(fp(0.25), clear)
    assert model.l2_tile_beats(1)[:4] == zm.clear_tile_beats(clear)
    assert model.l2_tile_beats(4095)[:4] == zm.clear_tile_beats(clear)
    assert model.hiz[1] == zm.hiz_entry(clear, clear)
    assert model.hiz.count(zm.HIZ_CLEARED) == 0
    assert model.lookup(0) is not None and not model.lookup(0).dirty
    assert model.counters[zm.LINE_EVICTIONS] == 1


def test_clear_depth_tile_format():
    beats = zm.clear_tile_beats(fp(0.75))
    assert beats[0] == (0xBF40_0000 << 128) | 0xBF40_0000
    assert zm.decode_tile(beats) == [fp(0.75)] * 64


# CACHE

def test_pseudo_lru_victim():
    model = cleared_model(1.0)
    for x in (0, 16, 32, 48):                         # tiles 0, 4, 8 and 12 of set 0
        model.run([quad_item(x, 0, 0.5, coverage=1)])
    model.run([quad_item(0, 0, 0.4, coverage=1)])    # way 0 used last
    model.run([quad_item(64, 0, 0.5, coverage=1)])   # tree points at way 2
    ways = [line.tile for line in model.sets[0]]
    assert ways == [0, 4, 16, 12]
    assert model.counters[zm.LINE_EVICTIONS] == 1
    assert model.counters[zm.LINE_MISSES] == 5


def test_counters_and_registers():
    model = cleared_model(0.5)
    model.run([quad_item(0, 0, 0.25), quad_item(0, 0, 0.75), quad_item(1, 0, 0.75, coverage=0)])
    assert model.read_register(zm.QUADS_IN) == 3
    assert model.read_register(zm.QUADS_OUT) == 1
    assert model.read_register(zm.QUADS_REJECTED) == 1
    assert model.read_register(zm.WRITES_DONE) == 3
    assert model.read_register(zm.STATUS) == 1
    model.run([("write", zm.BASE_LO, 0x1234_5678), ("write", zm.BASE_HI, 0x1AB)])
    assert model.read_register(zm.BASE_LO) == 0x1234_5600
    assert model.read_register(zm.BASE_HI) == 0xAB
    assert model.beat_address(1, 2) == ((0xAB_1234_5600 + 256) >> 5) + 2

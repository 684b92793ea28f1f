from rast_model.lane import evaluate
from rast_model.profile import profile_registers, ramp_profile
from rast_model.record import Record, make_segment
from rast_model.tile import BEATS_PER_TILE, Tile, blend, profile_from_registers, render

PROFILE = profile_registers(ramp_profile())
CLEAR = 0xFF302010


def exact_scale(value, coverage):
    return (2 * value * coverage + 255) // 510


def reference_blend(destination, paint, coverage):
    source_alpha = exact_scale(paint >> 24, coverage)
    out = 0
    for shift in (0, 8, 16, 24):
        source = exact_scale((paint >> shift) & 255, coverage)
        below = exact_scale((destination >> shift) & 255, 255 - source_alpha)
        out |= min(255, source + below) << shift
    return out


def pixel(beats, x, y):
    return (beats[y * 16 + x // 4] >> (32 * (x % 4))) & 0xFFFFFFFF


def lane_coverage(rec, x, y):
    return evaluate(rec, x // 4, y // 4, x % 4, y % 4, profile_from_registers(PROFILE))


def test_blend_rules():
    for destination in (0, 0xFF000000, 0x80402010, 0xFFFFFFFF, 0x7F7F7F7F):
        for paint in (0xFFFFFFFF, 0x80402010, 0x40404040, 0x00000000, 0xFF0000FF):
            for coverage in (0, 1, 64, 127, 128, 200, 254, 255):
                assert blend(destination, paint, coverage) == reference_blend(destination, paint, coverage)


def test_blend_edges():
    assert blend(0x12345678, 0xFFFFFFFF, 0) == 0x12345678
    assert blend(0x12345678, 0xFF8040C0, 255) == 0xFF8040C0
    # a paint that is not premultiplied saturates instead of wrapping
    assert blend(0x00FFFFFF, 0x00FFFFFF, 255) == 0x00FFFFFF


def test_word_packing():
    rec = make_segment([(2.5, 0.5), (2.5, 0.5)], 0.5, 0xFF0000FF, 0, path_end=1, tile_end=1)
    beats = render([rec], PROFILE, 0)[0]
    assert len(beats) == BEATS_PER_TILE
    assert beats[0] == 0xFF0000FF << 64
    assert all(beat == 0 for beat in beats[1:])


def test_path_keeps_maximum_and_last_paint():
    first = make_segment([(10.0, 10.0), (30.0, 12.0)], 1.5, 0xFF00FF00, 0)
    second = make_segment([(12.0, 14.0), (20.0, 4.0), (28.0, 9.0)], 1.0, 0x80808080, 1, path_end=1, tile_end=1)
    beats = render([first, second], PROFILE, CLEAR)[0]
    touched = set(first.blocks()) | set(second.blocks())
    for y in range(32):
        for x in range(64):
            coverage = 0
            if (x // 4, y // 4) in set(first.blocks()):
                coverage = lane_coverage(first, x, y)
            if (x // 4, y // 4) in set(second.blocks()):
                coverage = max(coverage, lane_coverage(second, x, y))
            expected = blend(CLEAR, 0x80808080, coverage) if (x // 4, y // 4) in touched else CLEAR
            assert pixel(beats, x, y) == expected


def test_paths_composite_in_order():
    under = make_segment([(4.0, 16.0), (60.0, 16.0)], 3.0, 0xFF0000FF, 0, path_end=1)
    over = make_segment([(32.0, 2.0), (32.0, 30.0)], 3.0, 0x8000FF00, 0, path_end=1, tile_end=1)
    beats = render([under, over], PROFILE, CLEAR)[0]
    for x, y in ((32, 16), (31, 17), (10, 16), (32, 5), (35, 18)):
        expected = CLEAR
        if (x // 4, y // 4) in set(under.blocks()):
            expected = blend(expected, 0xFF0000FF, lane_coverage(under, x, y))
        if (x // 4, y // 4) in set(over.blocks()):
            expected = blend(expected, 0x8000FF00, lane_coverage(over, x, y))
        assert pixel(beats, x, y) == expected


def test_marker_ends_path_with_its_paint():
    stroke = make_segment([(4.0, 4.0), (40.0, 20.0)], 1.0, 0xFF0000FF, 0)
    marker = Record(paint=0xFFFF0000, block_x0=1, block_x1=0, path_end=1, tile_end=1)
    beats = render([stroke, marker], PROFILE, 0)[0]
    coverage = lane_coverage(stroke, 22, 12)
    assert coverage == 255
    assert pixel(beats, 22, 12) == 0xFFFF0000


def test_only_touched_blocks_change():
    rec = make_segment([(5.0, 5.0), (6.0, 6.0)], 40.0, 0xFFFFFFFF, 0, bounds=(1, 1, 1, 1), path_end=1, tile_end=1)
    beats = render([rec], PROFILE, CLEAR)[0]
    for y in range(32):
        for x in range(64):
            inside = 4 <= x < 8 and 4 <= y < 8
            assert pixel(beats, x, y) == (0xFFFFFFFF if inside else CLEAR)


def test_tile_end_clears_behind():
    first = make_segment([(4.0, 4.0), (60.0, 28.0)], 2.0, 0xFFFFFFFF, 0, path_end=1, tile_end=1)
    second = make_segment([(4.0, 28.0), (60.0, 4.0)], 2.0, 0xFF0000FF, 0, path_end=1, tile_end=1)
    tiles = render([first, second], PROFILE, CLEAR)
    alone = render([second], PROFILE, CLEAR)
    assert len(tiles) == 2
    assert tiles[1] == alone[0]


def test_path_without_tile_end_is_not_streamed():
    tile = Tile(PROFILE, CLEAR)
    rec = make_segment([(4.0, 4.0), (10.0, 4.0)], 1.0, 0xFFFFFFFF, 0, path_end=1)
    assert tile.take(rec) is None
    assert tile.evaluations == len(list(rec.blocks()))

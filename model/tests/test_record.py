import random

from rast_model.record import FIELDS, Record, make_segment


def random_record(rng):
    rec = Record()
    for name, _, bits, signed in FIELDS:
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        setattr(rec, name, rng.randint(low, high))
    return rec


def test_fields_tile_the_record():
    covered = 0
    for _, low, bits, _ in FIELDS:
        mask = ((1 << bits) - 1) << low
        assert covered & mask == 0
        covered |= mask
    assert covered == (1 << 255) - 1


def test_pack_unpack_round_trip():
    rng = random.Random(1)
    for _ in range(2000):
        rec = random_record(rng)
        assert Record.unpack(rec.pack()) == rec


def test_unpack_pack_round_trip():
    rng = random.Random(2)
    for _ in range(2000):
        word = rng.getrandbits(255)
        assert Record.unpack(word).pack() == word


def test_field_positions():
    rec = Record(cx=-1, paint=0x11223344, block_y1=5, tile_end=1)
    word = rec.pack()
    assert (word >> 64) & 0xFFFF == 0xFFFF
    assert (word >> 206) & 0xFFFFFFFF == 0x11223344
    assert (word >> 249) & 7 == 5
    assert (word >> 254) & 1 == 1
    assert word >> 255 == 0


def test_block_walk_order():
    rec = Record(block_x0=2, block_x1=4, block_y0=1, block_y1=2)
    assert list(rec.blocks()) == [(2, 1), (3, 1), (4, 1), (2, 2), (3, 2), (4, 2)]


def test_empty_box_walks_nothing():
    assert list(Record(block_x0=3, block_x1=2).blocks()) == []
    assert list(Record(block_y0=5, block_y1=4).blocks()) == []


def test_quadratic_constants():
    rec = make_segment([(1.0, 2.0), (5.0, 9.0), (12.0, 3.0)], 1.0, 0, 1)
    assert (rec.ax, rec.ay) == (32 - 2 * 160 + 384, 64 - 2 * 288 + 96)
    assert (rec.bx, rec.by) == (2 * (160 - 32), 2 * (288 - 64))
    assert (rec.cx, rec.cy) == (32, 64)
    assert rec.kaa == (2 * (rec.ax ** 2 + rec.ay ** 2)) >> 6
    assert rec.kab == (3 * (rec.ax * rec.bx + rec.ay * rec.by)) >> 6
    assert rec.kbb == (rec.bx ** 2 + rec.by ** 2) >> 6

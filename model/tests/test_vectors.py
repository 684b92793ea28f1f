import filecmp
import random
import subprocess
import sys
from pathlib import Path

from rast_model.record import Record
from rast_model.vectors import beats_records, lane_request, record_beats, split_request

ROOT = Path(__file__).resolve().parents[2]


def test_lane_request_round_trip():
    rng = random.Random(6)
    for _ in range(500):
        rec = Record.unpack(rng.getrandbits(206))
        rec.quad = rng.randint(0, 1)
        block_x, block_y, lane_x, lane_y = rng.randrange(16), rng.randrange(8), rng.randrange(4), rng.randrange(4)
        request = lane_request(rec, block_x, block_y, lane_x, lane_y)
        assert request >> 218 == 0
        assert split_request(request) == (rec, block_x, block_y, lane_x, lane_y)


def test_link_beats_round_trip():
    rng = random.Random(7)
    records = [Record.unpack(rng.getrandbits(255)) for _ in range(50)]
    beats = [beat for rec in records for beat in record_beats(rec)]
    assert all(beat >> 128 == 0 for beat in beats)
    assert beats_records(beats) == records


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for part in ("top", "lane"):
        fresh = sorted(path.relative_to(tmp_path) for path in (tmp_path / part).rglob("*.hex"))
        kept = sorted(path.relative_to(ROOT / "tests" / "cases") for path in (ROOT / "tests" / "cases" / part).rglob("*.hex"))
        assert fresh == kept
        for name in fresh:
            assert filecmp.cmp(tmp_path / name, ROOT / "tests" / "cases" / name, shallow=False), name

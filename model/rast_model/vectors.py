from pathlib import Path

from .profile import profile_registers
from .record import Record
from .tile import profile_from_registers

BEAT_BITS = 128
RECORD_LOW_BITS = 206
EVAL_BITS = 213
REQUEST_DIGITS = 55


def hex_line(value, digits):
    return "%0*x" % (digits, value)


def write_hex(path, values, digits):
    Path(path).write_text("".join(hex_line(value, digits) + "\n" for value in values))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def record_beats(rec):
    word = rec.pack()
    return [word & ((1 << BEAT_BITS) - 1), word >> BEAT_BITS]


def beats_records(beats):
    return [Record.unpack(beats[n] | (beats[n + 1] << BEAT_BITS)) for n in range(0, len(beats), 2)]


def profile_words(profile):
    registers = profile_registers(profile)
    return [registers[address] for address in range(len(registers))]


def words_profile(words):
    return profile_from_registers(dict(enumerate(words)))


def eval_data(rec, block_x, block_y):
    low = rec.pack() & ((1 << RECORD_LOW_BITS) - 1)
    return low | (block_x << RECORD_LOW_BITS) | (block_y << (RECORD_LOW_BITS + 4))


def lane_request(rec, block_x, block_y, lane_x, lane_y):
    data = eval_data(rec, block_x, block_y)
    return data | (rec.quad << EVAL_BITS) | (lane_x << (EVAL_BITS + 1)) | (lane_y << (EVAL_BITS + 3))


def split_request(request):
    data = request & ((1 << EVAL_BITS) - 1)
    rec = Record.unpack(data & ((1 << RECORD_LOW_BITS) - 1))
    rec.quad = (request >> EVAL_BITS) & 1
    block_x = (data >> RECORD_LOW_BITS) & 15
    block_y = (data >> (RECORD_LOW_BITS + 4)) & 7
    lane_x = (request >> (EVAL_BITS + 1)) & 3
    lane_y = (request >> (EVAL_BITS + 3)) & 3
    return rec, block_x, block_y, lane_x, lane_y

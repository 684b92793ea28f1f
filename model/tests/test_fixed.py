from rast_model.fixed import clamp, mul255, unsigned, wrap


def test_mul255_rounds_half_up_for_every_pair():
    for a in range(256):
        for b in range(256):
            assert mul255(a, b) == (2 * a * b + 255) // 510


def test_mul255_identities():
    for a in range(256):
        assert mul255(a, 255) == a
        assert mul255(a, 0) == 0


def test_wrap_and_unsigned():
    assert wrap(0x7FFF, 16) == 32767
    assert wrap(0x8000, 16) == -32768
    assert wrap(-32769, 16) == 32767
    assert unsigned(-1, 6) == 63
    assert clamp(70000, 0, 65535) == 65535

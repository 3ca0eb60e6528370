"""Tests of the reference model; run with python3 or pytest."""

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients
import smx_model as smx
from smx_model import NONE, SATURATED

ONE = 0x3F80
MINUS_INF = 0xFF80
PLUS_INF = 0x7F80
QUIET_NAN = 0x7FC0
ERROR_BOUND = 0.0042
TRUE_ERROR_BOUND = 0.0043


# Float views, used only to measure

def bf16_value(bits):
    return struct.unpack(">f", struct.pack(">I", bits << 16))[0]


def fp32_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def bf16_nearest(value):
    mantissa, exponent = math.frexp(value)
    return round(mantissa * 256) * 2.0 ** (exponent - 8)


def relative_error(p, exact):
    return abs(bf16_value(p) - exact) / exact


# Key tile builders

def tile(scores, first=1, last=1, order=None):
    """Beats of a key tile; scores(row, half) gives the 64 scores of a chunk."""
    addresses = order if order is not None else range(256)
    return [(a >> 1, a & 1, first, last, list(scores(a >> 1, a & 1))) for a in addresses]


def constant(score):
    return lambda row, half: [score] * 64


def ones_then_masked(count):
    """Row r holds count(r) scores of 1.0 from column 0 on, the rest masked."""
    def scores(row, half):
        return [ONE if 64 * half + j < count(row) else MINUS_INF for j in range(64)]
    return scores


def random_scores(seed):
    def scores(row, half):
        generator = random.Random(seed << 8 | row << 1 | half)
        return [fp32_bits(generator.uniform(-12.0, 12.0)) >> 16 for _ in range(64)]
    return scores


# Coefficients

def test_coefficients_match_fit():
    coefficients.check()


# Approximation over every BF16 input

def test_error_over_every_bf16():
    results = {}
    for label in ("ceil", "ceil+1"):
        results[label] = {"count": 0, "max": 0.0, "sum": 0.0, "rounded": 0,
                          "max_true": 0.0, "sum_true": 0.0, "count_true": 0, "flushed": 0}
    for score in range(1 << 16):
        if score >> 7 & 0xFF == 255:
            continue
        x_fix = smx.decode(score)[0]
        ceiling = smx.chunk_max([score])
        for label, m in (("ceil", ceiling), ("ceil+1", ceiling + 1)):
            entry = results[label]
            p = smx.exp_lane(score, m)
            if p == 0:
                entry["flushed"] += 1
                continue
            exact = 2.0 ** ((x_fix - (m << 12)) / 4096.0)
            error = relative_error(p, exact)
            entry["count"] += 1
            entry["max"] = max(entry["max"], error)
            entry["sum"] += error
            entry["rounded"] += bf16_value(p) == bf16_nearest(exact)
            x = bf16_value(score)
            if abs(x) <= 255.0:
                error = relative_error(p, 2.0 ** (x - m))
                entry["count_true"] += 1
                entry["max_true"] = max(entry["max_true"], error)
                entry["sum_true"] += error

    for label, entry in results.items():
        print(f"  M = {label}: {entry['count']} normal results, {entry['flushed']} flushed")
        print(f"    against 2^(x_fix - M): max {100 * entry['max']:.4f}%, "
              f"mean {100 * entry['sum'] / entry['count']:.4f}%, "
              f"correctly rounded {entry['rounded']} ({100 * entry['rounded'] / entry['count']:.2f}%)")
        print(f"    against 2^(x - M), |x| <= 255 ({entry['count_true']} inputs): "
              f"max {100 * entry['max_true']:.4f}%, "
              f"mean {100 * entry['sum_true'] / entry['count_true']:.4f}%")
    for entry in results.values():
        assert entry["flushed"] == 0
        assert entry["max"] < ERROR_BOUND
        assert entry["max_true"] < TRUE_ERROR_BOUND


def test_error_over_every_fraction():
    worst = 0.0
    total = 0.0
    rounded = 0
    for fraction in range(4096):
        d_fix = -4096 + fraction
        exact = 2.0 ** (d_fix / 4096.0)
        p = smx.exp_fix(d_fix)
        error = relative_error(p, exact)
        worst = max(worst, error)
        total += error
        rounded += bf16_value(p) == bf16_nearest(exact)
    print(f"  4096 fractions: max {100 * worst:.4f}%, mean {100 * total / 4096:.4f}%, "
          f"correctly rounded {rounded}")
    assert worst < ERROR_BOUND
    assert rounded == 3983


# Score decode and chunk maximum

def test_minus_inf_masks():
    assert smx.decode(MINUS_INF) == (0, True, False, False)
    assert smx.exp_lane(MINUS_INF, 0) == 0
    assert smx.chunk_max([MINUS_INF] * 8) == NONE
    assert smx.chunk_max([MINUS_INF] * 7 + [0xC000]) == -2


def test_nan_masks_and_flags():
    for nan in (QUIET_NAN, 0x7F81, 0xFFC1, 0xFFFF):
        assert smx.decode(nan) == (0, True, True, False)
        assert smx.exp_lane(nan, 5) == 0
    assert smx.chunk_max([QUIET_NAN] * 8) == NONE
    assert smx.chunk_max([QUIET_NAN, 0x3FC0] + [MINUS_INF] * 6) == 2


def test_plus_inf_saturates_and_flags():
    assert smx.decode(PLUS_INF) == (SATURATED, False, False, True)
    assert smx.chunk_max([PLUS_INF] + [0] * 7) == 255
    assert smx.exp_lane(PLUS_INF, 255) == ONE
    assert smx.exp_lane(0x437F, 255) == ONE


def test_zero_and_subnormal_are_zero():
    for score in (0x0000, 0x8000, 0x0001, 0x807F, 0x0040):
        assert smx.decode(score) == (0, False, False, False)
        assert smx.exp_lane(score, 0) == ONE


def test_large_magnitude_saturates():
    assert smx.decode(0x437F)[0] == SATURATED
    assert smx.decode(0x437E)[0] == 254 << 12
    assert smx.decode(0x4380)[0] == SATURATED
    assert smx.decode(0xC396)[0] == -SATURATED
    assert smx.decode(0x7F7F)[0] == SATURATED
    assert smx.decode(0xFF7F)[0] == -SATURATED
    assert smx.chunk_max([0xC396] * 8) == -255


def test_small_magnitude_truncates_toward_zero():
    assert smx.decode(0xB9C0)[0] == -1
    assert smx.decode(0x39C0)[0] == 1
    assert smx.decode(0xB900)[0] == 0
    assert smx.decode(0x3D80)[0] == 256
    assert smx.chunk_max([0xB9C0]) == 0
    assert smx.chunk_max([0x39C0]) == 1
    assert smx.chunk_max([0xBFC0]) == -1


def test_max_merge():
    assert smx.max_merge(NONE, [NONE] * 8) == (NONE, 0)
    assert smx.max_merge(NONE, [NONE] * 7 + [255]) == (255, 511)
    assert smx.max_merge(3, [NONE, 5, -7, 2, NONE, 0, 1, 4]) == (5, 2)
    assert smx.max_merge(9, [1] * 8) == (9, 0)


# Exp lane

def test_rounding_carry_to_next_binade():
    carries = [f for f in range(4096) if smx.exp_fix(-3 * 4096 + f) & 0x7F == 0
               and smx.exp_fix(-3 * 4096 + f) >> 7 == 127 - 2]
    assert carries
    assert smx.exp_fix(-1) == ONE
    assert smx.exp_fix(0) == ONE
    assert smx.exp_fix(-4096) == 0x3F00
    for fraction in carries:
        assert smx.exp_fix(-3 * 4096 + fraction) == 0x3E80


def test_flush_below_smallest_normal():
    assert smx.exp_lane(0, 126) == 0x0080
    assert smx.exp_lane(0, 127) == 0
    assert smx.exp_lane(0xB980, 126) == 0x0080
    assert smx.exp_fix(-126 * 4096 - 1) == 0x0080
    assert smx.exp_fix(-127 * 4096) == 0
    assert smx.exp_lane(0xC37F, 255) == 0


def test_positive_difference_is_rejected():
    try:
        smx.exp_lane(0x3F80, 0)
    except ValueError:
        return
    raise AssertionError("M below the score was accepted")


def test_lane_value():
    assert smx.lane_value(0) == 0
    assert smx.lane_value(ONE) == 1 << 24
    assert smx.lane_value(0x3FFF) == 0xFF << 17
    assert smx.lane_value(0x3700) == 0x80
    assert smx.lane_value(0x3380) == 1
    assert smx.lane_value(0x3300) == 0
    assert smx.lane_value(0x0080) == 0


# Sums

def test_zero_row_sums_to_128():
    t = smx.chunk_sum([ONE] * 8)
    assert t == 1 << 27
    s = smx.running_sum(0, t, 0, 0)
    s = smx.running_sum(s, t, 1, 0)
    assert s == 1 << 28
    assert s & ((1 << 28) - 1) == 0
    assert smx.row_sum([s] * 8) == 1 << 31
    assert smx.fp32_merge(NONE, 0, 0, 1 << 31) == fp32_bits(128.0)

    result = smx.SpadefishModel().key_tile(tile(constant(0)))
    assert result.tile_sums == [[1 << 28] * 8] * 128
    assert result.stat_words == [(row, fp32_bits(128.0)) for row in range(128)]


def test_running_sum_shift():
    full = 1 << 28
    assert smx.running_sum(full, 5, 1, 29) == 5
    assert smx.running_sum(full, 5, 1, 511) == 5
    assert smx.running_sum(full, 5, 1, 28) == 6
    assert smx.running_sum(full, 5, 1, 1) == (1 << 27) + 5
    assert smx.running_sum(12345, 7, 0, 0) == 7


def test_fp32_merge_rounding():
    one = fp32_bits(1.0)
    assert smx.fp32_merge(0, one, 0, 1) == one
    assert smx.fp32_merge(0, one + 1, 0, 1) == one + 2
    assert smx.fp32_merge(0, one, 0, 3) == one + 2
    assert smx.fp32_merge(0, one + 1, 1, 1 << 23) == one
    assert smx.fp32_merge(0, one + 1, 1, (1 << 23) + 1) == one + 1
    assert smx.fp32_merge(0, one + 1, 2, (3 << 22) + 1) == one + 1
    assert smx.fp32_merge(NONE, 0, -3, 1) == fp32_bits(2.0 ** -24)
    assert smx.fp32_merge(5, fp32_bits(3.0), 6, 0) == fp32_bits(1.5)


def test_fp32_merge_flush():
    one = fp32_bits(1.0)
    assert smx.fp32_merge(0, one, 126, 0) == 0x00800000
    assert smx.fp32_merge(0, one, 127, 0) == 0
    assert smx.fp32_merge(0, one, 127, 1) == fp32_bits(2.0 ** -24)
    assert smx.fp32_merge(-256, one, 255, 0) == 0


def test_stat_word():
    assert smx.stat_word(NONE, 0) == 0x100 << 32
    assert smx.stat_word(-1, fp32_bits(2.0)) == 0x1FF << 32 | 0x40000000


# Block model

def test_fully_masked_row():
    def scores(row, half):
        return [MINUS_INF if row == 3 else 0] * 64
    p_beats, blocks, _ = smx.SpadefishModel().run([tile(scores)])
    assert blocks[0][3] == (3, 0x100 << 32)
    assert blocks[0][4] == (4, fp32_bits(128.0))
    for beat in p_beats[6:8]:
        assert beat.row == 3 and beat.shift == 0 and beat.p == [0] * 64


def test_masked_row_keeps_stored_statistics():
    def scores(row, half):
        return [MINUS_INF if row == 3 else 0] * 64
    _, blocks, _ = smx.SpadefishModel().run([tile(constant(0), 1, 0), tile(scores, 0, 1)])
    assert blocks[0][3] == (3, fp32_bits(128.0))
    assert blocks[0][4] == (4, fp32_bits(256.0))


def test_read_order_and_shift():
    def scores(row, half):
        return [0x4000 if half else ONE] + [MINUS_INF] * 63
    model = smx.SpadefishModel()
    result = model.key_tile(tile(scores, 1, 0))
    assert [(beat.row, beat.half) for beat in result.p_beats] == [(a >> 1, a & 1) for a in range(256)]
    assert result.p_beats[0].shift == 1 + 256
    assert result.p_beats[0].p[0] == ONE
    assert result.p_beats[1].shift == 1
    assert result.p_beats[1].p[0] == ONE
    assert result.stat_words == []

    result = model.key_tile(tile(scores, 0, 1))
    assert result.p_beats[0].shift == 0
    assert result.p_beats[0].p[0] == 0x3F00
    assert result.stat_words[0] == (0, 2 << 32 | fp32_bits(3.0))


def test_any_beat_order():
    order = list(range(256))
    random.Random(7).shuffle(order)
    plain = smx.SpadefishModel().run([tile(random_scores(1))])
    shuffled = smx.SpadefishModel().run([tile(random_scores(1), order=order)])
    assert plain == shuffled


def test_first_key_tile_ignores_stored_statistics():
    model = smx.SpadefishModel()
    model.run([tile(random_scores(2), 1, 0)])
    p_beats, blocks, _ = model.run([tile(random_scores(3), 1, 1)])
    alone = smx.SpadefishModel().run([tile(random_scores(3), 1, 1)])
    assert (p_beats, blocks) == alone[:2]
    assert all(beat.first == 1 for beat in p_beats)


def test_equal_maxima_do_not_leak():
    model = smx.SpadefishModel()
    first = model.key_tile(tile(ones_then_masked(lambda row: 1), 1, 0))
    second = model.key_tile(tile(ones_then_masked(lambda row: row + 1), 0, 1))
    assert all(beat.shift == 0 for beat in second.p_beats)
    assert [beat.shift for beat in first.p_beats[:2]] == [257, 0]
    assert second.stat_words == [(row, 1 << 32 | fp32_bits(row + 2.0)) for row in range(128)]


def test_first_after_reset():
    model = smx.SpadefishModel()
    model.run([tile(constant(0), 1, 0)])
    model.reset()
    p_beats, blocks, _ = model.run([tile(constant(ONE), 0, 1)])
    assert all(beat.first == 1 for beat in p_beats)
    assert blocks[0][0] == (0, 1 << 32 | fp32_bits(128.0))
    next_tile = tile(constant(0), 0, 1)
    assert model.undefined_stat_rows(next_tile) == list(range(128))


def test_bank_parity():
    model = smx.SpadefishModel()
    model.run([tile(constant(0)), tile(constant(ONE))])
    assert model.bank == 0
    _, blocks, _ = model.run([tile(constant(0), 0, 1)])
    assert blocks[0][9] == (9, fp32_bits(256.0))
    _, blocks, _ = model.run([tile(constant(0), 0, 1)])
    assert blocks[0][9] == (9, 1 << 32 | fp32_bits(64.0 + 128.0))


def test_duplicate_keeps_word_from_two_key_tiles_before():
    order = list(range(256))
    order[15] = 14
    model = smx.SpadefishModel()
    model.run([tile(random_scores(4), 1, 0), tile(random_scores(5), 0, 0)])
    assert model.errors["duplicate"] is False
    result = model.key_tile(tile(random_scores(6), 0, 1, order))
    assert result.errors["duplicate"] is True
    assert model.errors["duplicate"] is True

    def patched(row, half):
        source = 4 if (row, half) == (7, 1) else 6
        return random_scores(source)(row, half)
    reference = smx.SpadefishModel()
    reference.run([tile(random_scores(4), 1, 0), tile(random_scores(5), 0, 0)])
    expected = reference.key_tile(tile(patched, 0, 1))
    assert result.p_beats == expected.p_beats
    assert result.stat_words == expected.stat_words


def test_duplicate_on_undefined_word():
    order = list(range(256))
    order[15] = 14
    model = smx.SpadefishModel()
    beats = tile(constant(0), 1, 1, order)
    assert model.undefined_words(beats) == [(7, 1)]
    try:
        model.key_tile(beats)
    except smx.UndefinedData as undefined:
        assert undefined.words == [(7, 1)] and undefined.rows == []
    else:
        raise AssertionError("undefined word was read")
    assert model.key_tiles == 0 and model.after_reset
    model.key_tile(tile(constant(0)))


def test_error_flags():
    def scores(row, half):
        chunk = [0] * 64
        if (row, half) == (9, 0):
            chunk[3] = QUIET_NAN
        if (row, half) == (20, 1):
            chunk[60] = PLUS_INF
        return chunk
    model = smx.SpadefishModel()
    p_beats, blocks, errors = model.run([tile(scores)])
    assert errors == {"nan": True, "inf": True, "duplicate": False}
    assert p_beats[18].p[3] == 0 and p_beats[18].p[2] == ONE
    assert p_beats[41].shift == 255 and p_beats[41].p[60] == ONE and p_beats[41].p[0] == 0
    assert blocks[0][9] == (9, fp32_bits(127.0))
    model.clear_errors()
    assert model.errors == {"nan": False, "inf": False, "duplicate": False}


def test_flags_come_from_read_data():
    order = list(range(256))
    order[15] = 14
    beats = tile(constant(0), 1, 0, order)
    beats[14] = (7, 0, 1, 0, [QUIET_NAN] * 64)
    model = smx.SpadefishModel()
    model.run([tile(constant(0), 1, 0), tile(constant(0), 0, 0)])
    _, _, errors = model.run([beats])
    assert errors == {"nan": False, "inf": False, "duplicate": True}


# Runner

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        print(name)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

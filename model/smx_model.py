"""Bit-exact reference model of Spadefish-SMX (integer arithmetic throughout)."""

from collections import namedtuple

from coefficients import TABLE

NONE = -256
SATURATED = 255 << 12
SUM_BITS = 29
FP32_MIN_EXPONENT = -126

PBeat = namedtuple("PBeat", "row half first shift p")
KeyTileResult = namedtuple("KeyTileResult", "p_beats stat_words errors tile_sums")


# Lane functions

def decode(score):
    """BF16 score -> (x_fix, masked, nan, inf); x_fix is signed with 12 fraction bits."""
    sign = score >> 15 & 1
    exponent = score >> 7 & 0xFF
    mantissa = score & 0x7F
    if exponent == 255:
        if mantissa:
            return 0, True, True, False
        if sign:
            return 0, True, False, False
        return SATURATED, False, False, True
    if exponent == 0:
        return 0, False, False, False

    significand = 0x80 | mantissa
    if exponent >= 135:
        magnitude = SATURATED
    elif exponent >= 122:
        magnitude = min(significand << (exponent - 122), SATURATED)
    else:
        magnitude = significand >> (122 - exponent)
    return (-magnitude if sign else magnitude), False, False, False


def chunk_max(scores):
    """Ceiling of the largest unmasked score of a chunk, 9-bit signed; NONE when all are masked."""
    values = [x_fix for x_fix, masked, _, _ in map(decode, scores) if not masked]
    if not values:
        return NONE
    return (max(values) + 4095) >> 12


def max_merge(m_prev, maxima):
    """Running maximum after one chunk -> (m_new, shift), shift = m_new - m_prev (0..511)."""
    m_new = max([m_prev, *maxima])
    return m_new, m_new - m_prev


def exp_fix(d_fix):
    """P (BF16 bits) = 2^(d_fix / 4096) for d_fix <= 0, flushed to 0 below the smallest normal."""
    if d_fix > 0:
        raise ValueError(f"d_fix {d_fix} is positive, so M is below the score")
    integer = d_fix >> 12
    fraction = d_fix & 0xFFF
    c0, c1, c2 = TABLE[fraction >> 8]
    t = fraction & 0xFF
    y = c0 + ((c1 * t) >> 7) + ((c2 * t * t) >> 17)

    q = y >> 5
    guard = y >> 4 & 1
    sticky = int(y & 0xF != 0)
    q += guard & (sticky | (q & 1))
    carry = 0
    if q == 256:
        q = 128
        carry = 1

    exponent = 127 + integer + carry
    if exponent < 1:
        return 0
    return exponent << 7 | (q & 0x7F)


def exp_lane(score, m):
    """P (BF16 bits) of one score against the row maximum m; masked lanes give 0."""
    x_fix, masked, _, _ = decode(score)
    if masked:
        return 0
    return exp_fix(x_fix - (m << 12))


def lane_value(p):
    """P as unsigned fixed point with 24 fraction bits (25 bits, truncated)."""
    if p == 0:
        return 0
    exponent = p >> 7 & 0xFF
    significand = 0x80 | (p & 0x7F)
    if exponent >= 110:
        return significand << (exponent - 110)
    return significand >> (110 - exponent)


# Tile and row sums

def chunk_sum(p_values):
    """Sum of the lane values of 8 P (28 bits)."""
    return sum(lane_value(p) for p in p_values)


def running_sum(s, t, half, shift):
    """Tile running sum after one chunk: load on half 0, shift and add on half 1 (29 bits)."""
    if half == 0:
        s = t
    else:
        s = (s >> shift if shift < SUM_BITS else 0) + t
    if s >= 1 << SUM_BITS:
        raise OverflowError(f"running sum {s} exceeds {SUM_BITS} bits")
    return s


def row_sum(tile_sums):
    """Top-level row sum of the 8 tile running sums (32 bits, 24 fraction bits)."""
    return sum(tile_sums)


# FP32 statistics merge

def fp32_merge(m_old, sum_old, m_new, t_row):
    """sum_old * 2^(m_old - m_new) + t_row * 2^-24, rounded once to FP32 (nearest even).

    sum_old is FP32 bits (positive). The scaled old sum is flushed to 0 below 2^-126,
    and so is the result.
    """
    shift = m_new - m_old
    if shift < 0:
        raise ValueError(f"m_new {m_new} is below m_old {m_old}")

    # exact operands as integer * 2^low
    old_exponent = sum_old >> 23 & 0xFF
    old_significand = 0x800000 | (sum_old & 0x7FFFFF)
    scaled_exponent = old_exponent - 127 - shift
    if old_exponent == 0 or scaled_exponent < FP32_MIN_EXPONENT:
        old_significand = 0
    old_low = scaled_exponent - 23
    low = min(old_low, -24)
    total = (old_significand << (old_low - low)) + (t_row << (-24 - low))
    if total == 0:
        return 0

    # single rounding to 24 bits
    drop = total.bit_length() - 24
    if drop > 0:
        q = total >> drop
        remainder = total & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and q & 1):
            q += 1
        if q == 1 << 24:
            q >>= 1
            drop += 1
    else:
        q = total << -drop
    exponent = low + drop + 23

    if exponent < FP32_MIN_EXPONENT:
        return 0
    if exponent > 127:
        raise OverflowError("row sum exceeds FP32")
    return (exponent + 127) << 23 | (q & 0x7FFFFF)


def stat_word(m, sum_bits):
    """Statistics word {23'b0, max[8:0], sum_fp32[31:0]}."""
    return (m & 0x1FF) << 32 | sum_bits


# Block model

class UndefinedData(Exception):
    """A key tile would read a buffer word or stored statistics that were never written."""

    def __init__(self, words, rows):
        super().__init__(f"undefined buffer words {words}, undefined statistics rows {rows}")
        self.words = words
        self.rows = rows


class SpadefishModel:
    """Spadefish-SMX at key-tile level.

    A key tile is 256 beats (row, half, first, last, scores), scores being 64 BF16 ints.
    Beats may come in any order and may repeat a (row, half). The later beat wins, and
    an address that was not written keeps the word of this set from two key tiles before.
    Flags come from the first beat. Buffer words and statistics that were never written
    since reset are undefined, and key_tile() raises UndefinedData instead of guessing;
    undefined_words() and undefined_stat_rows() tell the caller beforehand. The nan and
    inf flags come from the words read, so a NaN in an overwritten beat is not flagged.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: both sets and both banks undefined, bank 0, next key tile is first."""
        self.sets = [[None] * 256, [None] * 256]
        self.banks = [[None] * 128, [None] * 128]
        self.key_tiles = 0
        self.bank = 0
        self.after_reset = True
        self.clear_errors()

    def clear_errors(self):
        """Clear the sticky ERROR flags."""
        self.errors = {"nan": False, "inf": False, "duplicate": False}

    def _write(self, beats):
        if len(beats) != 256:
            raise ValueError(f"a key tile has 256 beats, got {len(beats)}")
        words = list(self.sets[self.key_tiles % 2])
        written = set()
        duplicate = False
        for row, half, _, _, scores in beats:
            if len(scores) != 64:
                raise ValueError("a beat holds 64 scores")
            address = row << 1 | half
            duplicate |= address in written
            written.add(address)
            words[address] = tuple(scores)
        first = bool(beats[0][2]) or self.after_reset
        last = bool(beats[0][3])
        return words, first, last, duplicate

    def undefined_words(self, beats):
        """(row, half) addresses that this key tile would read undefined."""
        words = self._write(beats)[0]
        return [(address >> 1, address & 1) for address in range(256) if words[address] is None]

    def undefined_stat_rows(self, beats):
        """Rows whose stored statistics this key tile would read undefined."""
        first = self._write(beats)[1]
        if first:
            return []
        return [row for row in range(128) if self.banks[self.bank][row] is None]

    def key_tile(self, beats):
        """Run one key tile -> KeyTileResult(p_beats, stat_words, errors, tile_sums).

        p_beats: 256 PBeat(row, half, first, shift, p) in read order, p being 64 BF16 ints.
        stat_words: after a last key tile, 128 (row, word) in row order, else empty.
        errors: flags raised by this key tile; self.errors keeps them sticky.
        tile_sums: per row, the 8 tile running sums after half 1 (sum_out).
        """
        undefined = self.undefined_words(beats), self.undefined_stat_rows(beats)
        if undefined[0] or undefined[1]:
            raise UndefinedData(*undefined)
        words, first, last, duplicate = self._write(beats)
        self.sets[self.key_tiles % 2] = words
        bank = self.banks[self.bank]
        errors = {"nan": False, "inf": False, "duplicate": duplicate}

        p_beats = []
        tile_sums = []
        for row in range(128):
            m_old, sum_old = (NONE, 0) if first else bank[row]
            m = m_old
            sums = [0] * 8
            for half in (0, 1):
                scores = words[row << 1 | half]
                for score in scores:
                    _, _, nan, inf = decode(score)
                    errors["nan"] |= nan
                    errors["inf"] |= inf
                maxima = [chunk_max(scores[8 * b:8 * b + 8]) for b in range(8)]
                m, shift = max_merge(m, maxima)
                p = [exp_lane(score, m) for score in scores]
                for b in range(8):
                    sums[b] = running_sum(sums[b], chunk_sum(p[8 * b:8 * b + 8]), half, shift)
                p_beats.append(PBeat(row, half, int(first), shift, p))
            tile_sums.append(sums)
            bank[row] = (m, fp32_merge(m_old, sum_old, m, row_sum(sums)))

        stat_words = []
        if last:
            stat_words = [(row, stat_word(*bank[row])) for row in range(128)]
            self.bank ^= 1
        self.key_tiles += 1
        self.after_reset = False
        for name, value in errors.items():
            self.errors[name] |= value
        return KeyTileResult(p_beats, stat_words, errors, tile_sums)

    def run(self, tiles):
        """Run key tiles in order -> (p_beats, stat_blocks, errors).

        stat_blocks holds one list of 128 (row, word) per last key tile; errors are sticky.
        """
        p_beats = []
        stat_blocks = []
        for beats in tiles:
            result = self.key_tile(beats)
            p_beats.extend(result.p_beats)
            if result.stat_words:
                stat_blocks.append(result.stat_words)
        return p_beats, stat_blocks, dict(self.errors)

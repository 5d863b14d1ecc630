"""Jasper-JTP power scaler, bit-exact model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from jtp_qr import rsqrt  # noqa: E402

ROWS = 16
COLUMNS = 8
ACCESS_POINTS = 4
GAIN_MAX = (1 << 16) - 1
POWER_WIDTH = 40
FLOAT_BITS = 16
RATIO_BITS = 18
TARGET_SHIFT = 13
POWER_FRACTION = 3


def float_up(value, bits=FLOAT_BITS):
    """Return (mant, exp) with mant * 2**exp >= value, mant <= 2**bits."""
    if value < (1 << bits):
        return value, 0
    exp = value.bit_length() - bits
    mant = -((-value) >> exp)
    return mant, exp


def square_float(gain):
    """Return (mant, exp) with mant * 2**exp >= gain**2, the exponent taken from the gain alone."""
    exp = max(0, 2 * gain.bit_length() - FLOAT_BITS)
    return shift_ceil(gain * gain, -exp), exp


def normalize_down(value, bits=RATIO_BITS):
    """Return (mant, exp) with mant * 2**exp <= value and bit bits-1 of mant set, or (0, 0)."""
    if value == 0:
        return 0, 0
    exp = value.bit_length() - bits
    mant = value >> exp if exp >= 0 else value << -exp
    return mant, exp


def shift_floor(value, exp):
    """Return floor(value * 2**exp)."""
    return value << exp if exp >= 0 else value >> -exp


def shift_ceil(value, exp):
    """Return ceil(value * 2**exp)."""
    return value << exp if exp >= 0 else -((-value) >> -exp)


def saturate_gain(value):
    return min(value, GAIN_MAX)


def column_powers(weights):
    """Return c[a][j], the exact power of access point a in column j."""
    power = [[0] * COLUMNS for _ in range(ACCESS_POINTS)]
    for column in range(COLUMNS):
        for row in range(ROWS):
            real, imag = weights[column][row]
            power[row // 4][column] += real * real + imag * imag
    return power


def root_limit(limit):
    """Return (lm, le) with lm * 2**le <= sqrt(2 * limit)."""
    operand = 2 * limit
    trim = max(0, operand.bit_length() - RATIO_BITS)
    head = operand >> trim
    mant, shift = rsqrt(head << trim)
    if mant == 0:
        return 0, 0
    lm, exp = normalize_down(head * mant)
    return lm, trim - 17 - shift + exp


def start_gain(column_power):
    """Return the gain that brings a column to 2**28 LSB squared or just below."""
    mant, shift = rsqrt(column_power)
    return saturate_gain(shift_floor(mant, TARGET_SHIFT - shift))


def access_point_power(gains, cfloat):
    """Return the 40-bit power sums P[a] in units of 2**-3 LSB squared, rounded up."""
    squares = [square_float(gain) for gain in gains]
    sums = []
    for point in range(ACCESS_POINTS):
        total = 0
        for column in range(COLUMNS):
            sm, se = squares[column]
            cm, ce = cfloat[point][column]
            total += shift_ceil(sm * cm, se + ce - 32 + POWER_FRACTION)
        if total >= 1 << POWER_WIDTH:
            raise OverflowError("power sum exceeds 40 bits")
        sums.append(total)
    return sums


def ratio(power_sum, root):
    """Return (fm, fe) with fm * 2**fe <= sqrt(L / P), or (0, 0)."""
    lm, le = root
    mant, shift = rsqrt(power_sum)
    fm, exp = normalize_down(lm * mant)
    if fm == 0:
        return 0, 0
    return fm, le + 3 - 17 - shift + exp


def scale_gain(gain, factor):
    fm, fe = factor
    return saturate_gain(shift_floor(gain * fm, fe))


def scale_part(part, gain):
    """Return part * gain / 2**16, truncated toward zero."""
    product = part * gain
    return product >> 16 if product >= 0 else -((-product) >> 16)


class Trace:
    """Intermediate values of one scaler job, for tests and debugging."""

    def __init__(self):
        self.power = None
        self.shares = None
        self.roots = None
        self.gains = []
        self.sums = []


def gains_for(weights, limits, passes, trace=None):
    """Return the eight final gains of one tone group."""
    passes = min(max(passes, 1), 4)
    power = column_powers(weights)
    totals = [sum(power[a][j] for a in range(ACCESS_POINTS)) for j in range(COLUMNS)]
    share = [[power[a][j] != 0 and 8 * power[a][j] >= totals[j] for j in range(COLUMNS)]
             for a in range(ACCESS_POINTS)]
    cfloat = [[float_up(power[a][j]) for j in range(COLUMNS)] for a in range(ACCESS_POINTS)]
    roots = [root_limit(limit) for limit in limits]
    gains = [start_gain(total) for total in totals]
    if trace is not None:
        trace.power, trace.shares, trace.roots = power, share, roots
        trace.gains.append(list(gains))

    for step in range(passes):
        last = step == passes - 1
        sums = access_point_power(gains, cfloat)
        factors = [ratio(total, root) for total, root in zip(sums, roots)]
        update = []
        for column in range(COLUMNS):
            points = [a for a in range(ACCESS_POINTS)
                      if (power[a][column] != 0 if last else share[a][column])]
            candidates = [scale_gain(gains[column], factors[a]) for a in points]
            update.append(min(candidates) if candidates else gains[column])
        gains = update
        if trace is not None:
            trace.sums.append(sums)
            trace.gains.append(list(gains))
    return gains


def scale(weights, limits, passes, active=None, trace=None):
    """Return W diag(g) for weights[column][row] = (real, imag).

    Columns outside active must already be zero, as the QR array leaves them; the scaler itself
    sees only the buffer, so the mask changes nothing here.
    """
    gains = gains_for(weights, limits, passes, trace)
    return [[(scale_part(real, gains[column]), scale_part(imag, gains[column]))
             for real, imag in weights[column]] for column in range(COLUMNS)]


def stored_power(weights):
    """Return the exact power of each access point's rows, in LSB squared."""
    power = column_powers(weights)
    return [sum(row) for row in power]


def limit_met(weights, limits):
    return all(p <= 16 * limit for p, limit in zip(stored_power(weights), limits))

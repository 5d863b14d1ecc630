"""Jasper-JTP QR array, triangular solve and reciprocal square root, bit-exact model."""

from math import isqrt

# Reciprocal square root
RSQRT_SEGMENTS = 16
RSQRT_LATENCY = 12


def rsqrt_seed_table():
    """Return the 16 seed pairs (A, B) of the reciprocal square root."""
    table = []
    for index in range(RSQRT_SEGMENTS):
        octave = index >> 3
        fraction = index & 7
        start = isqrt((1 << 37) // ((8 + fraction) << octave))
        end = isqrt((1 << 37) // ((9 + fraction) << octave))
        table.append((start, start - end))
    return table


RSQRT_SEED = rsqrt_seed_table()


def rsqrt(n):
    """Return (mant, shift) with mant * 2**-(17 + shift) <= 1 / sqrt(n)."""
    if n < 0 or n >= 1 << 40:
        raise ValueError("operand out of range")
    if n == 0:
        return 0, 0

    # normalize to [1, 4) in Q2.38
    exponent = (n.bit_length() - 1) >> 1
    x = n << (38 - 2 * exponent)

    # seed from the segment line
    octave = x >> 39
    index = (octave << 3) | ((x >> (35 + octave)) & 7)
    offset = (x >> (27 + octave)) & 0xFF
    start, slope = RSQRT_SEED[index]
    y0 = start - ((slope * offset) >> 8)

    # one Newton step, every rounding away from the exact root
    m_up = (x >> 20) + 1
    square = ((y0 * y0) >> 14) + 1
    product = ((m_up * square) >> 20) + 1
    residual = 3 * (1 << 18) - product
    y1 = (y0 * residual) >> 19

    mant = max(y1, 1 << 16)
    return mant, exponent

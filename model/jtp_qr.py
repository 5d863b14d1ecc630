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


# QR array and solve
ROWS = 16
COLUMNS = 8
SINGULAR_NORM = 1 << 18
COEFF_LIMIT = (1 << 18) - 1
SCALED_LIMIT = (1 << 25) - 1
TERM_SHIFT_LIMIT = 63


def saturate(value, limit):
    return max(-limit, min(limit, value))


def saturate16(value):
    return max(-32768, min(32767, value))


def bit_length(value):
    """Length of a two's-complement value without its sign bit."""
    return (value if value >= 0 else ~value).bit_length()


def coefficient(dot, mant, shift):
    """Return one part of the scaled coefficient c~ for a dot part and the pivot's root."""
    scaled = saturate(dot >> (shift - 8), SCALED_LIMIT)
    partial = (scaled * mant) >> 20
    return saturate((partial * mant) >> (20 + max(0, shift - 14)), COEFF_LIMIT)


def qr_phase(columns, active):
    """Run the Gram-Schmidt windows in place and return the coefficient bank."""
    bank = {
        "coeff": {},
        "pivot_shift": [0] * COLUMNS,
        "lane_shift": [0] * COLUMNS,
        "square": [0] * COLUMNS,
        "regular": [False] * COLUMNS,
        "norm": [0] * COLUMNS,
    }

    # mask inactive columns on the first read
    for j in range(COLUMNS):
        if not (active >> j) & 1:
            columns[j] = [(0, 0)] * ROWS

    previous = {}
    pivot = [(0, 0)] * ROWS
    for window in range(COLUMNS):
        dots = {}
        for j in range(window, COLUMNS):
            c_re, c_im = previous.get(j, (0, 0))
            updated = []
            for v, u in zip(columns[j], pivot):
                p_re = c_re * u[0] - c_im * u[1]
                p_im = c_re * u[1] + c_im * u[0]
                updated.append((saturate16(v[0] - (p_re >> 16)),
                                saturate16(v[1] - (p_im >> 16))))
            columns[j] = updated
            if j == window:
                following = updated
                norm = sum(re * re + im * im for re, im in updated)
            else:
                dots[j] = (sum(u[0] * v[0] + u[1] * v[1] for u, v in zip(following, updated)),
                           sum(u[0] * v[1] - u[1] * v[0] for u, v in zip(following, updated)))

        # pivot root and coefficients of the next window
        mant, shift = rsqrt(norm)
        regular = norm >= SINGULAR_NORM
        bank["norm"][window] = norm
        bank["regular"][window] = regular
        previous = {}
        if regular:
            lane_shift = max(0, 14 - shift)
            bank["pivot_shift"][window] = shift
            bank["lane_shift"][window] = lane_shift
            bank["square"][window] = (mant * mant) >> 17
            for j, (d_re, d_im) in dots.items():
                previous[j] = (coefficient(d_re, mant, shift), coefficient(d_im, mant, shift))
        else:
            lane_shift = 0
            for j in dots:
                previous[j] = (0, 0)
        for j, value in previous.items():
            bank["coeff"][(window, j)] = value
        pivot = [(re << lane_shift, im << lane_shift) for re, im in following]
    return bank


def solve_phase(columns, bank):
    """Form the weights in place, column 7 first, and return the column exponents."""
    exponent = [None] * COLUMNS
    weights = [None] * COLUMNS
    for k in range(COLUMNS - 1, -1, -1):
        z = bank["lane_shift"][k]
        own = -(17 + 2 * bank["pivot_shift"][k])

        # exponent of the running sum from the terms known at the column start
        base = own
        for j in range(k + 2, COLUMNS):
            if exponent[j] is not None:
                base = max(base, exponent[j] + z - 16)

        # own column times 1 / |u_k|^2, then earlier weights times -conj(c_kj)
        terms = [(columns[k], (bank["square"][k], 0), own)]
        for j in range(COLUMNS - 1, k + 1, -1):
            if exponent[j] is not None:
                c_re, c_im = bank["coeff"][(k, j)]
                terms.append((weights[j], (-c_re, c_im), exponent[j] + z - 16))
        accumulator = [[0, 0] for _ in range(ROWS)]
        for vector, (c_re, c_im), term_exponent in terms:
            distance = min(base - term_exponent, TERM_SHIFT_LIMIT)
            for row, (e_re, e_im) in enumerate(vector):
                accumulator[row][0] += (e_re * c_re - e_im * c_im) >> distance
                accumulator[row][1] += (e_re * c_im + e_im * c_re) >> distance

        # align the sum and the last term, weight k + 1, and add them
        total = accumulator
        final = base
        if k + 1 < COLUMNS and exponent[k + 1] is not None:
            c_re, c_im = bank["coeff"][(k, k + 1)]
            c_re = -c_re
            last = exponent[k + 1] + z - 16
            final = max(base, last)
            held = min(final - base, TERM_SHIFT_LIMIT)
            distance = min(final - last, TERM_SHIFT_LIMIT)
            total = []
            for (a_re, a_im), (e_re, e_im) in zip(accumulator, weights[k + 1]):
                total.append([(a_re >> held) + ((e_re * c_re - e_im * c_im) >> distance),
                              (a_im >> held) + ((e_re * c_im + e_im * c_re) >> distance)])

        # normalize to 16 bits
        longest = max(bit_length(part) for row in total for part in row)
        if longest == 0:
            weights[k] = [(0, 0)] * ROWS
            exponent[k] = None
        else:
            step = longest - 15
            if step >= 0:
                weights[k] = [(re >> step, im >> step) for re, im in total]
            else:
                weights[k] = [(re << -step, im << -step) for re, im in total]
            exponent[k] = final + step
    for k in range(COLUMNS):
        columns[k] = weights[k]
    return exponent


def solve_tone_group(columns, active):
    """Return (weights, singular mask, bank) for one tone group held as 8 columns of 16 rows."""
    work = [list(column) for column in columns]
    bank = qr_phase(work, active)
    solve_phase(work, bank)
    singular = 0
    for j in range(COLUMNS):
        if (active >> j) & 1 and not bank["regular"][j]:
            singular |= 1 << j
    return work, singular, bank

#!/usr/bin/env python3
"""Check the bit-exact QR model against floating-point zero forcing."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.abspath(os.path.join(HERE, "..", "..", "..")))
sys.path.insert(0, HERE)

from gen_vectors import WEAK_CHANNELS, clip, ingest_scale, weak_column_channel  # noqa: E402
from model.jtp_qr import COLUMNS, ROWS, qr_phase, solve_phase  # noqa: E402

# Limits from the datapath specification, for a channel of condition number k:
# interference at most k^2 2^-13 of the wanted gain, direction error at most k 2^-11
KINDS = ("random", "correlated")

# With its exponent applied, a weight column is the zero-forcing column itself. Its norm is held
# within half an octave of the floating-point column's, because a wrong exponent moves it by a
# whole octave. The wanted gain is not used for this, because a small direction error of a weak
# column moves it by up to k times as much.
SCALE_LIMIT = 0.5


def interference_limit_db(condition):
    return 20 * np.log10(condition * condition * 2.0 ** -13)


def error_limit(condition):
    return condition * 2.0 ** -11


def channel(rng, kind):
    h = rng.normal(size=(COLUMNS, ROWS)) + 1j * rng.normal(size=(COLUMNS, ROWS))
    if kind == "correlated":
        h = 0.8 * h[0:1] + 0.2 * h
    a = h.conj().T
    a = a / np.abs(a).max() * 30000
    columns = [ingest_scale(clip([(int(a[r, c].real), int(a[r, c].imag)) for r in range(ROWS)]))
               for c in range(COLUMNS)]
    return columns


def solve_with_exponents(columns):
    """Return the weights with every column exponent applied, and the singular mask."""
    work = [list(column) for column in columns]
    bank = qr_phase(work, 0xFF)
    exponents = solve_phase(work, bank)
    w = np.zeros((ROWS, COLUMNS), dtype=complex)
    for c in range(COLUMNS):
        if exponents[c] is not None:
            w[:, c] = [complex(*e) * 2.0 ** exponents[c] for e in work[c]]
    singular = sum(1 << j for j in range(COLUMNS) if not bank["regular"][j])
    return w, singular, exponents


def measure(columns):
    w, singular, exponents = solve_with_exponents(columns)
    a = np.array([[complex(*columns[c][r]) for c in range(COLUMNS)] for r in range(ROWS)])
    g = a.conj().T @ w
    diagonal = np.abs(np.diag(g))
    off = np.abs(g - np.diag(np.diag(g)))
    ratio = off / diagonal
    user, stream = np.unravel_index(ratio.argmax(), ratio.shape)
    exact = a @ np.linalg.inv(a.conj().T @ a)
    error = 0.0
    octaves = 0.0
    for c in range(COLUMNS):
        scale = np.vdot(w[:, c], exact[:, c]) / np.vdot(w[:, c], w[:, c])
        error = max(error, np.linalg.norm(w[:, c] * scale - exact[:, c]) / np.linalg.norm(exact[:, c]))
        octaves = max(octaves, abs(np.log2(np.linalg.norm(w[:, c]) / np.linalg.norm(exact[:, c]))))
    return {
        "singular": singular,
        "interference": 20 * np.log10(ratio.max()),
        "worst": (user, stream),
        "error": error,
        "condition": np.linalg.cond(a),
        "scale": octaves,
        "exponents": exponents,
    }


def main():
    rng = np.random.default_rng(7)
    failures = 0
    for kind in KINDS:
        interference_margin = -999.0
        error_ratio = 0.0
        scale_error = 0.0
        conditions = []
        for n in range(40):
            result = measure(channel(rng, kind))
            conditions.append(result["condition"])
            if result["singular"]:
                print("%s %d: unexpected singular columns %02x" % (kind, n, result["singular"]))
                failures += 1
                continue
            interference_margin = max(interference_margin,
                                      result["interference"] - interference_limit_db(result["condition"]))
            error_ratio = max(error_ratio, result["error"] / error_limit(result["condition"]))
            scale_error = max(scale_error, result["scale"])
        print("%-10s 40 tone groups, condition %.1f to %.1f: interference at most %.1f dB from its limit, "
              "direction error at most %.2f of its limit, norm within 2^%.4f of the exact one"
              % (kind, min(conditions), max(conditions), interference_margin, error_ratio, scale_error))
        if interference_margin > 0 or error_ratio > 1 or scale_error > SCALE_LIMIT:
            print("%s: outside the limits" % kind)
            failures += 1

    # Weak columns, whose large weights the solve adds into the columns before them
    for name, terms, scale in WEAK_CHANNELS:
        result = measure(weak_column_channel(terms, scale=scale))
        condition = result["condition"]
        user, stream = result["worst"]
        print("%s: condition %.1f, exponents %s" % (name, condition, " ".join(
            "-" if e is None else str(e) for e in result["exponents"])))
        print("%s: interference %.1f dB (user %d from stream %d) against %.1f dB, direction error %.2e "
              "against %.2e, norm within 2^%.4f of the exact one"
              % (name, result["interference"], user, stream, interference_limit_db(condition),
                 result["error"], error_limit(condition), result["scale"]))
        if result["singular"]:
            print("%s: unexpected singular columns %02x" % (name, result["singular"]))
            failures += 1
        elif (result["interference"] > interference_limit_db(condition)
              or result["error"] > error_limit(condition) or result["scale"] > SCALE_LIMIT):
            print("%s: outside the limits" % name)
            failures += 1

    if failures:
        print("check_model: FAIL")
        sys.exit(1)
    print("check_model: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check the bit-exact QR model against floating-point zero forcing."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.abspath(os.path.join(HERE, "..", "..", "..")))
sys.path.insert(0, HERE)

from gen_vectors import clip, ingest_scale  # noqa: E402
from model.jtp_qr import COLUMNS, ROWS, solve_tone_group  # noqa: E402

# Limits from the datapath specification, for a channel of condition number k:
# interference at most k^2 2^-13 of the wanted gain, direction error at most k 2^-11
KINDS = ("random", "correlated")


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


def measure(columns):
    weights, singular, _ = solve_tone_group(columns, 0xFF)
    a = np.array([[complex(*columns[c][r]) for c in range(COLUMNS)] for r in range(ROWS)])
    w = np.array([[complex(*weights[c][r]) for c in range(COLUMNS)] for r in range(ROWS)])
    g = a.conj().T @ w
    diagonal = np.abs(np.diag(g))
    off = np.abs(g - np.diag(np.diag(g)))
    interference = 20 * np.log10((off.max(axis=0) / diagonal).max())
    exact = a @ np.linalg.inv(a.conj().T @ a)
    error = 0.0
    for c in range(COLUMNS):
        scale = np.vdot(w[:, c], exact[:, c]) / np.vdot(w[:, c], w[:, c])
        error = max(error, np.linalg.norm(w[:, c] * scale - exact[:, c]) / np.linalg.norm(exact[:, c]))
    return singular, interference, error, np.linalg.cond(a)


def main():
    rng = np.random.default_rng(7)
    failures = 0
    for kind in KINDS:
        interference_margin = -999.0
        error_ratio = 0.0
        conditions = []
        for n in range(40):
            singular, interference, error, condition = measure(channel(rng, kind))
            conditions.append(condition)
            if singular:
                print("%s %d: unexpected singular columns %02x" % (kind, n, singular))
                failures += 1
                continue
            interference_margin = max(interference_margin, interference - interference_limit_db(condition))
            error_ratio = max(error_ratio, error / error_limit(condition))
        print("%-10s 40 tone groups, condition %.1f to %.1f: interference at most %.1f dB from its limit, "
              "direction error at most %.2f of its limit" % (kind, min(conditions), max(conditions),
                                                             interference_margin, error_ratio))
        if interference_margin > 0 or error_ratio > 1:
            print("%s: outside the limits" % kind)
            failures += 1
    if failures:
        print("check_model: FAIL")
        sys.exit(1)
    print("check_model: PASS")


if __name__ == "__main__":
    main()

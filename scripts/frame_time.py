#!/usr/bin/env python3
# Frame time from the long-frame run

import argparse
import os
import re
import sys

CLOCK_GHZ = 1.44
TONE_GROUPS = 1000
LIMIT_US = 180.0
FIGURES = ("long_frame_cycles", "long_frame_tone_groups")


def log(message):
    print(f"frame_time: {message}", flush=True)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Time of the bench's 1,000-tone-group frame")
    default = os.path.join(root, "build/long_frame/verilator_test=long_frame.log")
    parser.add_argument("log", nargs="?", default=default)
    args = parser.parse_args()

    # Read the figures of the run
    if not os.path.isfile(args.log):
        log(f"FAIL missing input {args.log}")
        return 1
    with open(args.log) as handle:
        text = handle.read()
    log(f"reading {args.log}")
    passed = "BENCH FAIL" not in text and re.search(r"^BENCH PASS$", text, re.MULTILINE)
    figures = {}
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} (\d+)\s*$", text, re.MULTILINE)
        if len(found) != 1:
            log(f"FAIL {len(found)} lines of FIGURE {name}, not one")
            return 1
        figures[name] = int(found[0])
        log(f"{name} {figures[name]}")
    if figures["long_frame_tone_groups"] != TONE_GROUPS:
        log(f"FAIL the frame held {figures['long_frame_tone_groups']} tone groups, not {TONE_GROUPS}")
        return 1

    # Hold the measured frame to the limit, which fails when reached
    cycles = figures["long_frame_cycles"]
    time_us = cycles / (CLOCK_GHZ * 1000.0)
    log(f"{TONE_GROUPS} tone groups took {cycles} cycles, {time_us:.2f} us at {CLOCK_GHZ} GHz; "
        f"{LIMIT_US:.0f} us or more fails")
    if time_us >= LIMIT_US:
        log("FAIL")
        return 1
    if not passed:
        log("FAIL the long-frame run did not pass")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Frame time from the workload run
#
# The workload's frame is extended to 1,000 tone groups at the measured rate:
# cycles = frame_cycles + (1000 - frame_tone_groups) * cycles_per_precoder

import argparse
import os
import re
import sys

CLOCK_GHZ = 1.44
TONE_GROUPS = 1000
LIMIT_US = 180.0
FIGURES = ("cycles_per_precoder", "frame_cycles", "frame_tone_groups")


def log(message):
    print(f"frame_time: {message}", flush=True)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Time of a 1,000-tone-group frame from the workload run")
    workload = os.path.join(root, "build/signoff/jtp/bench/run.test=workload.log")
    parser.add_argument("log", nargs="?", default=workload)
    args = parser.parse_args()

    # Read the figures of a passing run
    if not os.path.isfile(args.log):
        log(f"FAIL missing input {args.log}")
        return 1
    with open(args.log) as handle:
        text = handle.read()
    log(f"reading {args.log}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        log("FAIL the workload run did not pass")
        return 1
    figures = {}
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} (\d+)\s*$", text, re.MULTILINE)
        if len(found) != 1:
            log(f"FAIL {len(found)} lines of FIGURE {name}, not one")
            return 1
        figures[name] = int(found[0])
        log(f"{name} {figures[name]}")
    if figures["frame_tone_groups"] < 2 or figures["cycles_per_precoder"] == 0:
        log("FAIL the workload frame is too short to give a rate")
        return 1

    # Extend the measured frame to 1,000 tone groups
    cycles = figures["frame_cycles"] + (TONE_GROUPS - figures["frame_tone_groups"]) * figures["cycles_per_precoder"]
    time_us = cycles / (CLOCK_GHZ * 1000.0)
    log(f"{TONE_GROUPS} tone groups take {cycles} cycles, {time_us:.2f} us at {CLOCK_GHZ} GHz "
        f"against at most {LIMIT_US:.0f} us")
    if time_us > LIMIT_US:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

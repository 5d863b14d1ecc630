#!/usr/bin/env python3
"""Top-level smoke vectors: CSI beats, commits and the PHY beats that the model expects."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from jtp_ingest import Config  # noqa: E402
from jtp_model import Model, csi_beats  # noqa: E402


def random_channel(rng, scale):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)] for _ in range(8)]


def frame(rng, count, scale=20000, stop=True):
    beats = []
    for index in range(count):
        beats += csi_beats(random_channel(rng, scale), first=index == 0, last=stop and index == count - 1)
    return beats


def build(seed):
    rng = random.Random(seed)
    stream = []
    commits = []

    # one tone group, then a frame that starts after it has left, with every buffer free again
    stream += frame(rng, 1, scale=5000)
    commits.append((len(stream), Config(), True))

    # a frame of three tone groups at the reset configuration
    stream += frame(rng, 3)

    # a tone group cut by an early csi_tlast, then two whole ones
    cut = frame(rng, 3)
    cut[20] = (cut[20][0], True, cut[20][2])
    stream += cut[:21] + cut[64:]

    # wait again, so the buffer that the last frame used is sent before the next one opens
    commits.append((len(stream), Config(), True))

    # beats outside a frame are dropped
    stream += frame(rng, 1)[1:]

    # new settings: peer 2 absent, two inactive columns, a repeated user, small and full-scale users
    commits.append((len(stream), Config(limit=(1 << 20, 1 << 22, 3 << 20, 1 << 26), ap_mask=0xB,
                                        user_map=(0b10111111 << 24) | 0x2AC688 | (3 << 6), passes=2), False))
    stream += frame(rng, 2, scale=300)
    stream += frame(rng, 1, scale=32767)

    # a frame longer than a buffer
    commits.append((len(stream), Config(), False))
    stream += frame(rng, 35, scale=9000)

    # csi_tlast missing on beat 63, then a frame start out of place
    bad = frame(rng, 2)
    bad[63] = (bad[63][0], False, bad[63][2])
    stream += bad[:64] + bad[64:80]
    stream += frame(rng, 2)
    return stream, commits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    stream, commits = build(arguments.seed)
    model = Model()
    pending = list(commits)
    drained = []
    for index, (data, last, user) in enumerate(stream):
        while pending and pending[0][0] == index:
            _, config, drain = pending.pop(0)
            drained.append(len(model.output()) if drain else 0)
            model.commit(config)
        model.beat(data, last, user)
    expected = model.output()

    arguments.directory.mkdir(parents=True, exist_ok=True)
    with open(arguments.directory / "csi.hex", "w") as handle:
        for data, last, user in stream:
            handle.write(f"{(user << 1) | last:01x}{data:016x}\n")
    with open(arguments.directory / "phy.hex", "w") as handle:
        for data, first, last in expected:
            handle.write(f"{(last << 1) | first:01x}{data:016x}\n")
    with open(arguments.directory / "commits.txt", "w") as handle:
        for (index, config, _), wait in zip(commits, drained):
            fields = [index, *config.limit, config.ap_mask, config.user_map, config.passes, wait]
            handle.write(" ".join(f"{value:x}" for value in fields) + "\n")
    with open(arguments.directory / "summary.txt", "w") as handle:
        handle.write(f"{len(stream):x} {len(expected):x} {model.tg_count:x} {model.frame_count:x} {model.status:x}\n")
    print(f"smoke vectors: {len(stream)} CSI beats, {len(commits)} commits, {len(expected)} PHY beats, "
          f"{model.tg_count} tone groups, {model.frame_count} frames, status {model.status:#x}")


if __name__ == "__main__":
    main()

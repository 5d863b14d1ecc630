#!/usr/bin/env python3
"""Jasper-JTP top-level bit-exact model: CSI beats and configuration in, PHY beats out."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import jtp_ingest  # noqa: E402
from jtp_ingest import Config, Ingest, pack_element  # noqa: E402


def phy_beats(weights, first):
    """Return the 64 beats (data, first, last) of one tone group, column by column."""
    beats = []
    for column in range(jtp_ingest.COLUMNS):
        for pair in range(jtp_ingest.ROWS // 2):
            low = pack_element(*weights[column][2 * pair])
            high = pack_element(*weights[column][2 * pair + 1])
            index = column * 8 + pair
            beats.append((low | (high << 32), first and index == 0, index == 63))
    return beats


def precode(tone_group):
    """Return (weights, singular) of one stored tone group."""
    import jtp_qr
    import jtp_scaler

    config = tone_group["config"]
    weights, singular, _ = jtp_qr.solve_tone_group(tone_group["matrix"], tone_group["active"])
    weights = jtp_scaler.scale(weights, config.limit, config.passes, tone_group["active"] & ~singular)
    return weights, singular


class Model:
    """The whole block in transaction order.

    Call commit() when the committed set changes, beat() for every CSI beat taken, and read the
    PHY beats from output() with the status counters.
    """

    def __init__(self, precoder=precode):
        self.ingest = Ingest()
        self.precoder = precoder
        self.done = 0
        self.beats = []
        self.singular = 0
        self.tg_count = 0
        self.frame_count = 0

    def commit(self, config):
        self.ingest.commit(config)

    def beat(self, data, last, user):
        self.ingest.beat(data, last, user)

    def output(self):
        """Process every tone group taken so far and return all PHY beats."""
        for tone_group in self.ingest.tone_groups[self.done:]:
            weights, singular = self.precoder(tone_group)
            self.singular |= singular
            self.beats.extend(phy_beats(weights, tone_group["first"]))
            self.tg_count += 1
            self.frame_count += tone_group["last"]
        self.done = len(self.ingest.tone_groups)
        return self.beats

    @property
    def status(self):
        """STATUS bits that the events so far have set."""
        return self.singular | (0x100 if self.frame_count else 0) | (0x200 if self.ingest.malformed else 0)


def csi_beats(channel, first=True, last=True):
    """Return the 64 CSI beats (data, tlast, tuser) of one tone group.

    channel[user][antenna] is (real, imag) of the channel row that CSI user sends.
    """
    beats = []
    for user in range(jtp_ingest.USERS):
        for pair in range(jtp_ingest.ROWS // 2):
            low = pack_element(*channel[user][2 * pair])
            high = pack_element(*channel[user][2 * pair + 1])
            index = user * 8 + pair
            tuser = (1 if first and index == 0 else 0) | (2 if last and index == 63 else 0)
            beats.append((low | (high << 32), index == 63, tuser))
    return beats


__all__ = ["Config", "Model", "csi_beats", "phy_beats", "precode"]

"""Jasper-JTP ingest, bit-exact model: framing, conjugation, access-point mask, user map and scaling."""

BEATS_PER_TG = 64
BEATS_PER_USER = 8
USERS = 8
COLUMNS = 8
ROWS = 16
MAX_TG_PER_FRAME = 1024
SHIFT_MIN = -3
SHIFT_MAX = 14


class Config:
    """One configuration set as the registers hold it."""

    def __init__(self, limit=(1 << 26,) * 4, ap_mask=0xF, user_map=0xFFFAC688, passes=4):
        self.limit = tuple(limit)
        self.ap_mask = ap_mask
        self.user_map = user_map
        self.passes = passes

    def copy(self):
        return Config(self.limit, self.ap_mask, self.user_map, self.passes)


def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_element(word):
    """Return (real, imag) of a 32-bit element."""
    return to_signed(word), to_signed(word >> 16)


def pack_element(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def conjugate(real, imag):
    """Negate the imaginary part, saturating -32768 to 32767."""
    return real, min(-imag, 32767)


def column_users(user_map):
    """Return the CSI user of each active column, None where inactive or a repeat."""
    users = []
    taken = set()
    for column in range(COLUMNS):
        user = (user_map >> (3 * column)) & 7
        active = (user_map >> (24 + column)) & 1
        if active and user not in taken:
            users.append(user)
            taken.add(user)
        else:
            users.append(None)
    return users


def active_columns(user_map):
    """Return the 8-bit mask of the columns that are filled."""
    return sum(1 << column for column, user in enumerate(column_users(user_map)) if user is not None)


def user_targets(user_map):
    """Return, for each CSI user, its column and whether that column is written as zero.

    A user that no active column names fills the next inactive column, in order, with zeros, so
    every column of a tone group is written exactly once.
    """
    users = column_users(user_map)
    inactive = [column for column, user in enumerate(users) if user is None]
    targets = []
    spare = 0
    for user in range(USERS):
        if user in users:
            targets.append((users.index(user), False))
        else:
            targets.append((inactive[spare], True))
            spare += 1
    return targets


def scale_shift(energy):
    """Return the shift s, -3 to 14, that puts energy * 4^s below 2^30; 0 for zero energy."""
    if energy == 0:
        return 0
    return max(SHIFT_MIN, min(SHIFT_MAX, (30 - energy.bit_length()) // 2))


def shift_part(part, shift):
    return part << shift if shift >= 0 else part >> -shift


def user_column(beats, ap_mask, zero):
    """Return the 16 stored elements (real, imag) of one user's column from its 8 beats."""
    parts = []
    for position, word in enumerate(beats):
        present = (ap_mask >> (position // 2)) & 1
        for half in range(2):
            real, imag = conjugate(*unpack_element(word >> (32 * half)))
            if not present or zero:
                real, imag = 0, 0
            parts.append((real, imag))
    energy = sum(real * real + imag * imag for real, imag in parts)
    shift = scale_shift(energy)
    return [(shift_part(real, shift), shift_part(imag, shift)) for real, imag in parts]


class Ingest:
    """Framing of the CSI stream.

    Feed every taken beat to beat(). Completed tone groups are appended to self.tone_groups as
    dicts with the stored matrix (columns of 16 (real, imag) pairs), the frame's configuration,
    and the flags first (first tone group of its frame) and last (frame ended by csi_tuser[1] or
    by its 1,024th tone group). self.malformed counts framing errors.
    """

    def __init__(self, config=None):
        self.config = (config or Config()).copy()
        self.tone_groups = []
        self.malformed = 0
        self.frame_open = False
        self.frame_config = None
        self.frame_count = 0
        self.position = 0
        self.dropping = False
        self.beats = []

    def commit(self, config):
        """Change the committed set, seen by frames whose first beat comes later."""
        self.config = config.copy()

    def reset(self):
        """Core reset: nothing survives, and beats are dropped until a frame start."""
        self.frame_open = False
        self.position = 0
        self.dropping = False
        self.beats = []
        self.config = Config()

    def _start_frame(self):
        # a frame cut by a new start keeps the tone groups it completed
        self.frame_open = True
        self.frame_config = self.config.copy()
        self.frame_count = 0

    def beat(self, data, last, user):
        frame_start = user & 1
        frame_stop = (user >> 1) & 1

        # frame start, in or out of place
        if frame_start:
            if self.position != 0:
                self.malformed += 1
            self._start_frame()
            self.position = 0
            self.dropping = False
            self.beats = []

        # drop up to the next csi_tlast
        if self.dropping:
            self.position += 1
            if last:
                self.dropping = False
                self.position = 0
            return

        if self.position == 0 and not self.frame_open:
            self.dropping = not last
            self.position = 0 if last else 1
            return

        self.beats.append(data)
        self.position += 1

        # early csi_tlast
        if last and self.position < BEATS_PER_TG:
            self.malformed += 1
            self.position = 0
            self.beats = []
            return

        if self.position < BEATS_PER_TG:
            return

        # beat 63 without csi_tlast
        if not last:
            self.malformed += 1
            self.dropping = True
            self.beats = []
            return

        self._complete(frame_stop)

    def _complete(self, frame_stop):
        config = self.frame_config
        targets = user_targets(config.user_map)
        matrix = [None] * COLUMNS
        for user in range(USERS):
            column, zero = targets[user]
            beats = self.beats[user * BEATS_PER_USER:(user + 1) * BEATS_PER_USER]
            matrix[column] = user_column(beats, config.ap_mask, zero)
        self.frame_count += 1
        ends = bool(frame_stop) or self.frame_count == MAX_TG_PER_FRAME
        if self.frame_count == MAX_TG_PER_FRAME and not frame_stop:
            self.malformed += 1
        self.tone_groups.append({
            "matrix": matrix,
            "config": config,
            "active": active_columns(config.user_map),
            "first": self.frame_count == 1,
            "last": ends,
        })
        self.position = 0
        self.beats = []
        if ends:
            self.frame_open = False

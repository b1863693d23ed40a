"""Bit-accurate reference model of the Trevally-TFM frame and of its port rules.

The frame arithmetic follows the specification's arithmetic section exactly and is
vectorized over modes, pairs and pixels, so a frame takes well under a second. Arrays
of per-pixel results are in beat order (index 32 x + y). Besides the frame, the module
holds what a testbench needs to predict at the ports: the register write rules
(RegisterModel) and the acquisition framing rules (check_framing).

Two readings of the rules are built in. A GATE_START write is judged on its field
(wdata[8:0]), so upper bits are ignored. A beat that carries tuser is first given to a
frame (closing the one being loaded) and then checked for tlast, so a tuser beat with
tlast set starts a frame that is aborted at once with FRAMING_ERROR.
"""

import numpy as np

ELEMENTS = 16
PAIRS = ELEMENTS * ELEMENTS
SAMPLES = 512
BEATS_PER_ASCAN = SAMPLES // 4
GRID = 9
SIZE = 32
PIXELS = SIZE * SIZE
TABLE_WORDS = 256
MODES = ("ds", "hs", "mc")
GATE_WORDS = 255
GATE_LIMIT = 8 * GATE_WORDS
GATE_START_MAX = 256
SUM_BITS = 24

PIXEL_X = np.repeat(np.arange(SIZE), SIZE)
PIXEL_Y = np.tile(np.arange(SIZE), SIZE)


# Delay tables

def table_address(leg, gx, gy):
    return 81 * leg + 9 * gy + gx


def unpack_table(words):
    """192-bit words to leg delays indexed [leg, gy, gx, element]."""
    legs = np.zeros((3, GRID, GRID, ELEMENTS), dtype=np.int64)
    for leg in range(3):
        for gy in range(GRID):
            for gx in range(GRID):
                word = int(words[table_address(leg, gx, gy)])
                for e in range(ELEMENTS):
                    legs[leg, gy, gx, e] = (word >> (12 * e)) & 0xFFF
    return legs


def pack_table(legs):
    """Leg delays [leg, gy, gx, element] to the 256 table words (243..255 zero)."""
    legs = np.asarray(legs, dtype=np.int64)
    if legs.min() < 0 or legs.max() > 0xFFF:
        raise ValueError("leg delay outside 12 bits")
    words = [0] * TABLE_WORDS
    for leg in range(3):
        for gy in range(GRID):
            for gx in range(GRID):
                word = 0
                for e in range(ELEMENTS):
                    word |= int(legs[leg, gy, gx, e]) << (12 * e)
                words[table_address(leg, gx, gy)] = word
    return words


def node_mode_delays(legs):
    """Two-leg delays at the nodes, indexed [mode, pair, gy, gx] (13 bits)."""
    tx = np.arange(PAIRS) // ELEMENTS
    rx = np.arange(PAIRS) % ELEMENTS
    shear, skip, longitudinal = (np.moveaxis(legs[leg], -1, 0) for leg in range(3))
    nodes = np.stack([
        shear[tx] + shear[rx],
        skip[tx] + shear[rx],
        shear[tx] + longitudinal[rx],
    ])
    return nodes


def pixel_delays(nodes):
    """Bilinear pixel delays in eighths of a sample, indexed [mode, pair, pixel]."""
    gx = PIXEL_X // 4
    gy = PIXEL_Y // 4
    wx = PIXEL_X % 4
    wy = PIXEL_Y % 4
    d00 = nodes[:, :, gy, gx]
    d10 = nodes[:, :, gy, gx + 1]
    d01 = nodes[:, :, gy + 1, gx]
    d11 = nodes[:, :, gy + 1, gx + 1]
    acc = ((4 - wx) * (4 - wy) * d00 + wx * (4 - wy) * d10
           + (4 - wx) * wy * d01 + wx * wy * d11)
    return (acc + 8) >> 4


# Accumulation

def gate_offsets(delays, gates):
    return delays - 8 * np.asarray(gates, dtype=np.int64)[:, None, None]


def contributions(ascans, delays, gates):
    """Interpolated sample of every mode, pair and pixel (zero outside the gate)."""
    ascans = np.asarray(ascans, dtype=np.int64)
    gates = np.asarray(gates, dtype=np.int64)
    offsets = gate_offsets(delays, gates)
    inside = (offsets >= 0) & (offsets < GATE_LIMIT)
    safe = np.where(inside, offsets, 0)
    index = gates[:, None, None] + (safe >> 3)
    fraction = safe & 7
    pair = np.arange(PAIRS)[None, :, None]
    s0 = ascans[pair, index]
    s1 = ascans[pair, index + 1]
    value = s0 + ((fraction * (s1 - s0)) >> 3)
    return np.where(inside, value, 0), offsets


def mode_sums(ascans, words, gates):
    """24-bit sums indexed [mode, pixel], plus the gate offsets [mode, pair, pixel]."""
    delays = pixel_delays(node_mode_delays(unpack_table(words)))
    values, offsets = contributions(ascans, delays, gates)
    sums = values.sum(axis=1)
    limit = 1 << (SUM_BITS - 1)
    assert sums.min() >= -limit and sums.max() < limit
    return sums, offsets


# Fusion

def saturate16(value):
    return np.clip(value, -32768, 32767)


def fuse(sums, gains, threshold):
    gains = np.asarray(gains, dtype=np.int64)
    scaled = saturate16((sums * gains[:, None]) >> 12)
    magnitude = np.abs(scaled)

    # np.argmax keeps the first maximum, which gives ds over hs over mc
    winner = np.argmax(magnitude, axis=0)
    fused = scaled[winner, np.arange(PIXELS)]

    ds = scaled[0]
    mc = scaled[2]
    candidate = ((np.abs(ds) > threshold) & (np.abs(mc) > threshold)
                 & (((ds < 0) & (mc > 0)) | ((ds > 0) & (mc < 0))))

    flags = candidate.reshape(SIZE, SIZE)
    column_any = flags.any(axis=1)
    first = np.where(column_any, np.argmax(flags, axis=1), 0)
    last = np.where(column_any, SIZE - 1 - np.argmax(flags[:, ::-1], axis=1), 0)

    beats = (fused & 0xFFFF) | (winner << 16) | (candidate.astype(np.int64) << 18)
    column_end = PIXEL_Y == SIZE - 1
    report = ((column_any.astype(np.int64) << 19) | (first << 20) | (last << 25))
    beats = beats | np.where(column_end, report[PIXEL_X], 0)

    return {
        "scaled": scaled,
        "fused": fused,
        "winner": winner,
        "candidate": candidate,
        "column_any": column_any,
        "first_row": first,
        "last_row": last,
        "beats": beats.astype(np.uint32),
    }


def frame(ascans, words, gates, gains, threshold):
    """Output beats of one frame with the sums and gate offsets behind them."""
    sums, offsets = mode_sums(ascans, words, gates)
    result = fuse(sums, gains, threshold)
    result["sums"] = sums
    result["offsets"] = offsets
    return result


# Acquisition beats

def ascans_to_beats(ascans):
    """acq_tdata of beat 128 k + b, sample 4 b in bits 15:0."""
    samples = np.asarray(ascans, dtype=np.int64).reshape(PAIRS * BEATS_PER_ASCAN, 4) & 0xFFFF
    beats = np.zeros(PAIRS * BEATS_PER_ASCAN, dtype=np.uint64)
    for lane in range(4):
        beats |= samples[:, lane].astype(np.uint64) << np.uint64(16 * lane)
    return beats


def beats_to_ascans(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    lanes = [(beats >> np.uint64(16 * lane)) & np.uint64(0xFFFF) for lane in range(4)]
    samples = np.stack(lanes, axis=1).astype(np.int64)
    samples = np.where(samples >= 0x8000, samples - 0x10000, samples)
    return samples.reshape(PAIRS, SAMPLES)


# Framing

def check_framing(beats, run=True, abort_before=()):
    """Frames formed by a stream of (tuser, tlast) beats.

    Returns (frames, framing_errors, stalled_at). Each frame is a dict with the index of
    its tuser beat, the index of the last beat taken into it and its fate: "complete",
    "framing_error" or "abort". With run false the first tuser beat that would open a
    frame stays at the FIFO head, and stalled_at is its index. abort_before holds beat
    indices in front of which CTRL.ABORT takes effect.
    """
    frames = []
    errors = 0
    current = None
    position = 0
    aborts = set(abort_before)

    def close(fate, last):
        nonlocal current
        current["last"] = last
        current["fate"] = fate
        frames.append(current)
        current = None

    for index, (tuser, tlast) in enumerate(beats):
        if index in aborts and current is not None:
            close("abort", index - 1)

        # tuser closes the frame being loaded and opens the next one
        if tuser:
            if current is not None:
                close("framing_error", index - 1)
                errors += 1
            if not run:
                return frames, errors, index
            current = {"first": index}
            position = 0
        elif current is None:
            continue

        # tlast exactly on beat 127 of every A-scan
        if bool(tlast) != (position % BEATS_PER_ASCAN == BEATS_PER_ASCAN - 1):
            close("framing_error", index - 1)
            errors += 1
            continue

        position += 1
        if position == PAIRS * BEATS_PER_ASCAN:
            close("complete", index)

    return frames, errors, None


def frame_beats():
    """(tuser, tlast) of the 32,768 beats of one well-formed frame."""
    index = np.arange(PAIRS * BEATS_PER_ASCAN)
    tuser = index == 0
    tlast = index % BEATS_PER_ASCAN == BEATS_PER_ASCAN - 1
    return list(zip(tuser, tlast))


# Register port

ID = 0x000
CTRL = 0x004
STATUS = 0x008
GATE_START = (0x010, 0x014, 0x018)
GAIN = (0x020, 0x024, 0x028)
THRESHOLD = 0x02C
TABLE_ADDR = 0x030
TABLE_DATA = tuple(0x040 + 4 * j for j in range(6))

FRAME_DONE = 1 << 1
FRAMING_ERROR = 1 << 2
ACQ_RESET = 1 << 3
WRITE_REJECTED = 1 << 4
STICKY = FRAME_DONE | FRAMING_ERROR | ACQ_RESET | WRITE_REJECTED


class RegisterModel:
    """Register contents and write outcomes, with BUSY supplied by the caller."""

    def __init__(self, pixel_lanes=2):
        self.pixel_lanes = pixel_lanes
        self.table = [0] * TABLE_WORDS
        self.reset()

    def reset(self):
        """Core reset: every register cleared, table contents kept."""
        self.run = 0
        self.interrupt_enable = 0
        self.status = 0
        self.frame_count = 0
        self.gates = [0, 0, 0]
        self.gains = [0x1000, 0x1000, 0x1000]
        self.threshold = 0xFFFF
        self.table_addr = 0
        self.staged = [0] * 5
        self.written = 0
        self.abort_requested = False

    @property
    def irq(self):
        return int(bool((self.status >> 1) & (self.interrupt_enable >> 8) & 0xF))

    def read(self, addr, busy=False):
        addr &= 0xFFFC
        locked = self.run or busy
        if addr == ID:
            return 0x54464D00 + self.pixel_lanes
        if addr == CTRL:
            return self.run | self.interrupt_enable
        if addr == STATUS:
            return int(bool(busy)) | self.status | ((self.frame_count & 0xFFFF) << 16)
        if addr in GATE_START:
            return self.gates[GATE_START.index(addr)]
        if addr in GAIN:
            return self.gains[GAIN.index(addr)]
        if addr == THRESHOLD:
            return self.threshold
        if addr == TABLE_ADDR:
            return self.table_addr
        if addr in TABLE_DATA:
            if locked:
                return 0
            j = TABLE_DATA.index(addr)
            return (self.table[self.table_addr] >> (32 * j)) & 0xFFFFFFFF
        return 0

    def write(self, addr, data, busy=False):
        """Apply one write; returns "performed", "rejected" or "ignored"."""
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        locked = self.run or busy

        # always performed
        if addr == CTRL:
            self.run = data & 1
            self.interrupt_enable = data & 0xF00
            self.abort_requested = bool(data & 2)
            return "performed"
        if addr == STATUS:
            self.status &= ~(data & STICKY)
            return "performed"
        if addr == TABLE_ADDR:
            self.table_addr = data & 0xFF
            return "performed"

        # settings and table window
        settings = GATE_START + GAIN + (THRESHOLD,) + TABLE_DATA
        if addr not in settings:
            return "ignored"
        if locked:
            return self._reject()
        if addr in GATE_START:
            if (data & 0x1FF) > GATE_START_MAX:
                return self._reject()
            self.gates[GATE_START.index(addr)] = data & 0x1FF
        elif addr in GAIN:
            self.gains[GAIN.index(addr)] = data & 0xFFFF
        elif addr == THRESHOLD:
            self.threshold = data & 0xFFFF
        else:
            j = TABLE_DATA.index(addr)
            if j < 5:
                self.staged[j] = data
                self.written |= 1 << j
            elif self.written != 0x1F:
                return self._reject()
            else:
                word = data << 160
                for slice_index, value in enumerate(self.staged):
                    word |= value << (32 * slice_index)
                self.table[self.table_addr] = word
                self.table_addr = (self.table_addr + 1) & 0xFF
                self.written = 0
        return "performed"

    def _reject(self):
        self.status |= WRITE_REJECTED
        return "rejected"

"""Hand-worked checks of the reference model (pytest, or run directly)."""

from pathlib import Path

import numpy as np

import tfm_model as model


def pixel(x, y):
    return 32 * x + y


def blank_nodes():
    return np.zeros((3, model.PAIRS, model.GRID, model.GRID), dtype=np.int64)


def blank_sums():
    return np.zeros((3, model.PIXELS), dtype=np.int64)


# Delay interpolation

def test_half_rounds_up():
    nodes = blank_nodes()
    nodes[0, 0, 0, 0] = 2
    nodes[0, 0, 0, 1] = 3
    delays = model.pixel_delays(nodes)

    # wx = 2, wy = 0 gives acc = 8 (2 + 3) = 40, so d = 2.5 rounded up
    assert delays[0, 0, pixel(2, 0)] == 3

    # wx = 1, wy = 0 gives acc = 12 x 2 + 4 x 3 = 36, so d = 2.25 rounded down
    assert delays[0, 0, pixel(1, 0)] == 2


def test_half_rounds_up_in_both_axes():
    nodes = blank_nodes()
    nodes[1, 5, 1, 1] = 8
    delays = model.pixel_delays(nodes)

    # D11 carries weight wx wy, so acc = 8 at (1, 1) and 24 at (3, 1) are halves
    assert delays[1, 5, pixel(1, 1)] == 1
    assert delays[1, 5, pixel(3, 1)] == 2
    assert delays[1, 5, pixel(2, 2)] == 2


def test_node_pixels_take_the_node_value():
    nodes = blank_nodes()
    nodes[2, 7, 3, 4] = 8190
    delays = model.pixel_delays(nodes)
    assert delays[2, 7, pixel(16, 12)] == 8190
    assert delays[2, 7, pixel(17, 12)] == (12 * 8190 + 8) >> 4


def test_mode_delays_from_legs():
    legs = np.zeros((3, model.GRID, model.GRID, model.ELEMENTS), dtype=np.int64)
    legs[0, 0, 0, 2] = 100
    legs[0, 0, 0, 5] = 7
    legs[1, 0, 0, 2] = 4000
    legs[2, 0, 0, 5] = 30
    nodes = model.node_mode_delays(legs)
    pair = 16 * 2 + 5
    assert nodes[0, pair, 0, 0] == 107
    assert nodes[1, pair, 0, 0] == 4007
    assert nodes[2, pair, 0, 0] == 130


def test_table_words_round_trip():
    generator = np.random.default_rng(7)
    legs = generator.integers(0, 4096, size=(3, model.GRID, model.GRID, model.ELEMENTS))
    words = model.pack_table(legs)
    assert np.array_equal(model.unpack_table(words), legs)
    assert words[81 * 2 + 9 * 8 + 8] >> 180 == legs[2, 8, 8, 15]
    assert all(word == 0 for word in words[243:])


# Gate and sample interpolation

def run_contribution(samples, delay, gate):
    ascans = np.zeros((model.PAIRS, model.SAMPLES), dtype=np.int64)
    ascans[3, :len(samples)] = samples
    delays = np.full((3, model.PAIRS, model.PIXELS), -1, dtype=np.int64)
    delays[0, 3, 0] = delay
    values, _ = model.contributions(ascans, delays, (gate, 0, 0))
    return values[0, 3, 0]


def test_floor_shift_on_a_falling_edge():
    # 3 (3 - 10) = -21 and -21 >>> 3 = -3, where truncation would give -2
    assert run_contribution([10, 3], 3, 0) == 7
    assert run_contribution([3, 10], 3, 0) == 5
    assert run_contribution([-32768, 32767], 7, 0) == -32768 + ((7 * 65535) >> 3)
    assert run_contribution([32767, -32768], 1, 0) == 32767 - 8192


def test_gate_limits():
    samples = np.arange(model.SAMPLES) * 3
    assert run_contribution(samples, 8 * 256, 256) == 3 * 256
    assert run_contribution(samples, 8 * 256 + 2039, 256) == 3 * 510 + (7 * 3 >> 3)
    assert run_contribution(samples, 8 * 256 + 2040, 256) == 0
    assert run_contribution(samples, 8 * 256 - 1, 256) == 0


# Fusion

def test_scaling_floors_and_saturates():
    sums = blank_sums()
    sums[0, :6] = [-1, (1 << 23) - 1, -(1 << 23), 32767, -32769, 4095]
    gains = (1, 0xFFFF, 0)
    result = model.fuse(sums, (0x1000, 0, 0), 0xFFFF)
    assert list(result["scaled"][0, :6]) == [-1, 32767, -32768, 32767, -32768, 4095]
    sums[0, :2] = [-1, (1 << 23) - 1]
    result = model.fuse(sums, gains, 0xFFFF)
    assert list(result["scaled"][0, :2]) == [-1, 2047]
    sums[1, :2] = [-(1 << 23), 2048]
    result = model.fuse(sums, gains, 0xFFFF)
    assert list(result["scaled"][1, :2]) == [-32768, 32767]


def test_ties_prefer_ds_then_hs():
    sums = blank_sums()
    sums[:, 0] = [100, -100, 100]
    sums[:, 1] = [50, 100, -100]
    sums[:, 2] = [32767, 0, -32768]
    sums[:, 3] = [0, 0, 0]
    result = model.fuse(sums, (0x1000, 0x1000, 0x1000), 0xFFFF)
    assert list(result["winner"][:4]) == [0, 1, 2, 0]
    assert list(result["fused"][:4]) == [100, 100, -32768, 0]
    assert result["beats"][1] == (100 | 1 << 16)
    assert result["beats"][2] == (0x8000 | 2 << 16)


def test_candidate_needs_opposite_signs_above_threshold():
    sums = blank_sums()
    pairs = [(11, -11), (-11, 11), (10, -11), (11, 11), (0, -11), (-11, -11)]
    for index, (ds, mc) in enumerate(pairs):
        sums[0, index] = ds
        sums[2, index] = mc
    result = model.fuse(sums, (0x1000, 0x1000, 0x1000), 10)
    assert list(result["candidate"][:6]) == [True, True, False, False, False, False]

    sums = blank_sums()
    sums[0, :3] = [1, 0, -1]
    sums[2, :3] = [-1, -1, 1]
    result = model.fuse(sums, (0x1000, 0x1000, 0x1000), 0)
    assert list(result["candidate"][:3]) == [True, False, True]


def test_column_report():
    sums = blank_sums()
    for row in (5, 9, 20):
        sums[0, pixel(3, row)] = 500
        sums[2, pixel(3, row)] = -500
    result = model.fuse(sums, (0x1000, 0x1000, 0x1000), 100)
    beats = result["beats"]
    assert beats[pixel(3, 31)] == (1 << 19) | (5 << 20) | (20 << 25)
    assert beats[pixel(3, 5)] == (500 | 1 << 18)
    assert all(beats[pixel(x, 31)] == 0 for x in range(model.SIZE) if x != 3)


# Committed case against a plain reading of the arithmetic

def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def scalar_beat(words, samples, settings, x, y):
    """One pixel's beat without numpy, column report left out."""
    gates, gains, threshold = settings[2:5], settings[5:8], settings[8]
    scaled = []
    for mode in range(3):
        total = 0
        for pair in range(model.PAIRS):
            tx, rx = divmod(pair, 16)
            corner = []
            for gx, gy in ((x // 4, y // 4), (x // 4 + 1, y // 4),
                           (x // 4, y // 4 + 1), (x // 4 + 1, y // 4 + 1)):
                leg = [(words[81 * n + 9 * gy + gx] >> (12 * e)) & 0xFFF
                       for n, e in ((0, tx), (0, rx), (1, tx), (2, rx))]
                corner.append((leg[0] + leg[1], leg[2] + leg[1], leg[0] + leg[3])[mode])
            wx, wy = x % 4, y % 4
            acc = ((4 - wx) * (4 - wy) * corner[0] + wx * (4 - wy) * corner[1]
                   + (4 - wx) * wy * corner[2] + wx * wy * corner[3])
            offset = ((acc + 8) >> 4) - 8 * gates[mode]
            if 0 <= offset < 2040:
                s0 = samples[pair][gates[mode] + (offset >> 3)]
                s1 = samples[pair][gates[mode] + (offset >> 3) + 1]
                total += s0 + (((offset & 7) * (s1 - s0)) >> 3)
        scaled.append(max(-32768, min(32767, (total * gains[mode]) >> 12)))
    winner = max(range(3), key=lambda mode: (abs(scaled[mode]), -mode))
    ds, mc = scaled[0], scaled[2]
    candidate = abs(ds) > threshold and abs(mc) > threshold and ds * mc < 0
    return (scaled[winner] & 0xFFFF) | (winner << 16) | (int(candidate) << 18)


def test_nominal_case_files():
    root = Path(__file__).resolve().parent.parent / "tests" / "cases"
    settings = read_hex(root / "nominal" / "settings.hex")
    words = read_hex(root / "stimuli" / f"table_{settings[1]}.hex")
    beats = read_hex(root / "stimuli" / f"ascan_{settings[0]}.hex")
    samples = model.beats_to_ascans(np.array(beats, dtype=np.uint64)).tolist()
    expected = read_hex(root / "nominal" / "expected.hex")
    for x, y in ((0, 0), (8, 6), (16, 12), (17, 20), (31, 30), (5, 27)):
        assert expected[pixel(x, y)] == scalar_beat(words, samples, settings, x, y), (x, y)


# Streams

def test_acquisition_beats_round_trip():
    samples = (np.arange(model.PAIRS * model.SAMPLES) * 37 % 65536 - 32768).reshape(
        model.PAIRS, model.SAMPLES)
    beats = model.ascans_to_beats(samples)
    assert int(beats[1]) & 0xFFFF == samples[0, 4] & 0xFFFF
    assert int(beats[128]) >> 48 == samples[1, 3] & 0xFFFF
    assert np.array_equal(model.beats_to_ascans(beats), samples)


def test_framing():
    good = model.frame_beats()
    frames, errors, stall = model.check_framing(good + good)
    assert [frame["fate"] for frame in frames] == ["complete", "complete"]
    assert errors == 0 and stall is None

    # tlast missing on beat 127 of pair 3, then beats dropped until the next tuser
    broken = list(good)
    broken[3 * 128 + 127] = (False, False)
    frames, errors, _ = model.check_framing(broken + good)
    assert [frame["fate"] for frame in frames] == ["framing_error", "complete"]
    assert frames[0]["last"] == 3 * 128 + 126
    assert frames[1]["first"] == len(good)
    assert errors == 1

    # a tuser in mid-frame closes the old frame and opens a new one
    frames, errors, _ = model.check_framing(good[:1000] + good)
    assert [frame["fate"] for frame in frames] == ["framing_error", "complete"]
    assert frames[1]["first"] == 1000

    frames, errors, stall = model.check_framing(good, run=False)
    assert frames == [] and stall == 0

    frames, errors, _ = model.check_framing(good, abort_before={500})
    assert [frame["fate"] for frame in frames] == ["abort"] and errors == 0


# Register rules

def test_register_write_rules():
    registers = model.RegisterModel()
    assert registers.read(model.ID) == 0x54464D02
    assert registers.write(model.GATE_START[0], 256) == "performed"
    assert registers.write(model.GATE_START[0], 257) == "rejected"
    assert registers.read(model.GATE_START[0]) == 256
    assert registers.read(model.STATUS) == model.WRITE_REJECTED
    registers.write(model.STATUS, model.WRITE_REJECTED)
    assert registers.read(model.STATUS) == 0

    assert registers.write(model.GAIN[1], 0x1234, busy=True) == "rejected"
    registers.write(model.CTRL, 1)
    assert registers.write(model.THRESHOLD, 5) == "rejected"
    assert registers.write(model.TABLE_ADDR, 255) == "performed"
    registers.write(model.CTRL, 0)
    assert registers.read(model.GAIN[1]) == 0x1000
    assert registers.read(model.THRESHOLD) == 0xFFFF


def test_table_window():
    registers = model.RegisterModel()
    registers.write(model.TABLE_ADDR, 255)
    for j in range(4):
        registers.write(model.TABLE_DATA[j], j + 1)
    assert registers.write(model.TABLE_DATA[5], 6) == "rejected"
    registers.write(model.TABLE_DATA[4], 5)
    assert registers.write(model.TABLE_DATA[5], 6) == "performed"
    assert registers.read(model.TABLE_ADDR) == 0
    registers.write(model.TABLE_ADDR, 255)
    assert [registers.read(address) for address in model.TABLE_DATA] == [1, 2, 3, 4, 5, 6]
    assert registers.read(model.TABLE_DATA[2], busy=True) == 0
    assert registers.write(model.TABLE_DATA[5], 6) == "rejected"


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    raise SystemExit(1 if failed else 0)

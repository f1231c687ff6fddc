# Estimator tests

import math

import numpy as np
import pytest

from model import correlator, estimator
from model.estimator import (FLAG_CODE_ZERO, FLAG_EDGE_TAP, FLAG_FREQUENCY_ZERO, FLAG_HISTORY_MISSING,
                             FLAG_SATURATION, FLAG_SIGN_MISSING, FLAG_VALID, FLAG_WINDOW_INCOMPLETE,
                             FrequencyHistory, cordic, estimate, unpack_record)


# CORDIC
BIN_LIMIT = 21722  # largest bin magnitude the FFT can give

def angle_error(x, y):
    angle, _ = cordic(x, y)
    exact = math.atan2(y, x) / (2 * math.pi) * 65536
    return abs((angle - exact + 32768) % 65536 - 32768)


def check_angle_bound(function, smallest, bound, count=4000):
    rng = np.random.default_rng(smallest)
    worst = 0.0
    for _ in range(count):
        magnitude = rng.uniform(smallest, BIN_LIMIT)
        theta = rng.uniform(0, 2 * math.pi)
        x, y = round(magnitude * math.cos(theta)), round(magnitude * math.sin(theta))
        worst = max(worst, function(x, y))
    print(f"  |v| >= {smallest}: worst angle error {worst:.2f} x 2^-16 cycle")
    assert worst <= bound, f"angle error {worst} above {bound}"


# Bounds measured on this CORDIC: the shifts truncate, so small vectors lose accuracy
@pytest.mark.parametrize("smallest, bound", [(1024, 4), (256, 12), (64, 24), (16, 100)])
def test_cordic_angle_bound(smallest, bound, rejects):
    check_angle_bound(angle_error, smallest, bound)
    table = list(estimator.CORDIC_ANGLES)

    def wrong_table(x, y):
        estimator.CORDIC_ANGLES = tuple(table[:3] + [table[3] + 200] + table[4:])
        try:
            return angle_error(x, y)
        finally:
            estimator.CORDIC_ANGLES = tuple(table)
    rejects(check_angle_bound, wrong_table, smallest, bound, 500)


def check_table(table):
    expected = [round(math.atan(2.0 ** -step) / (2 * math.pi) * 65536) for step in range(15)]
    assert list(table) == expected


def test_cordic_table_and_gain(rejects):
    check_table(estimator.CORDIC_ANGLES)
    rejects(check_table, estimator.CORDIC_ANGLES[:-1] + (2,))
    _, magnitude = cordic(20000, 0)
    assert abs(magnitude / (20000 * estimator.CORDIC_PRESCALE) - 1.6467602) < 1e-3
    assert cordic(-1000, 0)[0] == 32768 + cordic(1000, 0)[0]


# Divides
def check_divides():
    assert estimator.interpolate(10, 100, 30) == (estimator.truncating_divide(20 * 32768, 320), False)
    assert estimator.interpolate(30, 100, 10) == (-2048, False)
    assert estimator.interpolate(7, 100, 0) == (-594, False)
    assert estimator.interpolate(5, 5, 5) == (0, True)
    assert estimator.interpolate(0, 100, 100) == (16384, False)
    assert estimator.code_ratio(0, 50) == (32767, False)
    assert estimator.code_ratio(50, 0) == (-32767, False)
    assert estimator.code_ratio(3, 1) == (-16384, False)
    assert estimator.code_ratio(2, 1) == (-10922, False)
    assert estimator.code_ratio(0, 0) == (0, True)


def test_divides_truncate_toward_zero(rejects):
    check_divides()
    print("  -7*32768/386 gives -594 (floor would give -595)")
    saved = estimator.truncating_divide
    estimator.truncating_divide = lambda numerator, denominator: numerator // denominator
    try:
        rejects(check_divides)
    finally:
        estimator.truncating_divide = saved


# Record packing
def sample_fields(rng):
    return {
        "channel": int(rng.integers(0, 48)), "flags": int(rng.integers(0, 2048)),
        "epoch_count": int(rng.integers(0, 5242880)), "set_number": int(rng.integers(0, 16)),
        "arming_number": int(rng.integers(0, 16)), "timestamp": int(rng.integers(0, 1 << 48)),
        "restart_count": int(rng.integers(0, 1 << 16)), "frequency": int(rng.integers(-(1 << 23), 1 << 23)),
        "phase": int(rng.integers(0, 65536)), "tap": int(rng.integers(0, 7)), "segment": int(rng.integers(0, 16)),
        "code_ratio": int(rng.integers(-32767, 32768)), "bin": int(rng.integers(0, 512)),
        "power": int(rng.integers(0, 1 << 36)), "cn0": int(rng.integers(0, 1 << 16)),
        "residual": int(rng.integers(-32768, 32768)),
    }


def check_round_trip(fields, record):
    back = unpack_record(record)
    for key, value in fields.items():
        if key == "power":
            assert back["power_high"] == value >> 4
        else:
            assert back[key] == value, f"{key}: {back[key]} != {value}"


def test_record_round_trip(rejects):
    rng = np.random.default_rng(3)
    for _ in range(200):
        fields = sample_fields(rng)
        check_round_trip(fields, estimator.pack_record(fields))
    fields = sample_fields(rng)
    record = bytearray(estimator.pack_record(fields))
    assert record[0] == 2 and len(record) == 36
    record[17] ^= 0x10
    rejects(check_round_trip, fields, bytes(record))
    record = bytearray(estimator.pack_record(fields))
    record[35] ^= 0x01
    rejects(check_round_trip, fields, bytes(record))
    record = bytearray(estimator.pack_record(fields))
    record[2] |= 0x08
    with pytest.raises(ValueError):
        unpack_record(bytes(record))
    print("  flag bit 11 set is refused")


def check_layout(record, expected):
    assert record.hex() == expected


def test_record_layout_and_datagram(rejects):
    fields = {"channel": 0x2F, "flags": 0x0581, "epoch_count": 0x7FFFFF, "set_number": 0xA, "arming_number": 0x5,
              "timestamp": 0x0123456789AB, "restart_count": 0xBEEF, "frequency": -2, "phase": 0x1234, "tap": 6,
              "segment": 0x13, "code_ratio": -1, "bin": 0x1FF, "power": 0xFEDCBA987, "cn0": 0xA55A,
              "residual": -3}
    record = estimator.pack_record(fields)
    expected = ("022f0581" "ffffff4a" "0123456789ab" "beef" "fffffffe" "1234" "06" "03" "ffff" "01ff" "fedcba98"
                "a55a" "fffd")
    check_layout(record, expected)
    rejects(check_layout, estimator.pack_record(dict(fields, segment=0x14)), expected)
    rejects(check_layout, estimator.pack_record(dict(fields, residual=3)), expected)
    datagram = estimator.measurement_datagram(record, 0x10002, 0x30004)
    assert datagram[:8].hex() == "4d53000200040000" and datagram[8:] == record


# Window check and whole estimate
def tone_window(rng, epoch_count=1000, amplitude=3000.0, bin_offset=5.3, tap_profile=(0, 0.2, 0.6, 1.0, 0.6, 0.2, 0),
                noise=30.0, arming=3):
    words = np.zeros((60, 8), dtype=np.int64)
    for index in range(60):
        phase = 2 * math.pi * bin_offset * index / 512 + 0.4
        for tap, weight in enumerate(tap_profile):
            x = round(amplitude * weight * math.cos(phase) + rng.normal(0, noise))
            y = round(amplitude * weight * math.sin(phase) + rng.normal(0, noise))
            words[index, tap] = correlator.tap_word(x, y)
        words[index, 7] = correlator.metadata_word((epoch_count - 59 + index) % 5242880, arming, 0, 1, 0, 0, 2)
    return words


def event_for(epoch_count=1000, wrapped=0, segment=50, frequency=0x01000000):
    return {"slot": 3, "position": epoch_count % 80, "epoch_count": epoch_count, "wrapped": wrapped,
            "segment": segment, "frequency": frequency, "timestamp": 123456}


def full_history(segment=50, frequency=0x01000000):
    history = FrequencyHistory()
    history.push(segment - 2, frequency)
    history.push(segment - 1, frequency)
    return history


def flags_of(words, event=None, history=None):
    record = estimate(words, event or event_for(), history or full_history(), channel=15)
    return unpack_record(record)


def corrupt(words, index, **changes):
    fields = correlator.unpack_metadata(int(words[index, 7]))
    fields.update(changes)
    words = words.copy()
    words[index, 7] = correlator.metadata_word(fields["count"], fields["arming_number"], fields["sign"],
                                               fields["sign_valid"], fields["saturation"], fields["partial"],
                                               fields["set_number"])
    return words


# Flag bits 0 to 7, which the slip and C/N0 rules leave alone
WINDOW_FLAGS = 0xFF


def check_flags(fields, expected):
    flags = fields["flags"] & WINDOW_FLAGS
    assert flags == expected, f"flags {flags:#06x}, expected {expected:#06x}"


def zero_taps(words, taps):
    words = words.copy()
    for tap in taps:
        words[:, tap] = 0
    return words


CASES = {
    "valid": (lambda w: w, {}, FLAG_VALID),
    "early epoch count": (lambda w: w, {"event": event_for(epoch_count=58)}, FLAG_WINDOW_INCOMPLETE),
    "wrong epoch count": (lambda w: corrupt(w, 10, count=5), {}, FLAG_WINDOW_INCOMPLETE),
    "other arming": (lambda w: corrupt(w, 0, arming_number=2), {}, FLAG_WINDOW_INCOMPLETE),
    "partial epoch": (lambda w: corrupt(w, 30, partial=1), {}, FLAG_WINDOW_INCOMPLETE),
    "sign missing": (lambda w: corrupt(w, 59, sign_valid=0), {}, FLAG_SIGN_MISSING),
    "history missing": (lambda w: w, {"history": FrequencyHistory()}, FLAG_HISTORY_MISSING),
    "saturation": (lambda w: corrupt(w, 7, saturation=1), {}, FLAG_VALID | FLAG_SATURATION),
    "edge tap": (lambda w: zero_taps(w, (1, 2, 3, 4, 5, 6)), {}, FLAG_VALID | FLAG_EDGE_TAP),
    "code zero denominator": (lambda w: zero_taps(w, (0, 1, 2, 4, 5, 6)), {}, FLAG_CODE_ZERO),
    "frequency zero denominator": (lambda w: zero_taps(w, range(7)), {}, FLAG_EDGE_TAP | FLAG_FREQUENCY_ZERO),
}


@pytest.mark.parametrize("name", list(CASES))
def test_window_flags(name, rejects):
    rng = np.random.default_rng(11)
    change, arguments, expected = CASES[name]
    words = change(tone_window(rng))
    fields = flags_of(words, **arguments)
    print(f"  {name}: flags {fields['flags']:#06x}")
    check_flags(fields, expected)
    if name != "valid":
        rejects(check_flags, flags_of(tone_window(np.random.default_rng(11))), expected)
    else:
        rejects(check_flags, flags_of(corrupt(words, 3, partial=1)), expected)


def test_wrapped_window_is_complete(rejects):
    rng = np.random.default_rng(4)
    words = tone_window(rng, epoch_count=5242880 + 20)
    fields = flags_of(words, event=event_for(epoch_count=20, wrapped=1))
    check_flags(fields, FLAG_VALID)
    rejects(check_flags, flags_of(words, event=event_for(epoch_count=20, wrapped=0)), FLAG_VALID)


def check_tone(fields, bin_offset, tap):
    frequency = fields["frequency"] / 32768
    assert fields["tap"] == tap
    assert abs(frequency - bin_offset) < 0.1, f"frequency {frequency} bins"


def test_tone_estimate(rejects):
    rng = np.random.default_rng(8)
    fields = flags_of(tone_window(rng, bin_offset=-7.3))
    print(f"  tone at -7.3 bins: {fields['frequency'] / 32768:.3f} bins, tap {fields['tap']}, "
          f"ratio {fields['code_ratio']}")
    check_tone(fields, -7.3, 3)
    assert abs(fields["code_ratio"]) < 1000
    rejects(check_tone, fields, -7.8, 3)


def test_wipe_phases(rejects):
    steps = estimator.frequency_steps(0x01000010, (0x01000000, 0x01000008))
    assert steps == [(16 * 16368) % (1 << 32), (8 * 16368) % (1 << 32), 0]
    phases = estimator.wipe_phases(steps)
    assert phases[59] == 0 and phases[40] == 0
    assert phases[39] == 0 and phases[38] == (-(8 * 16368)) % (1 << 32)
    assert phases[19] == (-(20 * 8 * 16368)) % (1 << 32)
    assert phases[0] == (-(20 * 8 * 16368 + 19 * 16 * 16368)) % (1 << 32)

    def check_missing(values):
        assert estimator.frequency_steps(0x01000010, values)[0] == 0
    check_missing((None, 0x01000008))
    rejects(check_missing, (0x01000000, 0x01000008))


# Wipe clamp flag
def test_wipe_clamp_sets_saturation():
    dumps = np.zeros((60, 7, 2), dtype=np.int64)
    indices = np.full(60, 128, dtype=np.int64)
    negatives = np.zeros(60, dtype=bool)
    assert not estimator.wipe_clamped(dumps, indices, negatives)
    dumps[17, 3] = (100000, 100000)
    print("  dump (100000, 100000) at 45 degrees clamps")
    assert estimator.wipe_clamped(dumps, indices, negatives)
    dumps[17, 3] = (90000, 0)
    assert not estimator.wipe_clamped(dumps, indices, negatives)

# Carrier-to-noise estimate tests

import math

import numpy as np

from model import estimator
from model.estimator import FLAG_CN0_RANGE, carrier_to_noise, log2_fixed, vertex_power

from test_estimator import flags_of, tone_window


# Logarithm
def check_log_table(table):
    expected = [round(256 * (math.log2(1 + (8 * j + 4) / 256) - (8 * j + 4) / 256)) for j in range(32)]
    assert list(table) == expected, "log correction table"


def test_log_table(rejects):
    check_log_table(estimator.LOG_CORRECTION)
    print("  32 corrections match round(256*(log2(1 + m) - m)) at the middle of each eighth-step")
    rejects(check_log_table, estimator.LOG_CORRECTION[:9] + (21,) + estimator.LOG_CORRECTION[10:])


# Hand-worked L(x): octave edges, the largest fraction, a midpoint and truncated low bits
LOG_VALUES = {
    1: 2, 2: 258, 3: 406, 255: 2047, 256: 2050, 257: 2051,
    (1 << 20) + (1 << 12) - 1: 5122, (1 << 20) + (1 << 12): 5123, 3 << 44: 11670, (1 << 46) - 1: 11776,
}


def check_log_values(function):
    for value, expected in LOG_VALUES.items():
        assert function(value) == expected, f"L({value}) = {function(value)}, expected {expected}"


def test_log_values(rejects):
    check_log_values(log2_fixed)
    worst = max(abs(log2_fixed(value) / 256 - math.log2(value))
                for value in list(range(1, 5000)) + [int(v) for v in np.geomspace(5000, 2 ** 46, 4000)])
    print(f"  worst |L(x)/256 - log2(x)| = {worst:.4f}")
    assert worst < 0.0098
    rejects(check_log_values, lambda value: log2_fixed(value) + (1 if value == 255 else 0))

    def uncorrected(value):
        exponent = value.bit_length() - 1
        return 256 * exponent + (((value << 8) >> exponent) & 255)
    rejects(check_log_values, uncorrected)


# Vertex
def check_vertex(function):
    assert function(1000, -300, -2000) == 1004
    assert function(1000, 300, 2000) == 1004
    assert function(1000, 0, 0) == 1000
    assert function(131072, 1, 1) == 131072
    assert function(7, 65536, 4) == 9


def test_vertex(rejects):
    check_vertex(vertex_power)
    print("  600,000 >> 17 adds 4 whatever the signs")
    rejects(check_vertex, lambda power, numerator, delta: power + ((numerator * delta) >> 17) + (numerator < 0))
    rejects(check_vertex, lambda power, numerator, delta: power + round(abs(numerator * delta) / 131072))


# Ratio, floor and ceiling
# (T, V) -> (cn0, range flag, s, n), with s = n, s = 2n and s = n/2 worked by hand
RATIO_VALUES = {
    (1024, 61): (7680, False, 30208, 30208),
    (1536, 121): (8451, False, 60416, 30208),
    (768, 31): (6909, False, 15104, 30208),
    (512, 1): (0, True, 0, 30208),
    (600, 1): (0, True, -88, 35488),
    (512, 60): (65535, True, 30208, 0),
    (512, 70): (65535, True, 35328, -5120),
    (511, 1): (0, True, 1, 30148),
}


def check_ratios(function):
    for (tap_sum, vertex), expected in RATIO_VALUES.items():
        got = function(tap_sum, vertex)
        assert got == expected, f"T {tap_sum}, V {vertex}: {got}, expected {expected}"


def test_ratio_floor_ceiling(rejects):
    check_ratios(carrier_to_noise)
    print("  s = n gives 7680, s = 2n 8451, s = n/2 6909 (the shift rounds down), s <= 0 and n <= 0 flagged")
    _, _, signal_term, noise_term = carrier_to_noise(511, 1)
    raw = estimator.CN0_OFFSET + ((771 * (log2_fixed(signal_term) - log2_fixed(noise_term)) + 128) >> 8)
    print(f"  s = 1, n = 30148 gives {raw} before the clamp to 0")
    assert raw < 0

    def toward_zero(tap_sum, vertex):
        signal_term, noise_term = 512 * vertex - tap_sum, 60 * tap_sum - 512 * vertex
        if signal_term <= 0 or noise_term <= 0:
            return carrier_to_noise(tap_sum, vertex)
        value = 7680 + int((771 * (log2_fixed(signal_term) - log2_fixed(noise_term)) + 128) / 256)
        return value, False, signal_term, noise_term
    rejects(check_ratios, toward_zero)
    rejects(check_ratios, lambda tap_sum, vertex: (carrier_to_noise(tap_sum, vertex)[0], False)
            + carrier_to_noise(tap_sum, vertex)[2:])


# Whole estimate
def check_tone_cn0(reports, expected_db):
    mean = float(np.mean([fields["cn0"] for fields in reports])) / 256
    assert abs(mean - expected_db) <= 0.5, f"mean C/N0 {mean:.2f}, expected {expected_db:.2f}"
    for fields in reports:
        assert abs(fields["cn0"] / 256 - expected_db) <= 3.0 and not fields["flags"] & FLAG_CN0_RANGE


def test_tone_cn0(rejects):
    # Amplitude 4000 on the prompt and noise sigma 400 per component give an epoch SNR of 50. With a
    # noise sigma of a few tens the FFT's rounding noise outweighs the window's own noise.
    expected = 30 + 10 * math.log10(4000 ** 2 / (2 * 400 ** 2))
    reports = [flags_of(tone_window(np.random.default_rng(100 + seed), amplitude=4000.0, noise=400.0))
               for seed in range(24)]
    values = [fields["cn0"] / 256 for fields in reports]
    print(f"  tone at {expected:.2f} dB-Hz: mean {np.mean(values):.2f}, RMS spread {np.std(values):.2f} dB")
    check_tone_cn0(reports, expected)
    rejects(check_tone_cn0, reports, expected + 1.0)


def test_blank_window_is_floor(rejects):
    words = tone_window(np.random.default_rng(5))
    words[:, :7] = 0
    fields = flags_of(words)
    print(f"  all-zero taps: C/N0 {fields['cn0']}, flags {fields['flags']:#06x}")
    assert fields["cn0"] == 0 and fields["flags"] & FLAG_CN0_RANGE

    def check_floor(record_fields):
        assert record_fields["cn0"] == 0 and record_fields["flags"] & FLAG_CN0_RANGE
    rejects(check_floor, flags_of(tone_window(np.random.default_rng(5))))

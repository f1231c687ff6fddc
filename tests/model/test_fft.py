# FFT tests

import math

import numpy as np
import pytest

from model import estimator
from model.estimator import fft_stream, half, round16, stream_to_bins


def check_against_numpy(transform, re, im):
    got_re, got_im = transform(re, im)
    got = stream_to_bins(got_re + 1j * got_im)
    expected = np.fft.fft(np.asarray(re) + 1j * np.asarray(im), axis=1) / 512
    error = float(np.max(np.abs(got - expected)))
    assert error < 1e-9, f"largest difference {error}"


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_exact_algorithm_is_a_dft(seed, rejects):
    rng = np.random.default_rng(seed)
    re = rng.integers(-131072, 131072, (4, 512))
    im = rng.integers(-131072, 131072, (4, 512))
    check_against_numpy(lambda a, b: fft_stream(a, b, exact=True), re, im)
    print(f"  seed {seed}: the reference algorithm without rounding equals numpy.fft / 512")

    # Read the bins in natural order instead of bit-reversed order
    rejects(check_against_numpy, lambda a, b: tuple(stream_to_bins(part) for part in fft_stream(a, b, exact=True)),
            re, im)


def check_values(got, expected, what):
    assert got == expected, f"{what}: got {got}, expected {expected}"


def test_rounding_points(rejects):
    check_values([half(value) for value in (3, 2, 1, 0, -1, -2, -3)], [2, 1, 1, 0, 0, -1, -1], "half")
    check_values([round16(value) for value in (32767, 32768, -32768, -32769)], [0, 1, 0, -1], "round16")
    rejects(check_values, [half(value) for value in (-3,)], [-2], "half")


def test_impulse_hand_computed(rejects):
    re = np.zeros((1, 512), dtype=np.int64)
    im = np.zeros((1, 512), dtype=np.int64)
    re[0, 0], im[0, 0] = 1000, -1000

    # 1000 halves to 500, 250, 125, 63, 32, 16, 8, 4, 2 and -1000 to -500, -250, -125, -62, -31, -15, -7, -3, -1
    out_re, out_im = fft_stream(re, im)
    check_values((set(out_re[0].tolist()), set(out_im[0].tolist())), ({2}, {-1}), "impulse bins")
    rejects(check_values, set(out_im[0].tolist()), {-2}, "impulse bins")


def test_twiddle_hand_computed(rejects):
    check_values(estimator.twiddle(8, 1), (46341, 46341), "W(8, 1)")
    wc, ws = estimator.twiddle(8, 1)
    re, im = 1000, 0
    rotated = (round16(re * wc + im * ws), round16(im * wc - re * ws))
    check_values(rotated, (707, -707), "cmul by W(8, 1)")
    rejects(check_values, rotated, (708, -707), "cmul by W(8, 1)")


def test_fixed_point_error_is_small(rejects):
    rng = np.random.default_rng(9)
    re = rng.integers(-20000, 20000, (8, 512))
    im = rng.integers(-20000, 20000, (8, 512))
    out_re, out_im = fft_stream(re, im)
    error = stream_to_bins(out_re + 1j * out_im) - np.fft.fft(re + 1j * im, axis=1) / 512
    rms = float(np.sqrt(np.mean(np.abs(error) ** 2)))
    print(f"  fixed-point error {rms:.2f} LSB rms, mean {np.mean(error):.2f}")

    def check_rms(value):
        assert value < 2.0, f"{value} LSB rms"
    check_rms(rms)
    rejects(check_rms, rms + 2.0)


def test_tables_round_unambiguously(rejects):
    values = [65536 * math.cos(2 * math.pi * index / 1024) for index in range(1024)]
    values += [65536 * math.sin(2 * math.pi * exponent / length)
               for length in (512, 128, 32, 8) for exponent in range(length)]

    def check_margin(numbers):
        closest = min(abs(abs(value) % 1 - 0.5) for value in numbers)
        assert closest > 1e-6, f"a table value lies {closest} from a rounding tie"
    check_margin(values)
    assert int(np.max(np.abs(estimator.PHASOR_COS))) == 65536
    rejects(check_margin, values + [12.5])


def literal_fft(points):
    """The reference algorithm of the data path, transcribed loop by loop on Python integers."""
    x = [tuple(point) for point in points]

    def sat(value):
        return max(-131071, min(131071, value))

    def butterfly(a, c):
        return (half(a[0] + c[0]), half(a[1] + c[1])), (half(a[0] - c[0]), half(a[1] - c[1]))

    for pair in range(4):
        length = 512 >> (2 * pair)
        halfway, quarter = length // 2, length // 4
        for base in range(0, 512, length):
            for m in range(halfway):
                x[base + m], x[base + m + halfway] = butterfly(x[base + m], x[base + m + halfway])
            for h in (0, 1):
                for m in range(quarter):
                    a, c = x[base + h * halfway + m], x[base + h * halfway + m + quarter]
                    if h == 1:
                        c = (c[1], -c[0])
                    x[base + h * halfway + m], x[base + h * halfway + m + quarter] = butterfly(a, c)
            for q in range(4):
                for m in range(quarter):
                    exponent = m * (0, 2, 1, 3)[q]
                    if exponent == 0:
                        continue
                    wc, ws = estimator.twiddle(length, exponent)
                    re, im = x[base + q * quarter + m]
                    x[base + q * quarter + m] = (sat(round16(re * wc + im * ws)), sat(round16(im * wc - re * ws)))
    for base in range(0, 512, 2):
        x[base], x[base + 1] = butterfly(x[base], x[base + 1])
    return x


def check_literal(transform, re, im):
    out_re, out_im = transform(re, im)
    for row in range(re.shape[0]):
        expected = literal_fft(zip(re[row].tolist(), im[row].tolist()))
        assert [value[0] for value in expected] == out_re[row].tolist()
        assert [value[1] for value in expected] == out_im[row].tolist()


def test_vector_fft_matches_literal_algorithm(rejects):
    rng = np.random.default_rng(21)
    re = rng.integers(-131071, 131072, (3, 512))
    im = rng.integers(-131071, 131072, (3, 512))

    # Put a clipped full-scale tone in the first row so that twiddles saturate
    tone = 131071 * np.sqrt(2) * np.exp(2j * np.pi * (5 * np.arange(512) / 512 + 1 / 8))
    re[0] = np.clip(np.round(tone.real), -131071, 131071)
    im[0] = np.clip(np.round(tone.imag), -131071, 131071)
    check_literal(fft_stream, re, im)
    print("  vectorized FFT equals the loop-by-loop algorithm on 3 rows, one at full scale")

    def without_saturation(a, b):
        saved = estimator.DATA_BITS
        estimator.DATA_BITS = 19
        try:
            return fft_stream(a, b)
        finally:
            estimator.DATA_BITS = saved
    rejects(check_literal, without_saturation, re[:1], im[:1])

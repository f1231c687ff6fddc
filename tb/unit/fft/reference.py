"""Reference arithmetic for the FFT, CORDIC and divider unit tests."""

import math

FULL_SCALE = 131071
MOST_NEGATIVE = -131072
EXPONENT_FACTORS = (0, 2, 1, 3)
CORDIC_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)

# Deliberate faults, so that every check can be seen to fail
FAULTS = {
    "fft-rounding": "butterfly halves with v >> 1 instead of (v + 1) >> 1",
    "fft-twiddle-rounding": "twiddle product truncated instead of rounded",
    "fft-twiddle-sign": "twiddle sine taken with the wrong sign",
    "fft-asymmetric-clamp": "twiddle output clamped to -131072 instead of -131071",
    "fft-input-unclamped": "input -131072 not clamped to -131071",
    "fft-latency": "expected output one clock late",
    "fft-short-padding": "padded frames carry 300 points instead of 60",
    "cordic-direction": "rotation direction chosen by y > 0 instead of y >= 0",
    "cordic-table": "last angle step 0 instead of 1",
    "divider-rounding": "quotient rounded to nearest instead of floor",
    "divider-zero": "zero denominator gives an all-ones quotient",
}


def clamp(value, fault=None):
    low = MOST_NEGATIVE if fault == "fft-asymmetric-clamp" else -FULL_SCALE
    return max(low, min(FULL_SCALE, value))


def round16(value, fault=None):
    if fault == "fft-twiddle-rounding":
        return value >> 16
    return (value + 32768) >> 16


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(length, exponent):
    angle = 2.0 * math.pi * exponent / length
    return round_half_away(65536.0 * math.cos(angle)), round_half_away(65536.0 * math.sin(angle))


class FftReference:
    """Radix-2^2 decimation-in-frequency FFT in the order of the specification."""

    def __init__(self, fault=None):
        self.fault = fault
        self.input_clamps = 0
        self.twiddle_clamps = 0
        self.overflows = 0
        self.twiddles = {}
        for length in (512, 128, 32, 8):
            for exponent in range(length):
                self.twiddles[(length, exponent)] = twiddle(length, exponent)

    def half(self, value):
        result = value >> 1 if self.fault == "fft-rounding" else (value + 1) >> 1
        if abs(result) > FULL_SCALE:
            self.overflows += 1
        return result

    def butterfly(self, a, c):
        total = (self.half(a[0] + c[0]), self.half(a[1] + c[1]))
        difference = (self.half(a[0] - c[0]), self.half(a[1] - c[1]))
        return total, difference

    def multiply(self, value, length, exponent):
        cosine, sine = self.twiddles[(length, exponent)]
        if self.fault == "fft-twiddle-sign":
            sine = -sine
        re, im = value
        rounded = (round16(re * cosine + im * sine, self.fault), round16(im * cosine - re * sine, self.fault))
        result = (clamp(rounded[0], self.fault), clamp(rounded[1], self.fault))
        if result != rounded:
            self.twiddle_clamps += 1
        return result

    def transform(self, frame):
        """Return the 512 outputs in output order (output i is bin bitreverse9(i))."""
        assert len(frame) == 512
        x = []
        for re, im in frame:
            assert MOST_NEGATIVE <= re <= FULL_SCALE and MOST_NEGATIVE <= im <= FULL_SCALE
            # The core takes -131072 as -131071
            if self.fault != "fft-input-unclamped":
                self.input_clamps += (re == MOST_NEGATIVE) + (im == MOST_NEGATIVE)
                re, im = clamp(re), clamp(im)
            x.append((re, im))

        for pair in range(4):
            length = 512 >> (2 * pair)
            half_length = length // 2
            quarter = length // 4
            for base in range(0, 512, length):
                # First butterfly
                for m in range(half_length):
                    a, c = x[base + m], x[base + m + half_length]
                    x[base + m], x[base + m + half_length] = self.butterfly(a, c)

                # Second butterfly, -j on the second half at full width
                for h in (0, 1):
                    for m in range(quarter):
                        first = base + h * half_length + m
                        a, c = x[first], x[first + quarter]
                        if h == 1:
                            c = (c[1], -c[0])
                        x[first], x[first + quarter] = self.butterfly(a, c)

                # Twiddle
                for q in range(4):
                    for m in range(quarter):
                        index = base + q * quarter + m
                        x[index] = self.multiply(x[index], length, m * EXPONENT_FACTORS[q])

        # Last radix-2 stage
        for base in range(0, 512, 2):
            x[base], x[base + 1] = self.butterfly(x[base], x[base + 1])

        return x


def bit_reverse9(value):
    return int(f"{value:09b}"[::-1], 2)


# Largest bin magnitude, 60 x 131071 x sqrt(2) / 512. Even a vector with both parts at this value
# fits 21 bits after the scaling by 16 and the CORDIC gain.
BIN_LIMIT = 21722


def cordic(x_in, y_in, fault=None):
    """Return (angle, magnitude) of the vectoring CORDIC."""
    x, y = x_in * 16, y_in * 16
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    steps = list(CORDIC_STEPS)
    if fault == "cordic-table":
        steps[14] = 0
    for i, step in enumerate(steps):
        positive = y > 0 if fault == "cordic-direction" else y >= 0
        if positive:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    assert 0 <= x < (1 << 20)
    return z % 65536, x


def divide(numerator, denominator, fault=None):
    """Return (quotient, zero_denominator) of the divider."""
    if denominator == 0:
        return (0x1FFFF if fault == "divider-zero" else 0), 1
    if fault == "divider-rounding":
        return (numerator * 32768 * 2 + denominator) // (2 * denominator), 0
    return (numerator * 32768) // denominator, 0

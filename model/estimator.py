# Block estimator

import math
from collections import deque

import numpy as np

from .correlator import saturate, unpack_metadata, unpack_tap_word
from .predictor import EPOCH_MODULUS, SEGMENT_EPOCHS, SEGMENT_MODULUS, TAPS, signed32

WINDOW = 60
POINTS = 512
DATA_BITS = 18
PHASOR_BITS = 10
EPOCH_SAMPLES = 16368
FORMAT_VERSION = 2
RECORD_BYTES = 36
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
CORDIC_BITS = 21

FLAG_VALID = 1 << 0
FLAG_WINDOW_INCOMPLETE = 1 << 1
FLAG_SIGN_MISSING = 1 << 2
FLAG_HISTORY_MISSING = 1 << 3
FLAG_EDGE_TAP = 1 << 4
FLAG_FREQUENCY_ZERO = 1 << 5
FLAG_CODE_ZERO = 1 << 6
FLAG_SATURATION = 1 << 7
FLAG_SLIP = 1 << 8
FLAG_CONTINUITY_LOST = 1 << 9
FLAG_CN0_RANGE = 1 << 10
INVALIDATING = (FLAG_WINDOW_INCOMPLETE | FLAG_SIGN_MISSING | FLAG_HISTORY_MISSING
                | FLAG_FREQUENCY_ZERO | FLAG_CODE_ZERO)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def round16(value):
    return (value + 32768) >> 16


def half(value):
    return (value + 1) >> 1


def bit_reverse9(value):
    return int(f"{value:09b}"[::-1], 2)


BIT_REVERSE = np.array([bit_reverse9(index) for index in range(POINTS)], dtype=np.int64)

PHASOR_COS = np.array([round_half_away(65536 * math.cos(2 * math.pi * index / 1024)) for index in range(1024)],
                      dtype=np.int64)
PHASOR_SIN = np.array([round_half_away(65536 * math.sin(2 * math.pi * index / 1024)) for index in range(1024)],
                      dtype=np.int64)


def twiddle(length, exponent):
    return (round_half_away(65536 * math.cos(2 * math.pi * exponent / length)),
            round_half_away(65536 * math.sin(2 * math.pi * exponent / length)))


# Frequency history
class FrequencyHistory:
    """F and segment number of the last two segments of one satellite slot."""

    def __init__(self):
        self.entries = deque(maxlen=2)

    def clear(self):
        self.entries.clear()

    def lookup(self, segment):
        for stored_segment, frequency in self.entries:
            if stored_segment == segment % SEGMENT_MODULUS:
                return frequency
        return None

    def push(self, segment, frequency):
        self.entries.append((segment % SEGMENT_MODULUS, frequency & 0xFFFFFFFF))


# Window check
def window_check(metadata_words, epoch_count, wrapped):
    """Window-incomplete, sign-missing and saturation flags from the 60 metadata words."""
    fields = [unpack_metadata(int(word)) for word in metadata_words]
    newest = fields[-1]
    complete = epoch_count >= WINDOW - 1 or bool(wrapped)
    for index, field in enumerate(fields):
        expected = (epoch_count - (WINDOW - 1) + index) % EPOCH_MODULUS
        if field["count"] != expected or field["arming_number"] != newest["arming_number"] or field["partial"]:
            complete = False
    flags = 0
    if not complete:
        flags |= FLAG_WINDOW_INCOMPLETE
    if any(field["sign_valid"] == 0 for field in fields):
        flags |= FLAG_SIGN_MISSING
    if any(field["saturation"] for field in fields):
        flags |= FLAG_SATURATION
    return flags, fields


# Wipe phasor
def frequency_steps(frequency, history_frequencies):
    """d[0], d[1], d[2] from F(k) and the stored F(k-2), F(k-1) (None where missing)."""
    steps = []
    for stored in list(history_frequencies) + [frequency]:
        if stored is None:
            steps.append(0)
        else:
            steps.append(((frequency - stored) * EPOCH_SAMPLES) % (1 << 32))
    return steps


def wipe_phases(steps):
    """w[n] for n = 0 to 59, as 32-bit unsigned values."""
    phases = [0] * WINDOW
    total = 0
    for index in range(WINDOW - 2, -1, -1):
        total += steps[(index + 1) // 20]
        phases[index] = (-total) % (1 << 32)
    return phases


def phasor_index(phase):
    return phase >> (32 - PHASOR_BITS)


def clamp(value):
    """Symmetric clamp of the wipe and twiddle outputs to -131071..131071."""
    limit = (1 << (DATA_BITS - 1)) - 1
    return max(-limit, min(limit, value))


def wipe_dump(x, y, index, negative):
    """Wipe one tap dump with phasor index i and bit sign g."""
    cos, sin = int(PHASOR_COS[index]), int(PHASOR_SIN[index])
    gain = -1 if negative else 1
    u = clamp(round16(gain * (x * cos + y * sin)))
    v = clamp(round16(gain * (y * cos - x * sin)))
    return u, v


def wipe_window(dumps, phase_indices, negatives):
    """Vectorized wipe. dumps (60, taps, 2) -> u, v of shape (taps, 512) with zero padding."""
    x = dumps[:, :, 0].astype(np.int64)
    y = dumps[:, :, 1].astype(np.int64)
    cos = PHASOR_COS[phase_indices][:, None]
    sin = PHASOR_SIN[phase_indices][:, None]
    gain = np.where(negatives, -1, 1).astype(np.int64)[:, None]
    limit = (1 << (DATA_BITS - 1)) - 1
    u = np.clip((gain * (x * cos + y * sin) + 32768) >> 16, -limit, limit)
    v = np.clip((gain * (y * cos - x * sin) + 32768) >> 16, -limit, limit)
    taps = dumps.shape[1]
    u_full = np.zeros((taps, POINTS), dtype=np.int64)
    v_full = np.zeros((taps, POINTS), dtype=np.int64)
    u_full[:, :WINDOW] = u.T
    v_full[:, :WINDOW] = v.T
    return u_full, v_full


def wipe_clamped(dumps, phase_indices, negatives):
    """True if any wiped value of the window leaves the symmetric range before its clamp."""
    x = dumps[:, :, 0].astype(np.int64)
    y = dumps[:, :, 1].astype(np.int64)
    cos = PHASOR_COS[phase_indices][:, None]
    sin = PHASOR_SIN[phase_indices][:, None]
    gain = np.where(negatives, -1, 1).astype(np.int64)[:, None]
    limit = (1 << (DATA_BITS - 1)) - 1
    u = (gain * (x * cos + y * sin) + 32768) >> 16
    v = (gain * (y * cos - x * sin) + 32768) >> 16
    return bool(np.any(np.abs(u) > limit) or np.any(np.abs(v) > limit))


# FFT
_QUARTER_ORDER = (0, 2, 1, 3)


def _twiddle_tables(length):
    quarter = length // 4
    exponents = np.array([[m * _QUARTER_ORDER[q] for m in range(quarter)] for q in range(4)], dtype=np.int64)
    cos = np.array([[twiddle(length, e)[0] for e in row] for row in exponents], dtype=np.int64)
    sin = np.array([[twiddle(length, e)[1] for e in row] for row in exponents], dtype=np.int64)
    return exponents, cos, sin


_TWIDDLES = {512 >> (2 * pair): _twiddle_tables(512 >> (2 * pair)) for pair in range(4)}


def fft_stream(re, im, exact=False):
    """The data path's radix-2^2 FFT on a batch (rows of 512 points in natural order).

    Returns the rows in output stream order: output i is bin bitreverse9(i). With exact=True the
    same sequence of operations runs in floating point with an exact halving and exact twiddles.
    """
    if exact:
        re = np.array(re, dtype=np.float64)
        im = np.array(im, dtype=np.float64)
    else:
        re = np.array(re, dtype=np.int64)
        im = np.array(im, dtype=np.int64)
    batch = re.shape[0]
    halve = (lambda value: value / 2) if exact else half
    limit = (1 << (DATA_BITS - 1)) - 1

    for pair in range(4):
        length = POINTS >> (2 * pair)
        blocks = POINTS // length
        quarter = length // 4

        # First butterfly
        re = re.reshape(batch, blocks, 2, length // 2)
        im = im.reshape(batch, blocks, 2, length // 2)
        a_re, c_re, a_im, c_im = re[:, :, 0], re[:, :, 1], im[:, :, 0], im[:, :, 1]
        re = np.stack((halve(a_re + c_re), halve(a_re - c_re)), axis=2)
        im = np.stack((halve(a_im + c_im), halve(a_im - c_im)), axis=2)

        # Second butterfly, lower half rotated by -j
        re = re.reshape(batch, blocks, 2, 2, quarter)
        im = im.reshape(batch, blocks, 2, 2, quarter)
        a_re, a_im = re[:, :, :, 0], im[:, :, :, 0]
        c_re, c_im = re[:, :, :, 1].copy(), im[:, :, :, 1].copy()
        rotated_re = c_im[:, :, 1].copy()
        c_im[:, :, 1] = -c_re[:, :, 1]
        c_re[:, :, 1] = rotated_re
        re = np.stack((halve(a_re + c_re), halve(a_re - c_re)), axis=3)
        im = np.stack((halve(a_im + c_im), halve(a_im - c_im)), axis=3)

        # Twiddle
        re = re.reshape(batch, blocks, 4, quarter)
        im = im.reshape(batch, blocks, 4, quarter)
        exponents, cos, sin = _TWIDDLES[length]
        if exact:
            angle = 2 * np.pi * exponents / length
            rotated = (re + 1j * im) * np.exp(-1j * angle)
            re, im = rotated.real, rotated.imag
        else:
            new_re = np.clip((re * cos + im * sin + 32768) >> 16, -limit, limit)
            new_im = np.clip((im * cos - re * sin + 32768) >> 16, -limit, limit)
            unchanged = exponents == 0
            re = np.where(unchanged, re, new_re)
            im = np.where(unchanged, im, new_im)
        re = re.reshape(batch, POINTS)
        im = im.reshape(batch, POINTS)

    # Last radix-2 stage
    re = re.reshape(batch, POINTS // 2, 2)
    im = im.reshape(batch, POINTS // 2, 2)
    re = np.stack((halve(re[:, :, 0] + re[:, :, 1]), halve(re[:, :, 0] - re[:, :, 1])), axis=2)
    im = np.stack((halve(im[:, :, 0] + im[:, :, 1]), halve(im[:, :, 0] - im[:, :, 1])), axis=2)
    return re.reshape(batch, POINTS), im.reshape(batch, POINTS)


def stream_to_bins(stream):
    """Reorder stream-order outputs to natural bin order (last axis)."""
    bins = np.empty_like(stream)
    bins[..., BIT_REVERSE] = stream
    return bins


def fft_range_exceeded(re, im):
    """True if a value leaves the 18-bit range, which the symmetric clamps rule out."""
    limit = 1 << (DATA_BITS - 1)
    return bool(np.any(re >= limit) or np.any(im >= limit) or np.any(re < -limit) or np.any(im < -limit))


# Peak search
def peak_search(power_stream):
    """First strictly greatest power over taps 0 to 6 in stream order. Returns (tap, bin)."""
    flat = power_stream.reshape(-1)
    position = int(np.argmax(flat))
    if flat[position] == 0:
        return 0, 0
    tap, output = divmod(position, POINTS)
    return tap, bit_reverse9(output)


# Divides
def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def interpolate(power_minus, power_peak, power_plus):
    """Frequency interpolation. Returns (delta, zero denominator)."""
    numerator = power_plus - power_minus
    denominator = 2 * (2 * power_peak - power_minus - power_plus)
    if denominator == 0:
        return 0, True
    return truncating_divide(numerator * 32768, denominator), False


def code_ratio(magnitude_early, magnitude_late):
    """Early-late ratio. Returns (r, zero denominator)."""
    denominator = magnitude_late + magnitude_early
    if denominator == 0:
        return 0, True
    ratio = truncating_divide((magnitude_late - magnitude_early) * 32768, denominator)
    return max(-32767, min(32767, ratio)), False


# CORDIC
CORDIC_PRESCALE = 16


def cordic(re, im):
    """Vectoring CORDIC. Returns (angle in 2^-16 cycle, magnitude)."""
    x, y = int(re) * CORDIC_PRESCALE, int(im) * CORDIC_PRESCALE
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    bound = 1 << (CORDIC_BITS - 1)
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        if not (-bound <= x < bound and -bound <= y < bound):
            raise OverflowError("CORDIC value leaves 21 bits")
    return z % 65536, x


def carrier_phase(angle, frequency_word, delta):
    return (angle + ((59 * (2 * frequency_word - delta) + 256) >> 9)) % 65536


# Carrier-to-noise density
CN0_OFFSET = 7680
CN0_SCALE = 771
CN0_CEILING = 65535
LOG_CORRECTION = (2, 5, 8, 10, 13, 15, 16, 18, 19, 20, 21, 21, 22, 22, 22, 22,
                  22, 21, 21, 20, 19, 18, 17, 15, 14, 12, 11, 9, 7, 5, 3, 1)


def log2_fixed(value):
    """L(x) in units of 2^-8 of log2, for x >= 1."""
    if value < 1:
        raise ValueError("L(x) needs x >= 1")
    exponent = value.bit_length() - 1
    fraction = ((value << 8) >> exponent) & 255
    return 256 * exponent + fraction + LOG_CORRECTION[fraction >> 3]


def vertex_power(power_peak, numerator, delta):
    return power_peak + ((abs(numerator) * abs(delta)) >> 17)


def carrier_to_noise(tap_sum, vertex):
    """Returns (cn0, range flag, signal term, noise term)."""
    signal_term = POINTS * vertex - tap_sum
    noise_term = WINDOW * tap_sum - POINTS * vertex
    if signal_term <= 0:
        return 0, True, signal_term, noise_term
    if noise_term <= 0:
        return CN0_CEILING, True, signal_term, noise_term
    cn0 = CN0_OFFSET + ((CN0_SCALE * (log2_fixed(signal_term) - log2_fixed(noise_term)) + 128) >> 8)
    if cn0 < 0:
        return 0, True, signal_term, noise_term
    if cn0 > CN0_CEILING:
        return CN0_CEILING, True, signal_term, noise_term
    return cn0, False, signal_term, noise_term


# Slip test
SLIP_PHASE_LIMIT = 12288
SLIP_STEP_LIMIT = 147456
FREQUENCY_BITS = 25


def signed_bits(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class SlipEntry:
    """Stored phase, fw, epoch count and arming number of a channel's last record."""

    def __init__(self):
        self.valid = False
        self.phase = 0
        self.frequency = 0
        self.epoch_count = 0
        self.arming_number = 0

    def clear(self):
        self.valid = False

    def write(self, fields):
        self.valid = bool(fields["flags"] & FLAG_VALID)
        self.phase = fields["phase"] & 0xFFFF
        self.frequency = signed_bits(fields["frequency"], FREQUENCY_BITS)
        self.epoch_count = fields["epoch_count"] % EPOCH_MODULUS
        self.arming_number = fields["arming_number"] & 0xF


def continues(entry, epoch_count, arming_number):
    return (entry.valid and entry.arming_number == arming_number
            and epoch_count == (entry.epoch_count + SEGMENT_EPOCHS) % EPOCH_MODULUS)


def slip_residual(phase, phase_old, frequency_word):
    return signed_bits(phase - phase_old - ((5 * frequency_word + 32) >> 6), 16)


def slip_step(frequency_word, frequency_old, phase_step):
    return frequency_word - frequency_old + (signed32(phase_step) >> 8)


def slip_test(entry, fields, phase_step):
    """Continuity, residual and step of a record against its channel's entry, then the entry's write.

    fields must hold the record's final flags. Returns (flags to add, residual, step, continuity).
    """
    residual = step = 0
    continuity = continues(entry, fields["epoch_count"], fields["arming_number"])
    if continuity:
        residual = slip_residual(fields["phase"], entry.phase, fields["frequency"])
        step = slip_step(fields["frequency"], entry.frequency, phase_step)
        flags = FLAG_SLIP if abs(residual) > SLIP_PHASE_LIMIT or abs(step) > SLIP_STEP_LIMIT else 0
    else:
        flags = FLAG_CONTINUITY_LOST
    entry.write(fields)
    return flags, residual, step, continuity


# Record
def pack_record(fields):
    record = bytearray(RECORD_BYTES)
    record[0] = fields.get("version", FORMAT_VERSION)
    record[1] = fields["channel"]
    record[2:4] = (fields["flags"] & 0xFFFF).to_bytes(2, "big")
    word = ((fields["epoch_count"] & 0x7FFFFF) << 9 | (fields["set_number"] & 0xF) << 5
            | (fields["arming_number"] & 0xF) << 1)
    record[4:8] = word.to_bytes(4, "big")
    record[8:14] = (fields["timestamp"] & 0xFFFFFFFFFFFF).to_bytes(6, "big")
    record[14:16] = (fields["restart_count"] & 0xFFFF).to_bytes(2, "big")
    record[16:20] = (fields["frequency"] & 0xFFFFFFFF).to_bytes(4, "big")
    record[20:22] = (fields["phase"] & 0xFFFF).to_bytes(2, "big")
    record[22] = fields["tap"]
    record[23] = fields["segment"] & 0xF
    record[24:26] = (fields["code_ratio"] & 0xFFFF).to_bytes(2, "big")
    record[26:28] = (fields["bin"] & 0xFFFF).to_bytes(2, "big")
    record[28:32] = ((fields["power"] >> 4) & 0xFFFFFFFF).to_bytes(4, "big")
    record[32:34] = (fields.get("cn0", 0) & 0xFFFF).to_bytes(2, "big")
    record[34:36] = (fields.get("residual", 0) & 0xFFFF).to_bytes(2, "big")
    return bytes(record)


def unpack_record(record):
    if len(record) != RECORD_BYTES:
        raise ValueError(f"a record is {RECORD_BYTES} bytes")
    word = int.from_bytes(record[4:8], "big")
    if word & 1 or record[23] & 0xF0 or record[2] & 0xF8:
        raise ValueError("reserved record bits set")
    frequency = int.from_bytes(record[16:20], "big")
    ratio = int.from_bytes(record[24:26], "big")
    return {
        "version": record[0],
        "channel": record[1],
        "flags": int.from_bytes(record[2:4], "big"),
        "epoch_count": word >> 9,
        "set_number": (word >> 5) & 0xF,
        "arming_number": (word >> 1) & 0xF,
        "timestamp": int.from_bytes(record[8:14], "big"),
        "restart_count": int.from_bytes(record[14:16], "big"),
        "frequency": frequency - (1 << 32) if frequency >> 31 else frequency,
        "phase": int.from_bytes(record[20:22], "big"),
        "tap": record[22],
        "segment": record[23],
        "code_ratio": ratio - (1 << 16) if ratio >> 15 else ratio,
        "bin": int.from_bytes(record[26:28], "big"),
        "power_high": int.from_bytes(record[28:32], "big"),
        "cn0": int.from_bytes(record[32:34], "big"),
        "residual": signed_bits(int.from_bytes(record[34:36], "big"), 16),
    }


def measurement_datagram(record, sequence, drops):
    """UDP payload of the measurement stream for one record."""
    return (0x4D53).to_bytes(2, "big") + (sequence & 0xFFFF).to_bytes(2, "big") \
        + (drops & 0xFFFF).to_bytes(2, "big") + bytes(2) + bytes(record)


# Whole estimate
def estimate(window_words, event, history, channel, restart_count=0, details=None, slip=None):
    """One measurement record from the 60 x 8 ring words of a window.

    window_words holds the ring words of epochs E-59 to E, oldest first. history is the slot's
    FrequencyHistory and slip its SlipEntry, both as they stand before this event and updated here.
    Without an entry the record is continuity lost. Returns the 36-byte record.
    """
    window_words = np.asarray(window_words, dtype=np.int64)
    epoch_count = event["epoch_count"]
    segment = event["segment"]
    frequency = event["frequency"] & 0xFFFFFFFF

    flags, metadata = window_check(window_words[:, 7], epoch_count, event["wrapped"])
    older = history.lookup(segment - 2)
    newer = history.lookup(segment - 1)
    if older is None or newer is None:
        flags |= FLAG_HISTORY_MISSING
    history.push(segment, frequency)

    # Wipe
    steps = frequency_steps(frequency, (older, newer))
    phases = wipe_phases(steps)
    indices = np.array([phasor_index(phase) for phase in phases], dtype=np.int64)
    negatives = np.array([field["sign"] == 1 and field["sign_valid"] == 1 for field in metadata])
    dumps = np.zeros((WINDOW, TAPS, 2), dtype=np.int64)
    for tap in range(TAPS):
        for index in range(WINDOW):
            dumps[index, tap] = unpack_tap_word(int(window_words[index, tap]))
    u, v = wipe_window(dumps, indices, negatives)
    if wipe_clamped(dumps, indices, negatives):
        flags |= FLAG_SATURATION

    # Transform and search
    re_stream, im_stream = fft_stream(u, v)
    overflow = fft_range_exceeded(re_stream, im_stream)
    power_stream = re_stream * re_stream + im_stream * im_stream
    tap_sums = [int(total) for total in power_stream.sum(axis=1)]
    peak_tap, peak_bin = peak_search(power_stream)
    re_bins = stream_to_bins(re_stream)
    im_bins = stream_to_bins(im_stream)
    powers = stream_to_bins(power_stream)

    # Frequency
    power_minus = int(powers[peak_tap, (peak_bin - 1) % POINTS])
    power_peak = int(powers[peak_tap, peak_bin])
    power_plus = int(powers[peak_tap, (peak_bin + 1) % POINTS])
    delta, frequency_zero = interpolate(power_minus, power_peak, power_plus)
    if frequency_zero:
        flags |= FLAG_FREQUENCY_ZERO
    signed_bin = peak_bin if peak_bin < 256 else peak_bin - POINTS
    frequency_word = signed_bin * 32768 + delta

    # Phase
    angle, _ = cordic(re_bins[peak_tap, peak_bin], im_bins[peak_tap, peak_bin])
    phase = carrier_phase(angle, frequency_word, delta)

    # Code delay
    ratio = 0
    magnitude_early = magnitude_late = None
    if 1 <= peak_tap <= TAPS - 2:
        _, magnitude_early = cordic(re_bins[peak_tap - 1, peak_bin], im_bins[peak_tap - 1, peak_bin])
        _, magnitude_late = cordic(re_bins[peak_tap + 1, peak_bin], im_bins[peak_tap + 1, peak_bin])
        ratio, code_zero = code_ratio(magnitude_early, magnitude_late)
        if code_zero:
            flags |= FLAG_CODE_ZERO
    else:
        flags |= FLAG_EDGE_TAP

    # Carrier-to-noise density
    vertex = vertex_power(power_peak, power_plus - power_minus, delta)
    cn0, cn0_range, signal_term, noise_term = carrier_to_noise(tap_sums[peak_tap], vertex)
    if cn0_range:
        flags |= FLAG_CN0_RANGE

    if not flags & INVALIDATING:
        flags |= FLAG_VALID

    newest = metadata[-1]
    fields = {
        "channel": channel, "flags": flags, "epoch_count": epoch_count,
        "set_number": newest["set_number"], "arming_number": newest["arming_number"],
        "timestamp": event["timestamp"], "restart_count": restart_count, "frequency": frequency_word,
        "phase": phase, "tap": peak_tap, "segment": segment, "code_ratio": ratio, "bin": peak_bin,
        "power": power_peak, "cn0": cn0,
    }

    # Slip test
    slip_flags, residual, step, continuity = slip_test(slip if slip is not None else SlipEntry(), fields, steps[1])
    fields["flags"] |= slip_flags
    fields["residual"] = residual

    if details is not None:
        details.update(fields)
        details.update({
            "delta": delta, "angle": angle, "steps": steps, "magnitude_early": magnitude_early,
            "magnitude_late": magnitude_late, "fft_overflow": overflow, "dumps": dumps,
            "phase_indices": indices, "negatives": negatives, "u": u, "v": v,
            "re_bins": re_bins, "im_bins": im_bins, "tap_sums": tap_sums, "vertex": vertex,
            "signal_term": signal_term, "noise_term": noise_term, "step": step, "continuity": continuity,
        })
    return pack_record(fields)

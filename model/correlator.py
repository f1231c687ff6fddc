# Correlator engines

import numpy as np

from .predictor import TAP_HISTORY, TAPS

CARRIER_COS = (2, 1, -1, -2, -2, -1, 1, 2)
CARRIER_SIN = (1, 2, 2, 1, -1, -2, -2, -1)
ACCUMULATOR_BITS = 20
DUMP_BITS = 18


def component(sign, magnitude):
    return (1 - 2 * sign) * (1 + 2 * magnitude)


def antenna_components(word, antenna):
    """Signed I and Q of one antenna from a sample word."""
    nibble = (word >> (4 * antenna)) & 0xF
    return component((nibble >> 3) & 1, (nibble >> 2) & 1), component((nibble >> 1) & 1, nibble & 1)


def wipe(i_value, q_value, index):
    """Carrier wipe of one sample with carrier index k."""
    cos, sin = CARRIER_COS[index], CARRIER_SIN[index]
    return i_value * cos + q_value * sin, q_value * cos - i_value * sin


def _wipe_tables():
    table_i = np.zeros(16 * 8, dtype=np.int16)
    table_q = np.zeros(16 * 8, dtype=np.int16)
    for nibble in range(16):
        i_value, q_value = antenna_components(nibble, 0)
        for index in range(8):
            table_i[nibble * 8 + index], table_q[nibble * 8 + index] = wipe(i_value, q_value, index)
    return table_i, table_q


WIPE_I, WIPE_Q = _wipe_tables()


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit - 1, min(limit, value))


PULSE_WINDOW = 16
BLANK_RESET_VALUE = 0x00001800


def large_counts(words, antenna):
    """Large magnitudes among the I and Q components of each sample and the 15 before it.

    Samples before count 0 do not exist after a corr reset and count as small.
    """
    nibbles = (np.asarray(words, dtype=np.int64) >> (4 * antenna)) & 0xF
    large = ((nibbles >> 2) & 1) + (nibbles & 1)
    running = np.concatenate(([0], np.cumsum(large)))
    first = np.maximum(np.arange(len(large)) + 1 - PULSE_WINDOW, 0)
    return running[1:] - running[first]


def blank_decisions(counts, control):
    """Blank decision of every sample under one BLANK_CONTROL value."""
    if control & 1:
        return np.ones(len(counts), dtype=bool)
    if control & 2:
        return counts > ((control >> 8) & 0x1F)
    return np.zeros(len(counts), dtype=bool)


def wiped_samples(words, antenna, indices, blanked=None):
    """WI and WQ of one antenna for a run of sample words and carrier indices. Blanked samples give 0."""
    nibbles = (np.asarray(words, dtype=np.int64) >> (4 * antenna)) & 0xF
    lookup = nibbles * 8 + indices
    wiped_i, wiped_q = WIPE_I[lookup], WIPE_Q[lookup]
    if blanked is not None:
        wiped_i = np.where(blanked, 0, wiped_i).astype(np.int16)
        wiped_q = np.where(blanked, 0, wiped_q).astype(np.int16)
    return wiped_i, wiped_q


def accumulate(wiped_i, wiped_q, chips, spacing, starts):
    """Epoch sums of the fourteen accumulators.

    chips holds tap-0 values from TAP_HISTORY samples before the first wiped sample. starts are the
    offsets of every epoch start within the wiped run, the last epoch running to its end.
    Returns an int64 array (epochs, taps, 2) with the raw sums wrapped to the accumulator width.
    """
    count = len(wiped_i)
    sums = np.zeros((len(starts), TAPS, 2), dtype=np.int64)
    wiped_i = wiped_i.astype(np.int32)
    wiped_q = wiped_q.astype(np.int32)
    for tap in range(TAPS):
        offset = TAP_HISTORY - tap * spacing
        tap_values = chips[offset:offset + count]
        sums[:, tap, 0] = np.add.reduceat(tap_values * wiped_i, starts, dtype=np.int64)
        sums[:, tap, 1] = np.add.reduceat(tap_values * wiped_q, starts, dtype=np.int64)
    half = 1 << (ACCUMULATOR_BITS - 1)
    return ((sums + half) & ((1 << ACCUMULATOR_BITS) - 1)) - half


def dump(sums):
    """Saturate one epoch's sums to 18 bits. Returns the dumps and the saturation bit."""
    limit = (1 << (DUMP_BITS - 1)) - 1
    clipped = np.clip(sums, -limit - 1, limit)
    return clipped, int(np.any(clipped != sums))


def metadata_word(count, arming_number, sign, sign_valid, saturation, partial, set_number):
    return ((count & 0x7FFFFF) << 13 | (arming_number & 0xF) << 9 | (sign & 1) << 8
            | (sign_valid & 1) << 7 | (saturation & 1) << 6 | (partial & 1) << 5 | (set_number & 0xF) << 1)


def unpack_metadata(word):
    return {
        "count": (word >> 13) & 0x7FFFFF,
        "arming_number": (word >> 9) & 0xF,
        "sign": (word >> 8) & 1,
        "sign_valid": (word >> 7) & 1,
        "saturation": (word >> 6) & 1,
        "partial": (word >> 5) & 1,
        "set_number": (word >> 1) & 0xF,
    }


def tap_word(i_dump, q_dump):
    return (int(i_dump) & 0x3FFFF) << 18 | (int(q_dump) & 0x3FFFF)


def unpack_tap_word(word):
    return wrap(word >> 18, 18), wrap(word & 0x3FFFF, 18)


def epoch_words(dumps, metadata):
    """The eight ring words of one epoch."""
    return [tap_word(dumps[tap][0], dumps[tap][1]) for tap in range(TAPS)] + [metadata]


def correlate_reference(words, antenna, chips, indices, spacing, starts, control=BLANK_RESET_VALUE):
    """Sample-by-sample correlator with its blanker, for checking the vectorized one."""
    sums = []
    starts = list(starts) + [len(words)]
    large = [0] * len(words)
    for sample in range(len(words)):
        nibble = (int(words[sample]) >> (4 * antenna)) & 0xF
        large[sample] = ((nibble >> 2) & 1) + (nibble & 1)
    for epoch in range(len(starts) - 1):
        accumulators = [[0, 0] for _ in range(TAPS)]
        for sample in range(starts[epoch], starts[epoch + 1]):
            i_value, q_value = antenna_components(int(words[sample]), antenna)
            count = sum(large[max(sample - PULSE_WINDOW + 1, 0):sample + 1])
            if control & 1 or (control & 2 and count > (control >> 8) & 0x1F):
                i_value = q_value = 0
            wiped = wipe(i_value, q_value, int(indices[sample]))
            for tap in range(TAPS):
                value = int(chips[sample + TAP_HISTORY - tap * spacing])
                accumulators[tap][0] = wrap(accumulators[tap][0] + value * wiped[0], ACCUMULATOR_BITS)
                accumulators[tap][1] = wrap(accumulators[tap][1] + value * wiped[1], ACCUMULATOR_BITS)
        sums.append([list(pair) for pair in accumulators])
    return np.array(sums, dtype=np.int64)

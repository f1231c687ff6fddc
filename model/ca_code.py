# C/A code generator

import functools

import numpy as np

CHIPS = 1023

# G2 phase selection taps per PRN
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}


@functools.lru_cache(maxsize=None)
def _code_tuple(prn):
    if prn not in G2_TAPS:
        raise ValueError(f"PRN {prn} outside 1 to 32")
    first, second = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CHIPS):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])

        # Shift both registers, stage 1 takes the feedback
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return tuple(chips)


def ca_code(prn):
    """Chips 0 to 1022 of one PRN as 0/1 values."""
    return np.array(_code_tuple(prn), dtype=np.uint8)


def chip_values(prn):
    """Chips as tap values: chip 1 is -1, chip 0 is +1."""
    return (1 - 2 * ca_code(prn).astype(np.int8)).astype(np.int8)


def first_chips_octal(prn, count=10):
    value = 0
    for chip in _code_tuple(prn)[:count]:
        value = (value << 1) | chip
    return value

# History rings and ready events

import numpy as np

from .predictor import EPOCH_MODULUS

RING_EPOCHS = 80
RING_WORDS = 8
RAM_WORDS = 512
RAMS_PER_ANTENNA = 18
SATELLITES = 12
ANTENNAS = 4
CHANNELS = ANTENNAS * SATELLITES
EVENT_BITS = 131


def channel_number(antenna, slot):
    return antenna * SATELLITES + slot


def ring_position(epoch_count):
    return epoch_count % RING_EPOCHS


def linear_address(slot, position, word):
    return (slot % 2) * 640 + position * 8 + word


def antenna_ram(slot, position, word):
    """RAM index within an antenna (0 to 17) and word address, as the estimator's read port sees them."""
    address = linear_address(slot, position, word)
    return (slot // 2) * 3 + address // RAM_WORDS, address % RAM_WORDS


def ring_ram(antenna, slot, position, word):
    """RAM index over the whole image (0 to 71) and word address."""
    ram, address = antenna_ram(slot, position, word)
    return antenna * RAMS_PER_ANTENNA + ram, address


class Ring:
    """One channel's 80-epoch ring. Words that were never written read 0."""

    def __init__(self):
        self.words = np.zeros((RING_EPOCHS, RING_WORDS), dtype=np.int64)

    def write(self, epoch_count, words):
        self.words[ring_position(epoch_count)] = words

    def window(self, position, length=60):
        """The newest 'length' epochs ending at ring position 'position', oldest first."""
        rows = [(position - length + 1 + index) % RING_EPOCHS for index in range(length)]
        return self.words[rows].copy()


def pack_event(slot, position, epoch_count, wrapped, segment, frequency, timestamp):
    return ((slot & 0xF) | (position & 0x7F) << 4 | (epoch_count & 0x7FFFFF) << 11
            | (int(wrapped) & 1) << 34 | (segment & 0xFFFF) << 35 | (frequency & 0xFFFFFFFF) << 51
            | (timestamp & 0xFFFFFFFFFFFF) << 83)


def unpack_event(value):
    if value >> EVENT_BITS:
        raise ValueError("event wider than 131 bits")
    return {
        "slot": value & 0xF,
        "position": (value >> 4) & 0x7F,
        "epoch_count": (value >> 11) & 0x7FFFFF,
        "wrapped": (value >> 34) & 1,
        "segment": (value >> 35) & 0xFFFF,
        "frequency": (value >> 51) & 0xFFFFFFFF,
        "timestamp": (value >> 83) & 0xFFFFFFFFFFFF,
    }


def event_from_epoch(slot, epoch):
    """Ready event fields for an epoch that ends a segment."""
    return {
        "slot": slot,
        "position": ring_position(epoch.count),
        "epoch_count": epoch.count,
        "wrapped": int(epoch.wrapped),
        "segment": epoch.segment & 0xFFFF,
        "frequency": epoch.frequency & 0xFFFFFFFF,
        "timestamp": epoch.end,
    }


assert EPOCH_MODULUS % RING_EPOCHS == 0

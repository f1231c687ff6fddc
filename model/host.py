# Host predictions and register writes

import math
from dataclasses import dataclass, field

from . import registers as reg
from .ca_code import CHIPS
from .predictor import CODE_MODULUS, PROMPT_TAP, SAMPLE_RATE, SEGMENT_EPOCHS, TAP_HISTORY
from .signal import CHIP_RATE, CHIPS_PER_BIT, L1_FREQUENCY

SEGMENT_SECONDS = SEGMENT_EPOCHS * CHIPS / CHIP_RATE


def frequency_word(hertz):
    return round(hertz / SAMPLE_RATE * (1 << 32)) & 0xFFFFFFFF


def rate_word(doppler):
    return round(CHIP_RATE * (1 + doppler / L1_FREQUENCY) / SAMPLE_RATE * (1 << 32))


@dataclass
class Prediction:
    """The host's view of one satellite: the truth at the array origin plus chosen errors."""

    scene: object
    satellite: object
    frequency_error: float
    rate_error: float
    code_error: float
    carrier_error: float
    wrong_segments: tuple = ()
    frequency_offsets: list = field(default_factory=list)

    # The host predicts from the satellite's motion alone, so it never sees phase steps or frequency jumps
    def frequency(self, sample, origin=0):
        seconds = (sample - origin) / SAMPLE_RATE
        truth = float(self.scene.frequency(self.satellite, sample, events=False))
        return truth + self.frequency_error + self.rate_error * seconds

    def doppler_rate(self):
        return self.satellite.doppler_rate + self.rate_error

    def code_position(self, sample):
        """Predicted prompt code position in chips. A positive code error delays the signal behind the prompt."""
        spc = float(self.scene.samples_per_chip(self.satellite, sample, events=False))
        return float(self.scene.code_position(self.satellite, 0, sample, events=False)) - \
            self._origin_offset() + self.code_error / spc

    def _origin_offset(self):
        # Antenna 0 need not sit on the origin, so remove its geometric advance
        return self.scene.geometric_delay(self.satellite, 0) * CHIP_RATE

    def carrier_phase(self, sample):
        origin_phase = float(self.scene.carrier_phase(self.satellite, 0, sample, events=False)) \
            - self.scene.geometric_delay(self.satellite, 0) * L1_FREQUENCY
        return origin_phase + self.carrier_error

    def crossing(self, chips, near):
        """Sample at which the predicted prompt position reaches 'chips', searched from 'near'."""
        sample = float(near)
        for _ in range(4):
            spc = float(self.scene.samples_per_chip(self.satellite, sample, events=False))
            sample -= (self.code_position(sample) - chips) * spc
        return sample

    def bit_edge_near(self, sample):
        chips = round(self.code_position(sample) / CHIPS_PER_BIT) * CHIPS_PER_BIT
        return self.crossing(chips, sample)

    def epoch_edge_near(self, sample):
        chips = round(self.code_position(sample) / CHIPS) * CHIPS
        return self.crossing(chips, sample)

    def absolute_epoch(self, sample):
        return math.floor(self.code_position(sample) / CHIPS)

    def segment_start(self, arming, segment):
        """Predicted first sample of a segment of an arming."""
        epoch = arming["absolute_epoch"] - arming["bit_index"] + SEGMENT_EPOCHS * segment
        return self.crossing(epoch * CHIPS, arming["load"] + segment * SEGMENT_SECONDS * SAMPLE_RATE)

    def bit_signs(self, first_bit, arming_bit=None):
        """Signs of bits first_bit to first_bit + 15, inverted on the wrong segments of the arming."""
        arming_bit = first_bit if arming_bit is None else arming_bit
        signs = 0
        for offset in range(16):
            if self.satellite.bit_at(first_bit + offset) < 0:
                signs |= 1 << offset
            if first_bit + offset - arming_bit in self.wrong_segments:
                signs ^= 1 << offset
        return signs

    def offset_at(self, segment):
        """Sum of the frequency offsets in Hz that apply from their segment on."""
        return sum(hertz for first, hertz in self.frequency_offsets if first <= segment)

    def code_rate(self, sample):
        return rate_word(self.frequency(sample))

    def step_word(self):
        return round(self.doppler_rate() * SEGMENT_SECONDS / SAMPLE_RATE * (1 << 32))

    def arming(self, load, spacing, full_epoch=False):
        """Register values of an arming at load sample 'load'."""
        rate = self.code_rate(load)
        lead = PROMPT_TAP * spacing
        steps = TAP_HISTORY - lead
        tap_position = self.code_position(load + lead)
        if full_epoch:
            # Place the tap-0 wrap exactly 48 - 3S samples after the load, so epoch 0 starts at L + 48
            position = -(-(CODE_MODULUS - steps * rate) // 1024) * 1024
            tap_epoch = round(tap_position / CHIPS) - 1
        else:
            position = math.floor((tap_position % CHIPS) * (1 << 22)) << 10
            tap_epoch = math.floor(tap_position / CHIPS)
        absolute_epoch = tap_epoch + (1 if position + steps * rate >= CODE_MODULUS else 0)
        chip, fraction = position >> 32, position & 0xFFFFFFFF
        bit_index = absolute_epoch % SEGMENT_EPOCHS
        first_bit = absolute_epoch // SEGMENT_EPOCHS
        middle = load + (SEGMENT_EPOCHS - bit_index) / 2 * CHIPS / CHIP_RATE * SAMPLE_RATE
        return {
            "prn": self.satellite.prn, "spacing": spacing, "load": int(load),
            "frequency": frequency_word(self.frequency(middle)), "step": self.step_word() & 0xFFFFFFFF,
            "rate": rate, "code_phase": chip << 22 | fraction >> 10,
            "carrier_phase": math.floor((self.carrier_phase(load) % 1.0) * (1 << 32)) & 0xFFFFFFFF,
            "bit_index": bit_index, "bit_signs": self.bit_signs(first_bit),
            "absolute_epoch": absolute_epoch, "first_bit": first_bit,
        }

    def update(self, arming, segment, frequency_offset=0.0):
        """Register values of an update set for a segment, re-predicted at its middle."""
        start = self.segment_start(arming, segment)
        middle = start + SEGMENT_SECONDS * SAMPLE_RATE / 2
        offset = frequency_offset + self.offset_at(segment)
        return {
            "segment": segment, "start": start,
            "frequency": frequency_word(self.frequency(middle) + offset),
            "step": self.step_word() & 0xFFFFFFFF, "rate": self.code_rate(middle),
            "bit_signs": self.bit_signs(arming["first_bit"] + segment, arming["first_bit"]),
        }


def arming_writes(slot, values):
    base = [
        (reg.PRN_SPACING, values["prn"] | values["spacing"] << 8),
        (reg.FREQUENCY, values["frequency"]),
        (reg.FREQUENCY_STEP, values["step"]),
        (reg.CODE_RATE, values["rate"]),
        (reg.BIT_SIGNS, values["bit_signs"]),
        (reg.LOAD_COUNT_LOW, values["load"] & 0xFFFFFFFF),
        (reg.LOAD_COUNT_HIGH, values["load"] >> 32),
        (reg.CODE_PHASE, values["code_phase"]),
        (reg.CARRIER_PHASE, values["carrier_phase"]),
        (reg.BIT_INDEX, values["bit_index"]),
        (reg.COMMAND, reg.COMMIT_ARMING),
    ]
    return [(reg.slot_address(slot, offset), data & 0xFFFFFFFF) for offset, data in base]


def update_writes(slot, values):
    base = [
        (reg.FREQUENCY, values["frequency"]),
        (reg.FREQUENCY_STEP, values["step"]),
        (reg.CODE_RATE, values["rate"]),
        (reg.BIT_SIGNS, values["bit_signs"]),
        (reg.START_SEGMENT, values["segment"]),
        (reg.COMMAND, reg.COMMIT_UPDATE),
    ]
    return [(reg.slot_address(slot, offset), data & 0xFFFFFFFF) for offset, data in base]

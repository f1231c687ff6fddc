"""Predictor-bus traces for the correlator side, with the ring words and events they must give.

The expected values use the bit-exact model's wipe table, saturation, word packing, ring
placement and event packing.
"""

import dataclasses
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import correlator, rings  # noqa: E402

SATELLITES = 12
ANTENNAS = 4
TAPS = 7
EPOCH_MODULUS = 80 * 65536
ACCUMULATOR_LIMIT = 1 << 19
LINE_DIGITS = 341


@dataclasses.dataclass
class Dump:
    sample: int
    satellite: int
    meta: int
    position: int
    segment_end: bool
    segment: int
    frequency: int
    wrapped: bool


@dataclasses.dataclass
class Trace:
    words: np.ndarray
    blank: np.ndarray
    count: np.ndarray
    carrier: np.ndarray
    taps: np.ndarray
    accumulate: np.ndarray
    clear: np.ndarray
    dump: np.ndarray
    dumps: list
    reset_line: int = -1

    @property
    def samples(self):
        return len(self.words)


def empty_trace(samples, rng):
    return Trace(
        words=rng.integers(0, 1 << 16, samples, dtype=np.int64),
        blank=np.zeros(samples, dtype=np.int64),
        count=np.arange(samples, dtype=np.int64),
        carrier=rng.integers(0, 8, (samples, SATELLITES), dtype=np.int64),
        taps=rng.integers(0, 128, (samples, SATELLITES), dtype=np.int64),
        accumulate=np.zeros((samples, SATELLITES), dtype=bool),
        clear=np.zeros((samples, SATELLITES), dtype=bool),
        dump=np.zeros((samples, SATELLITES), dtype=bool),
        dumps=[],
    )


class SatelliteState:
    """Epoch and segment bookkeeping of one satellite, as the predictor would present it."""

    def __init__(self, satellite, rng, epoch_count, segment_epochs):
        self.satellite = satellite
        self.rng = rng
        self.epoch_count = epoch_count % EPOCH_MODULUS
        self.wrapped = False
        self.segment_epochs = segment_epochs
        self.bit_index = int(rng.integers(0, segment_epochs))
        self.segment = int(rng.integers(0, 1 << 16))
        self.frequency = int(rng.integers(0, 1 << 32))
        self.arming = int(rng.integers(1, 16))
        self.set_number = int(rng.integers(0, 16))
        self.first = True

    def dump_at(self, sample):
        rng = self.rng
        meta = correlator.metadata_word(
            self.epoch_count, self.arming, int(rng.integers(0, 2)), int(rng.integers(0, 2)), 0,
            int(self.first), self.set_number)
        record = Dump(sample, self.satellite, meta, rings.ring_position(self.epoch_count),
                      self.bit_index == self.segment_epochs - 1, self.segment, self.frequency,
                      self.wrapped)
        self.first = False
        self.epoch_count += 1
        if self.epoch_count == EPOCH_MODULUS:
            self.epoch_count = 0
            self.wrapped = True
        if record.segment_end:
            self.segment = (self.segment + 1) & 0xFFFF
            self.frequency = (self.frequency + int(rng.integers(-5000, 5000))) & 0xFFFFFFFF
            self.bit_index = 0
        else:
            self.bit_index += 1
        return record


def run_epochs(trace, satellite, state, start, boundaries, stop):
    """Arm a satellite at 'start' and end its epochs on 'boundaries', running until 'stop'."""
    trace.accumulate[start:stop, satellite] = True
    trace.clear[start, satellite] = True
    for boundary in boundaries:
        if boundary >= stop:
            break
        trace.clear[boundary, satellite] = True
        trace.dump[boundary, satellite] = True
        trace.dumps.append(state.dump_at(boundary))


def random_case(seed, samples=40000):
    """Twelve satellites with their own short epochs, gaps, re-armings and blanking."""
    rng = np.random.default_rng(seed)
    trace = empty_trace(samples, rng)
    for antenna in range(ANTENNAS):
        for _ in range(6):
            start = int(rng.integers(0, samples - 500))
            trace.blank[start:start + int(rng.integers(20, 400))] |= 1 << antenna
    for satellite in range(SATELLITES):
        near_wrap = satellite == 5
        state = SatelliteState(satellite, rng,
                               EPOCH_MODULUS - 40 if near_wrap else int(rng.integers(0, EPOCH_MODULUS)),
                               1 if satellite % 3 == 0 else 5)
        position = int(rng.integers(0, 300))
        while position < samples - 200:
            run_length = int(rng.integers(4000, 20000))
            stop = min(samples, position + run_length)
            boundaries = []
            edge = position + int(rng.integers(60, 400))
            while edge < stop:
                boundaries.append(edge)
                edge += int(rng.integers(120, 400))
            run_epochs(trace, satellite, state, position, boundaries, stop)
            state.first = True
            state.arming = (state.arming + 1) & 0xF
            position = stop + int(rng.integers(50, 600))
    for satellite in range(SATELLITES):
        gaps = rng.random(samples) < 0.02
        trace.accumulate[gaps, satellite] = False
    return trace


def aligned_case(seed, samples=45000):
    """Every satellite ends every epoch on the same sample, so all 48 channels dump at once."""
    rng = np.random.default_rng(seed)
    trace = empty_trace(samples, rng)
    boundaries = []
    edge = 200
    while edge < samples:
        boundaries.append(edge)
        edge += int(rng.integers(130, 220))
    for satellite in range(SATELLITES):
        state = SatelliteState(satellite, rng, int(rng.integers(0, EPOCH_MODULUS)), 1)
        run_epochs(trace, satellite, state, 50, boundaries, samples)
    return trace


def rearm_case(seed, samples=30000, short=49):
    """Aligned epochs where every fifth one is followed by a 49-sample epoch.

    This is the closest that two dumps of one channel can come, a re-arming whose first epoch
    ends on the sample after L + 48, so every engine must drain a dump of all five slots
    within 49 samples.
    """
    rng = np.random.default_rng(seed)
    trace = empty_trace(samples, rng)
    boundaries = []
    edge = 200
    while edge < samples:
        boundaries.append(edge)
        if len(boundaries) % 6 == 5:
            edge += short
        else:
            edge += int(rng.integers(130, 220))
    for satellite in range(SATELLITES):
        state = SatelliteState(satellite, rng, int(rng.integers(0, EPOCH_MODULUS)), 1)
        run_epochs(trace, satellite, state, 50, boundaries, samples)
    return trace


def wiped_value_table():
    """Sample nibble and carrier index for each WI value, with the WQ they give."""
    table = {}
    for nibble in range(16):
        for index in range(8):
            wiped_i = int(correlator.WIPE_I[nibble * 8 + index])
            table.setdefault(wiped_i, (nibble, index))
    return table


def saturation_case(seed):
    """Epochs whose I sums land on and around the 18-bit limits, on antenna 0."""
    rng = np.random.default_rng(seed)
    targets = [131071, 131072, 131073, 147321, 131071]
    lengths = []
    for target in targets:
        length = -(-target // 9)
        if (length - target) % 2:
            length += 1
        lengths.append(length)
    samples = 100 + sum(lengths) + 400
    trace = empty_trace(samples, rng)
    table = wiped_value_table()
    boundaries = []
    edge = 100
    for target, length in zip(targets, lengths):
        values = np.full(length, 9, dtype=np.int64)
        excess = 9 * length - target
        slot = 0
        while excess > 0:
            step = min(excess, 18)
            values[slot] -= step
            excess -= step
            slot += 1
        for offset, value in enumerate(values):
            nibble, index = table[int(value)]
            sample = edge + offset
            trace.words[sample] = (trace.words[sample] & ~0xF) | nibble
            trace.carrier[sample, :] = index
        boundaries.append(edge)
        edge += length
    boundaries.append(edge)
    for satellite in range(SATELLITES):
        # Satellite 0 adds every tap and satellite 1 subtracts every tap
        pattern = (0, 127)[satellite] if satellite < 2 else int(rng.integers(0, 128))
        trace.taps[100:edge, satellite] = pattern
        state = SatelliteState(satellite, rng, int(rng.integers(0, EPOCH_MODULUS)), 2)
        run_epochs(trace, satellite, state, 100, boundaries[1:], samples)
    return trace


def overflow_case(seed, samples=4000, spacing=300):
    """Every satellite ends a segment on every epoch, so each antenna gets twelve events at once."""
    rng = np.random.default_rng(seed)
    trace = empty_trace(samples, rng)
    boundaries = list(range(spacing, samples, spacing))
    for satellite in range(SATELLITES):
        state = SatelliteState(satellite, rng, int(rng.integers(0, EPOCH_MODULUS)), 1)
        run_epochs(trace, satellite, state, 50, boundaries, samples)
    return trace


def reset_case(seed, samples=30000):
    """A corr reset part way through. The stream restarts from count 0 and every satellite re-arms."""
    rng = np.random.default_rng(seed)
    first = aligned_case(seed, samples // 2)
    second = random_case(seed + 1, samples - samples // 2)
    trace = Trace(
        words=np.concatenate([first.words, second.words]),
        blank=np.concatenate([first.blank, second.blank]),
        count=np.concatenate([first.count, second.count]),
        carrier=np.concatenate([first.carrier, second.carrier]),
        taps=np.concatenate([first.taps, second.taps]),
        accumulate=np.concatenate([first.accumulate, second.accumulate]),
        clear=np.concatenate([first.clear, second.clear]),
        dump=np.concatenate([first.dump, second.dump]),
        dumps=first.dumps + [dataclasses.replace(record, sample=record.sample + len(first.words))
                             for record in second.dumps],
        reset_line=len(first.words),
    )
    del rng
    return trace


CASES = {
    "random": lambda: random_case(11),
    "aligned": lambda: aligned_case(12),
    "saturation": lambda: saturation_case(13),
    "overflow": lambda: overflow_case(14),
    "sys_reset": lambda: random_case(15, 30000),
    "corr_reset": lambda: reset_case(16),
    "rearm": lambda: rearm_case(18),
    "event_burst": lambda: overflow_case(19, 3000, 200),
    "four_state": lambda: aligned_case(17, 700),
}


def write_trace(trace, path):
    fields = {}
    for record in trace.dumps:
        fields[(record.sample, record.satellite)] = (
            int(record.segment_end) << 92 | int(record.wrapped) << 91 | record.position << 84
            | record.segment << 68 | record.frequency << 36 | record.meta)
    flags = (trace.carrier << 10 | trace.taps << 3 | trace.accumulate.astype(np.int64) << 2
             | trace.clear.astype(np.int64) << 1 | trace.dump.astype(np.int64))
    with open(path, "w") as handle:
        for sample in range(trace.samples):
            value = int(trace.words[sample]) << 1348 | int(trace.blank[sample]) << 1344 \
                | int(trace.count[sample]) << 1296
            for satellite in range(SATELLITES):
                field = int(flags[sample, satellite]) << 93 | fields.get((sample, satellite), 0)
                value |= field << (108 * satellite)
            handle.write(f"{value:0{LINE_DIGITS}x}\n")


@dataclasses.dataclass
class Expected:
    epochs: dict
    events: dict
    ring: dict
    after_reset: set


def expected_results(trace):
    """Ring words of every dump, the ready events and the final ring contents."""
    epochs = {}
    events = {antenna: [] for antenna in range(ANTENNAS)}
    ring = {}
    after_reset = set()
    sign = 1 - 2 * ((trace.taps[:, :, None] >> np.arange(TAPS)) & 1)
    by_satellite = {satellite: [] for satellite in range(SATELLITES)}
    for record in trace.dumps:
        by_satellite[record.satellite].append(record)
    writes = []
    for antenna in range(ANTENNAS):
        blanked = ((trace.blank >> antenna) & 1).astype(bool)
        for satellite in range(SATELLITES):
            wiped_i, wiped_q = correlator.wiped_samples(trace.words, antenna, trace.carrier[:, satellite])
            wiped_i = np.where(blanked, 0, wiped_i).astype(np.int64)
            wiped_q = np.where(blanked, 0, wiped_q).astype(np.int64)
            active = trace.accumulate[:, satellite].astype(np.int64)
            contribution_i = sign[:, satellite, :] * (wiped_i * active)[:, None]
            contribution_q = sign[:, satellite, :] * (wiped_q * active)[:, None]
            running_i = np.vstack([np.zeros((1, TAPS), np.int64), np.cumsum(contribution_i, axis=0)])
            running_q = np.vstack([np.zeros((1, TAPS), np.int64), np.cumsum(contribution_q, axis=0)])
            clears = np.flatnonzero(trace.clear[:, satellite])
            for record in by_satellite[satellite]:
                earlier = clears[clears < record.sample]
                if len(earlier) == 0:
                    raise ValueError(f"satellite {satellite} dumps at {record.sample} without a clear")
                start = int(earlier[-1])
                if trace.reset_line >= 0 and start < trace.reset_line <= record.sample:
                    raise ValueError("a dump spans the corr reset")
                sums = np.stack([running_i[record.sample] - running_i[start],
                                 running_q[record.sample] - running_q[start]], axis=1)
                if np.any(np.abs(sums) >= ACCUMULATOR_LIMIT):
                    raise ValueError("an epoch sum leaves the 20-bit accumulator")
                dumps, saturation = correlator.dump(sums)
                meta = record.meta | saturation << 6
                words = correlator.epoch_words(dumps, meta)
                channel = rings.channel_number(antenna, satellite)
                key = (channel, record.sample)
                epochs[key] = words
                if trace.reset_line < 0 or record.sample >= trace.reset_line:
                    after_reset.add(key)
                writes.append((record.sample, antenna, satellite, record.position, words))
                if record.segment_end:
                    event = rings.pack_event(satellite, record.position, (meta >> 13) & 0x7FFFFF,
                                             record.wrapped, record.segment, record.frequency,
                                             int(trace.count[record.sample]))
                    events[antenna].append((event, words, record.sample))
    writes.sort(key=lambda write: write[0])
    for sample, antenna, satellite, position, words in writes:
        for word_index, word in enumerate(words):
            ram, address = rings.antenna_ram(satellite, position, word_index)
            ring[(antenna, ram, address)] = (word, sample)
    return Expected(epochs, events, ring, after_reset)

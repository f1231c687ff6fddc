# Correlator and estimator system model

import time
from dataclasses import dataclass, field

import numpy as np

from . import registers as reg
from .correlator import (accumulate, blank_decisions, dump, epoch_words, large_counts, metadata_word,
                         wiped_samples)
from .estimator import FrequencyHistory, SlipEntry, estimate
from .predictor import (ACCESS_WINDOW, ARMING_LEAD, SEGMENT_EPOCHS, SEGMENT_MODULUS, Arming, PredictionSet,
                        TimingError)
from .rings import ANTENNAS, SATELLITES, Ring, channel_number, event_from_epoch, pack_event

PRN_RANGE = range(1, 33)
SPACING_RANGE = range(1, 9)
# Code rates within 50 ppm of one chip per 16 samples
CODE_RATE_RANGE = range(268422034, 268448878 + 1)


def _later_or_equal(segment, target):
    return (segment - target) % SEGMENT_MODULUS <= SEGMENT_MODULUS // 2


class StartRegister:
    """EPOCH_COUNT_START, shared by every slot. Each arming takes the value in force at its load sample."""

    def __init__(self):
        self.writes = []

    def write(self, sample, data):
        if reg.start_counts(data) is None:
            return reg.STATUS_REFUSED
        self.writes.append((sample, data & 0xFFFFFFFF))
        return reg.STATUS_OK

    def value_at(self, sample, window=ACCESS_WINDOW):
        """Word in force at 'sample'. A write still in flight there must not change it."""
        value = 0
        for written, data in self.writes:
            if written + window < sample:
                value = data
        for written, data in self.writes:
            if written <= sample <= written + window and data != value:
                raise TimingError(f"EPOCH_COUNT_START written at {written} races a load at {sample}")
        return value

    def counts_at(self, sample):
        return reg.start_counts(self.value_at(sample))


class SlotModel:
    """Registers, commits and predictor armings of one satellite slot."""

    def __init__(self, slot, start_register=None):
        self.slot = slot
        self.start_register = start_register if start_register is not None else StartRegister()
        self.shadow = dict(reg.SHADOW_RESET)
        self.armed = False
        self.pending = None
        self.result = reg.RESULT_RESET
        self.set_number = 0
        self.arming_number = 0
        self.ack_epoch = 0
        self.ack_segment = 0
        self.armings = []
        self.current = None
        self.log = [(0, 0, self._state())]

    # Register state
    def _state(self):
        return {
            reg.SET_STATUS: reg.set_status(self.armed, self.pending is not None, self.result,
                                           self.set_number, self.arming_number),
            reg.ACK_EPOCH: self.ack_epoch,
            reg.ACK_SEGMENT: self.ack_segment,
        }

    def _changed(self, earliest, latest):
        self.log.append((earliest, latest, self._state()))

    # Time
    def advance_to(self, sample):
        while self.pending is not None and self.pending[0].kind == "arming" and self.pending[0].load <= sample:
            self._load(self.pending[0])
        if self.current is not None:
            update = self.pending[0] if self.pending is not None else None
            applied = self.current.advance(sample, update)
            if applied is not None:
                _, flag, epoch_count, segment = applied
                self.pending = None
                self.result = reg.RESULT_APPLIED
                self.set_number = self.current.set_number
                self.ack_epoch = epoch_count
                self.ack_segment = segment
                self._changed(flag, flag)

    def _load(self, prediction):
        load = prediction.load
        if self.current is not None:
            self.current.stop = load
            self.current.advance(load - 1)
        self.arming_number = (self.arming_number + 1) & 0xF
        epoch_start, segment_start = self.start_register.counts_at(load)
        self.current = Arming(prediction, self.arming_number, epoch_start, segment_start)
        self.armings.append(self.current)
        self.pending = None
        self.armed = True
        self.result = reg.RESULT_APPLIED
        self.set_number = 0
        self.ack_epoch = epoch_start
        self.ack_segment = segment_start
        self._changed(load, load)

    def _segment_starts_between(self, first, last):
        if self.current is None:
            return []
        starts = []
        probe = self.current.next_segment_start()
        if probe is not None and first <= probe <= last:
            starts.append(probe)
        return starts

    # Register writes
    def write(self, sample, offset, data):
        """Apply a register write that the host sends at 'sample'. Returns the bus status."""
        self.advance_to(sample)
        if offset in reg.SHADOW_RESET:
            if self.pending is not None:
                return reg.STATUS_REFUSED
            self.shadow[offset] = data & reg.SHADOW_MASK[offset]
            return reg.STATUS_OK
        if offset != reg.COMMAND:
            return reg.STATUS_BAD_ADDRESS
        if data == reg.COMMIT_ARMING:
            return self._commit_arming(sample)
        if data == reg.COMMIT_UPDATE:
            return self._commit_update(sample)
        if data == reg.CANCEL:
            return self._cancel(sample)
        if data == reg.DISARM:
            return self._disarm(sample)
        raise ValueError(f"slot {self.slot}: command {data} is not defined")

    def _shadow_set(self, kind):
        shadow = self.shadow
        return PredictionSet(
            kind=kind, frequency=shadow[reg.FREQUENCY], step=shadow[reg.FREQUENCY_STEP],
            rate=shadow[reg.CODE_RATE], bit_signs=shadow[reg.BIT_SIGNS], start_segment=shadow[reg.START_SEGMENT],
            prn=shadow[reg.PRN_SPACING] & 0x3F, spacing=(shadow[reg.PRN_SPACING] >> 8) & 0xF,
            load=shadow[reg.LOAD_COUNT_LOW] | shadow[reg.LOAD_COUNT_HIGH] << 32,
            code_phase=shadow[reg.CODE_PHASE], carrier_phase=shadow[reg.CARRIER_PHASE],
            bit_index=shadow[reg.BIT_INDEX])

    def _commit_arming(self, sample):
        if self.pending is not None:
            return reg.STATUS_REFUSED
        prediction = self._shadow_set("arming")
        if prediction.prn not in PRN_RANGE or prediction.spacing not in SPACING_RANGE:
            return reg.STATUS_REFUSED
        if prediction.bit_index >= SEGMENT_EPOCHS or prediction.code_phase >> 22 > 1022:
            return reg.STATUS_REFUSED
        if prediction.rate not in CODE_RATE_RANGE:
            return reg.STATUS_REFUSED
        deadline = prediction.load - ARMING_LEAD
        if sample + ACCESS_WINDOW <= deadline:
            self.pending = (prediction, sample)
        elif sample > deadline:
            self.result = reg.RESULT_LATE
        else:
            raise TimingError(f"slot {self.slot}: arming commit at {sample} too close to L - 256 = {deadline}")
        self._changed(sample, sample + ACCESS_WINDOW)
        return reg.STATUS_OK

    def _commit_update(self, sample):
        if self.pending is not None:
            return reg.STATUS_REFUSED
        prediction = self._shadow_set("update")
        if prediction.rate not in CODE_RATE_RANGE:
            return reg.STATUS_REFUSED
        if not self.armed:
            self.result = reg.RESULT_NOT_RUNNING
            self._changed(sample, sample + ACCESS_WINDOW)
            return reg.STATUS_OK
        target = prediction.start_segment
        running = self.current.running_segment()
        late = _later_or_equal(running, target)
        for start in self._segment_starts_between(sample, sample + ACCESS_WINDOW):
            if _later_or_equal(running + 1, target) != late:
                raise TimingError(f"slot {self.slot}: update commit at {sample} too close to segment start {start}")
        if late:
            self.result = reg.RESULT_LATE
        else:
            self.pending = (prediction, sample)
        self._changed(sample, sample + ACCESS_WINDOW)
        return reg.STATUS_OK

    def _pending_deadline(self):
        prediction = self.pending[0]
        if prediction.kind == "arming":
            return prediction.load
        return self.current.next_segment_start()

    def _cancel(self, sample):
        if self.pending is None:
            return reg.STATUS_OK
        deadline = self._pending_deadline()
        if deadline is not None and sample <= deadline <= sample + ACCESS_WINDOW:
            raise TimingError(f"slot {self.slot}: cancel at {sample} races the pending commit")
        self.pending = None
        self.result = reg.RESULT_CANCELLED
        self._changed(sample, sample + ACCESS_WINDOW)
        return reg.STATUS_OK

    def _disarm(self, sample):
        if self.current is not None:
            flag = self.current.next_flag
            if flag is not None and sample <= flag <= sample + ACCESS_WINDOW:
                raise TimingError(f"slot {self.slot}: disarm at {sample} races an epoch end")
            self.current.stop = sample
            self.current = None
        if self.pending is not None:
            self.pending = None
            self.result = reg.RESULT_CANCELLED
        self.armed = False
        self._changed(sample, sample + ACCESS_WINDOW)
        return reg.STATUS_OK

    def finish(self, total):
        self.advance_to(total - 1)

    # Register reads
    def read(self, offset, sample, window=ACCESS_WINDOW):
        """Value of a read register at 'sample', checked to be stable while the read is in flight."""
        if offset == reg.EPOCH_COUNT:
            return self._epoch_count_at(sample, window)
        if offset in reg.SHADOW_RESET:
            raise ValueError("shadow registers are read back by the testbench itself")
        value = None
        for earliest, latest, state in self.log:
            if latest <= sample:
                value = state[offset]
        for earliest, latest, state in self.log:
            if latest > sample and earliest <= sample + window and state[offset] != value:
                raise TimingError(f"slot {self.slot}: register {offset:#x} changes while read at {sample}")
        return value

    def _epoch_count_at(self, sample, window):
        for arming in self.armings:
            if not arming.load <= sample or (arming.stop is not None and sample >= arming.stop):
                continue
            # Epoch 0's count holds from L, before accumulation starts
            for epoch in arming.epochs:
                if (epoch.index == 0 or epoch.start <= sample) and sample + window < epoch.end:
                    return epoch.count
        raise TimingError(f"slot {self.slot}: epoch count at {sample} is not stable")


def accumulating(slots, first, last):
    """True if any channel accumulates a sample in first to last."""
    for slot in slots:
        for arming in slot.armings:
            if arming.epochs and arming.epochs[0].start <= last and first < arming.epochs[-1].end:
                return True
    return False


def blank_masks(samples, writes, slots):
    """Blank decision of every sample of every antenna under the BLANK_CONTROL writes."""
    masks = []
    for antenna in range(ANTENNAS):
        counts = large_counts(samples, antenna)
        control = reg.BLANK_RESET
        mask = blank_decisions(counts, control)
        for sample, target, value in writes:
            if target != antenna:
                continue
            changed = blank_decisions(counts, value)
            window = slice(sample, sample + ACCESS_WINDOW + 1)
            if not np.array_equal(mask[window], changed[window]) and \
                    accumulating(slots, sample, sample + ACCESS_WINDOW):
                raise TimingError(f"BLANK_CONTROL of antenna {antenna} written at {sample} changes "
                                  "blanking while channels accumulate")
            mask[sample:] = changed[sample:]
            control = value
        masks.append(mask)
    return masks


@dataclass
class ModelResult:
    total: int
    records: list = field(default_factory=list)
    ring_writes: list = field(default_factory=list)
    events: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    details: list = field(default_factory=list)
    overflows: list = field(default_factory=list)
    blanked: list = field(default_factory=list)


def run(samples, actions, restart_count=0, keep_details=False, progress=None):
    """Run the model over sample words and host writes.

    actions is a list of (sample, address, data) register writes in the order they are sent.
    """
    samples = np.asarray(samples, dtype=np.uint16)
    total = len(samples)
    say = progress or (lambda message: None)
    started = time.monotonic()
    start_register = StartRegister()
    slots = [SlotModel(slot, start_register) for slot in range(SATELLITES)]

    # Host writes
    blank_writes = []
    for sample, address, data in actions:
        located = reg.split_slot_address(address)
        if located is None:
            antenna = reg.blank_antenna(address)
            if address == reg.EPOCH_COUNT_START:
                if start_register.write(sample, data) != reg.STATUS_OK:
                    raise ValueError(f"write {address:#x} = {data:#x} at {sample} is refused")
            elif antenna is not None:
                blank_writes.append((sample, antenna, data & reg.BLANK_MASK))
            elif address not in reg.SYSTEM_WRITABLE:
                raise ValueError(f"write to {address:#x} is not modelled")
            continue
        slot, offset = located
        status = slots[slot].write(sample, offset, data)
        if status != reg.STATUS_OK:
            raise ValueError(f"write {address:#x} = {data:#x} at {sample} gets status {status}")
    for slot in slots:
        slot.finish(total)
    say(f"predictors done ({time.monotonic() - started:.1f} s)")

    # Blanking
    result = ModelResult(total=total, slots=slots)
    result.blanked = blank_masks(samples, blank_writes, slots)
    rings = [Ring() for _ in range(ANTENNAS * SATELLITES)]
    histories = [FrequencyHistory() for _ in range(ANTENNAS * SATELLITES)]
    slip_entries = [SlipEntry() for _ in range(ANTENNAS * SATELLITES)]
    for slot in slots:
        for arming in slot.armings:
            epochs = arming.epochs
            if not epochs:
                continue
            first, last = epochs[0].start, epochs[-1].end
            chips, indices = arming.waveforms(first, last)
            starts = np.array([epoch.start - first for epoch in epochs], dtype=np.int64)
            words = samples[first:last]
            for antenna in range(ANTENNAS):
                channel = channel_number(antenna, slot.slot)
                wiped_i, wiped_q = wiped_samples(words, antenna, indices, result.blanked[antenna][first:last])
                sums = accumulate(wiped_i, wiped_q, chips, arming.spacing, starts)
                for epoch, epoch_sums in zip(epochs, sums):
                    dumps, saturation = dump(epoch_sums)
                    metadata = metadata_word(epoch.count, epoch.arming_number, epoch.sign, epoch.sign_valid,
                                             saturation, epoch.partial, epoch.set_number)
                    ring_words = epoch_words(dumps, metadata)
                    rings[channel].write(epoch.count, ring_words)
                    result.ring_writes.append((epoch.end, channel, epoch.count, ring_words))
                    if epoch.bit_index != SEGMENT_EPOCHS - 1:
                        continue
                    event = event_from_epoch(slot.slot, epoch)
                    result.events.append((channel, event, pack_event(**event)))
                    details = {}
                    record = estimate(rings[channel].window(event["position"]), event, histories[channel],
                                      channel, restart_count, details, slip_entries[channel])
                    result.records.append((event["timestamp"], channel, record))
                    if details["fft_overflow"]:
                        result.overflows.append((event["timestamp"], channel))
                    if keep_details:
                        details["epoch"] = epoch
                        details["arming"] = arming
                        result.details.append(details)
        say(f"slot {slot.slot} correlated ({time.monotonic() - started:.1f} s)")

    result.records.sort(key=lambda item: (item[0], item[1]))
    result.ring_writes.sort(key=lambda item: (item[0], item[1]))
    result.events.sort(key=lambda item: (item[1]["timestamp"], item[0]))
    if keep_details:
        result.details.sort(key=lambda item: (item["timestamp"], item["channel"]))
    return result

# Test case generator

import argparse
import json
import math
import pathlib
import sys
import time

import numpy as np

from . import registers as reg
from .accuracy import carrier_table_efficiency, quantizer_efficiency
from .estimator import unpack_record
from .host import Prediction, arming_writes, update_writes
from .predictor import PROMPT_TAP, SAMPLE_RATE, SEGMENT_EPOCHS, SEGMENT_MODULUS, TAP_HISTORY
from .rings import pack_event, unpack_event
from .signal import CHIP_RATE, CHIPS_PER_BIT, Satellite, Scene, direction
from .system import run
from .truth import continuous_truth, residual_truth, unwrap_error

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
SAMPLES_PER_MS = SAMPLE_RATE / 1000
LINE_SPACING = 64
ARMING_MARGIN = 2000
UPDATE_MARGIN = round(2 * SAMPLES_PER_MS)
READ_STABLE = 4096
RECORD_SETTLE = 16368

STREAM_WRITES = [
    (reg.STREAM_IP, 0xC0A80A01),
    (reg.STREAM_MAC_HIGH, 0x00000200),
    (reg.STREAM_MAC_LOW, 0x00000001),
    (reg.STREAM_CONTROL, 0x80000000 | 7010),
]


def case_names():
    """Definitions in tests/cases that this generator reads (other units keep their own files there)."""
    names = []
    for path in sorted(CASE_DIRECTORY.glob("*.json")):
        with open(path) as handle:
            definition = json.load(handle)
        if isinstance(definition, dict) and "satellites" in definition and "duration_ms" in definition:
            names.append(path.stem)
    return names


def load_definition(name):
    path = CASE_DIRECTORY / f"{name}.json"
    if not path.exists():
        raise FileNotFoundError(f"no case definition {path}")
    with open(path) as handle:
        return json.load(handle)


def ms(value):
    return round(value * SAMPLES_PER_MS)


# Scene
def _bits(kind, rng, count=64):
    if kind == "random":
        return np.where(rng.random(count) < 0.5, -1, 1).astype(np.int8)
    if kind == "alternating":
        return np.array([1 if index % 2 == 0 else -1 for index in range(count)], dtype=np.int8)
    if kind == "ones":
        return np.ones(count, dtype=np.int8)
    raise ValueError(f"bit pattern {kind} is not defined")


def _draw(settings, key, rng, low, high):
    if key not in settings:
        settings[key] = float(rng.uniform(low, high))
    return settings[key]


def build_scene(definition):
    """Scene, per-slot settings and predictions of a definition. Random fields are drawn from the seed."""
    rng = np.random.default_rng(definition["seed"])
    defaults = definition.get("satellite_defaults", {})
    satellites = []
    settings_by_slot = {}
    for entry in definition["satellites"]:
        settings = dict(defaults)
        settings.update(entry)
        _draw(settings, "doppler", rng, -4000.0, 4000.0)
        _draw(settings, "doppler_rate", rng, -0.8, 0.8)
        _draw(settings, "azimuth", rng, 0.0, 360.0)
        _draw(settings, "elevation", rng, 10.0, 85.0)
        _draw(settings, "bit_edge_ms", rng, 0.0, 20.0)
        _draw(settings, "carrier_start", rng, 0.0, 1.0)
        spacing = settings.setdefault("spacing", 4)
        _draw(settings, "frequency_error", rng, -25.0, 25.0)
        _draw(settings, "rate_error", rng, -0.2, 0.2)
        _draw(settings, "code_error", rng, -spacing, spacing)
        _draw(settings, "carrier_error", rng, 0.0, 1.0)
        bits = _bits(settings.get("bits", "random"), rng)
        satellite = Satellite(
            prn=settings["prn"], cn0=settings.get("cn0", 45.0), doppler=settings["doppler"],
            doppler_rate=settings["doppler_rate"], code_start=0.0, carrier_start=settings["carrier_start"],
            line_of_sight=direction(settings["azimuth"], settings["elevation"]), bits=bits,
            phase_steps=[(ms(when), cycles) for when, cycles in settings.get("phase_steps", [])],
            frequency_jumps=[(ms(when), hertz) for when, hertz in settings.get("frequency_jumps", [])])
        satellites.append(satellite)
        settings_by_slot[settings["slot"]] = settings
    antennas = np.array(definition.get("antennas", [[0, 0, 0], [1.0, 0, 0], [0, 1.0, 0], [1.0, 1.0, 0]]),
                        dtype=np.float64)
    pulses = []
    for item in definition.get("pulses", []):
        for repeat in range(item.get("count", 1)):
            start = ms(item["start_ms"] + repeat * item.get("period_ms", 0.0))
            pulses.append((item["antenna"], start, ms(item["length_ms"]), item["power_db"]))
    scene = Scene(antennas=antennas, satellites=satellites, threshold=definition.get("threshold", 1.0),
                  pulses=pulses)

    # Place a bit edge of every satellite at its chosen time at the array origin
    for satellite, entry in zip(satellites, definition["satellites"]):
        settings = settings_by_slot[entry["slot"]]
        edge = settings["bit_edge_ms"] * SAMPLES_PER_MS
        bit_number = 1000 + int(rng.integers(0, 1000))
        origin = float(scene.code_position(satellite, 0, edge)) - scene.geometric_delay(satellite, 0) * CHIP_RATE
        satellite.code_start = bit_number * CHIPS_PER_BIT - origin

    predictions = {}
    for satellite, entry in zip(satellites, definition["satellites"]):
        settings = settings_by_slot[entry["slot"]]
        predictions[entry["slot"]] = Prediction(
            scene=scene, satellite=satellite, frequency_error=settings["frequency_error"],
            rate_error=settings["rate_error"], code_error=settings["code_error"],
            carrier_error=settings["carrier_error"], wrong_segments=tuple(settings.get("wrong_segments", [])),
            frequency_offsets=[(segment, hertz) for segment, hertz in settings.get("frequency_offsets", [])])
    return scene, settings_by_slot, predictions, rng


# Plan
class Schedule:
    """Host lines at sample counts, at least LINE_SPACING apart and in the order they are sent."""

    def __init__(self):
        self.groups = []

    def add(self, requested, lines, tag=None):
        self.groups.append({"requested": int(requested), "lines": lines, "tag": tag})

    def assign(self):
        cursor = 0
        for group in sorted(self.groups, key=lambda item: item["requested"]):
            start = max(group["requested"], cursor)
            group["samples"] = [start + LINE_SPACING * index for index in range(len(group["lines"]))]
            cursor = group["samples"][-1] + LINE_SPACING
        return sorted(self.groups, key=lambda item: item["samples"][0])


def _arming_load(prediction, settings):
    requested = ms(settings.get("load_ms", 2.0))
    mode = settings.get("epoch0", "any")
    if mode == "bit_edge":
        return int(round(prediction.bit_edge_near(requested + TAP_HISTORY))) - TAP_HISTORY, True
    if mode == "epoch_edge":
        return int(round(prediction.epoch_edge_near(requested + TAP_HISTORY))) - TAP_HISTORY, True

    # Keep L + 48 clear of an epoch edge so the host and the predictor agree on epoch 0
    load = requested
    while abs(prediction.epoch_edge_near(load + TAP_HISTORY) - (load + TAP_HISTORY)) < 32:
        load += 64
    return load, False


def _start_counts(definition):
    """EPOCH_COUNT_START writes of a definition as (sample, word), in time order."""
    writes = []
    for item in definition.get("epoch_count_start", []):
        writes.append((ms(item["write_ms"]), reg.start_word(item["epoch"], item["segment"] & 0xFFFF)))
    return sorted(writes)


def _segment_start_at(start_writes, load):
    """K0 that an arming loading at 'load' takes. The model checks that no write races the load."""
    word = 0
    for sample, data in start_writes:
        if sample < load:
            word = data
    return reg.start_counts(word)[1]


def plan(definition, scene, settings_by_slot, predictions, rng):
    schedule = Schedule()
    duration = ms(definition["duration_ms"])
    armings = {}
    reads = []

    # Epoch count and segment number starts, each read back
    start_writes = _start_counts(definition)
    for sample, word in start_writes:
        schedule.add(sample, [("write", reg.EPOCH_COUNT_START, word), ("expect", reg.EPOCH_COUNT_START, word)],
                     "start")

    # Stream set-up, blanking and reset values
    schedule.add(0, [("write", address, data) for address, data in STREAM_WRITES], "stream")
    blanking = [("write", reg.BLANK_CONTROL + 4 * item["antenna"], item["control"])
                for item in definition.get("blank_control", [])]
    if blanking:
        schedule.add(LINE_SPACING * 8, blanking, "blanking")
    schedule.add(LINE_SPACING * 4, [("expect", reg.CORR_STATUS, 1),
                                    ("expect", reg.slot_address(0, reg.SET_STATUS), None),
                                    ("expect", reg.slot_address(11, reg.SET_STATUS), None)], "reset")

    # Armings
    reference = None
    for slot in sorted(settings_by_slot):
        settings = settings_by_slot[slot]
        if not settings.get("armed", True):
            continue
        prediction = predictions[slot]
        load, full = _arming_load(prediction, settings)
        values = prediction.arming(load, settings["spacing"], full)
        if definition.get("aligned"):
            if reference is None:
                reference = values
            else:
                own = prediction.arming(reference["load"], settings["spacing"], True)
                for key in ("load", "code_phase", "rate", "bit_index", "spacing"):
                    own[key] = reference[key]
                values = own
        values["segment_start"] = _segment_start_at(start_writes, values["load"])
        armings[slot] = values
        commit = ms(settings["arming_commit_ms"]) if "arming_commit_ms" in settings else ms(0.5)
        lines = [("write", address, data) for address, data in arming_writes(slot, values)]
        schedule.add(commit, lines, ("arming", slot))
        after = values["load"] + 2048
        schedule.add(after, [("expect", reg.slot_address(slot, offset), None)
                             for offset in (reg.SET_STATUS, reg.ACK_EPOCH, reg.ACK_SEGMENT)], "read")

        # Epoch count in the middle of later epochs
        for epoch in settings.get("epoch_reads", [25]):
            middle = prediction.crossing((values["absolute_epoch"] + epoch) * 1023 + 511,
                                         values["load"] + ms(epoch))
            if middle + READ_STABLE < duration:
                schedule.add(middle, [("expect", reg.slot_address(slot, reg.EPOCH_COUNT), None)], "read")

        # Updates
        updates = settings.get("updates", "none")
        segments = []
        last_segment = (values["bit_index"] + int(duration / SAMPLES_PER_MS)) // SEGMENT_EPOCHS + 1
        if updates == "every":
            segments = list(range(1, last_segment + 1))
        elif isinstance(updates, list):
            segments = updates
        previous_start = values["load"]
        segment_start = values["segment_start"]
        for segment in segments:
            offset = float(rng.uniform(-1, 1)) * settings.get("update_frequency_error", 0.0)
            update = prediction.update(values, segment, offset)
            update["segment"] = (segment_start + segment) & 0xFFFF
            request = max(previous_start + ms(1.0), update["start"] - ms(settings.get("update_lead_ms", 16.0)))
            if request + 7 * LINE_SPACING > update["start"] - UPDATE_MARGIN - ms(0.5):
                continue
            if update["start"] + 2048 + READ_STABLE > duration:
                break
            lines = [("write", address, data) for address, data in update_writes(slot, update)]
            schedule.add(request, lines, ("update", slot, segment, update["start"]))
            schedule.add(update["start"] + 2048, [("expect", reg.slot_address(slot, offset), None)
                                                   for offset in (reg.SET_STATUS, reg.ACK_EPOCH,
                                                                  reg.ACK_SEGMENT)], "read")
            previous_start = update["start"]

    # Late and refused commits
    for action in definition.get("actions", []):
        slot = action["slot"]
        prediction = predictions.get(slot)
        kind = action["kind"]
        if kind == "late_update":
            values = armings[slot]
            update = prediction.update(values, action["segment"], 7.0)
            update["segment"] = (values["segment_start"] + action["segment"]) & 0xFFFF
            update["bit_signs"] ^= 0xFFFF
            commit = int(update["start"] + ms(action.get("after_start_ms", 3.0)))
            lines = [("write", address, data) for address, data in update_writes(slot, update)]
            schedule.add(commit - 5 * LINE_SPACING, lines, ("late_update", slot))
            schedule.add(commit + 2048, [("expect", reg.slot_address(slot, offset), None)
                                         for offset in (reg.SET_STATUS, reg.ACK_EPOCH, reg.ACK_SEGMENT)], "read")
        elif kind == "late_arming":
            if prediction is None:
                raise ValueError("a late arming needs a satellite in its slot")
            settings = settings_by_slot[slot]
            values = prediction.arming(ms(action["load_ms"]), settings["spacing"])
            commit = ms(action["commit_ms"])
            lines = [("write", address, data) for address, data in arming_writes(slot, values)]
            schedule.add(commit - 10 * LINE_SPACING, lines, ("late_arming", slot))
            schedule.add(commit + 2048, [("expect", reg.slot_address(slot, reg.SET_STATUS), None)], "read")
        elif kind == "rearm":
            settings = dict(settings_by_slot[slot], epoch0=action.get("epoch0", "bit_edge"),
                            load_ms=action["load_ms"])
            load, full = _arming_load(prediction, settings)
            values = prediction.arming(load, settings["spacing"], full)
            values["segment_start"] = _segment_start_at(start_writes, values["load"])
            commit = values["load"] - ms(action.get("lead_ms", 3.0))
            lines = [("write", address, data) for address, data in arming_writes(slot, values)]
            schedule.add(commit - 11 * LINE_SPACING, lines, ("arming", slot))
            schedule.add(values["load"] + 2048, [("expect", reg.slot_address(slot, offset), None)
                                                 for offset in (reg.SET_STATUS, reg.ACK_EPOCH, reg.ACK_SEGMENT)],
                         "read")
        elif kind == "unarmed_update":
            values = {"frequency": 0x00100000, "step": 0, "rate": 0x10000000, "bit_signs": 0x5555,
                      "segment": action.get("segment", 3)}
            commit = ms(action["commit_ms"])
            lines = [("write", address, data) for address, data in update_writes(slot, values)]
            schedule.add(commit - 5 * LINE_SPACING, lines, ("unarmed_update", slot))
            schedule.add(commit + 2048, [("expect", reg.slot_address(slot, reg.SET_STATUS), None)], "read")
        else:
            raise ValueError(f"action {kind} is not defined")

    return schedule.assign(), armings, duration


# Record properties
def effective_cn0(true_cn0, offset_samples):
    """C/N0 that the peak tap sees: the true figure less the quantizer, carrier table and tap offset losses."""
    tap_gain = max(1.0 - abs(offset_samples) / 16.0, 1e-3) ** 2
    return true_cn0 + 10 * math.log10(quantizer_efficiency() * carrier_table_efficiency() * tap_gain)


def _record_places(result):
    """Arming order, arming and epoch of every segment end, by slot, arming number and epoch count."""
    places = {}
    for slot in result.slots:
        for order, arming in enumerate(slot.armings, start=1):
            for epoch in arming.epochs:
                if epoch.bit_index == SEGMENT_EPOCHS - 1:
                    segment = (epoch.segment - arming.segment_start) % SEGMENT_MODULUS
                    places[(slot.slot, arming.arming_number, epoch.count)] = (order, arming, epoch, segment)
    return places


def _selected(check, records, places):
    """Records that a check's slots, antennas, arming, segments and conditions select, in time order."""
    slots = check.get("slots", [check["slot"]] if "slot" in check else None)
    antennas = check.get("antennas", [0, 1, 2, 3])
    first, last = check.get("segments") or [0, SEGMENT_MODULUS]
    chosen = []
    previous = {}
    for timestamp, channel, record in records:
        fields = unpack_record(record)
        antenna, slot = divmod(channel, 12)
        order, arming, epoch, segment = places[(slot, fields["arming_number"], fields["epoch_count"])]
        before = previous.get(channel)
        previous[channel] = fields
        if slots is not None and slot not in slots or antenna not in antennas:
            continue
        if order != check.get("arming", 1) or not first <= segment <= last:
            continue
        if check.get("valid_only") and not fields["flags"] & 1:
            continue
        if check.get("across_wrap") and (before is None or before["epoch_count"] < fields["epoch_count"]):
            continue
        chosen.append((channel, fields, arming, epoch, segment))
    return chosen


def resolve_checks(definition, records, result, scene, predictions, progress=print):
    """Lines of checks.txt for the definition's checks, each also tried on the model's own records."""
    places = _record_places(result)
    lines = []
    summary = []
    for check in definition.get("checks", []):
        kind = check["kind"]
        label = check["label"]
        chosen = _selected(check, records, places)
        if not chosen:
            raise ValueError(f"check {label} selects no record")
        held = 0
        count = 0
        if kind == "flags":
            mask, value = int(check["mask"], 16), int(check["value"], 16)
            for channel, fields, arming, epoch, segment in chosen:
                lines.append(f"flags {channel} {fields['epoch_count']} {fields['arming_number']} "
                             f"{mask:04x} {value:04x} {label}")
                held += fields["flags"] & mask == value
                count += 1
        elif kind == "tap":
            for channel, fields, arming, epoch, segment in chosen:
                lines.append(f"tap {channel} {fields['epoch_count']} {fields['arming_number']} {check['tap']} {label}")
                held += fields["tap"] == check["tap"]
                count += 1
        elif kind == "cn0":
            # Each record within its tolerance of its own effective figure, and their mean bias within its own
            tolerance = round(check["record_tolerance_db"] * 256)
            biases = []
            for channel, fields, arming, epoch, segment in chosen:
                antenna, slot = divmod(channel, 12)
                satellite = predictions[slot].satellite
                delay = residual_truth(scene, satellite, antenna, arming, epoch)["delay"]
                offset = delay - (fields["tap"] - PROMPT_TAP) * arming.spacing
                figure = round(effective_cn0(satellite.cn0, offset) * 256)
                biases.append(fields["cn0"] - figure)
                lines.append(f"cn0 {channel} {fields['epoch_count']} {fields['arming_number']} {figure} {tolerance} "
                             f"{label}")
                held += abs(fields["cn0"] - figure) <= tolerance
                count += 1
            lines.append(f"mean {label} {len(chosen)} {round(check['mean_tolerance_db'] * 256)}")
            progress(f"check {label}: mean C/N0 bias {sum(biases) / len(biases) / 256:+.2f} dB against the "
                     f"effective figure in the model")
        elif kind == "slip_detect":
            # An event breaks a channel's unwrap when the host's unwrap errors over the records of the event's
            # segments do not sum to zero, and then one of those records must be flagged slip
            first, last = check["segments"]
            previous = {}
            events = {}
            for channel, fields, arming, epoch, segment in _selected(dict(check, segments=None), records, places):
                antenna, slot = divmod(channel, 12)
                current = {"phase": fields["phase"], "frequency": fields["frequency"],
                           "truth": continuous_truth(scene, predictions[slot].satellite, antenna, arming, epoch)}
                before = previous.get(channel)
                previous[channel] = current
                if before is None or fields["flags"] & 0x200 or not first <= segment <= last:
                    continue
                events.setdefault(channel, []).append((unwrap_error(before, current), fields))
            broken = 0
            for channel, items in sorted(events.items()):
                if len(items) != last - first + 1:
                    raise ValueError(f"check {label}: channel {channel} has {len(items)} records with continuity in "
                                     f"segments {first} to {last}")
                if sum(error for error, _ in items) == 0:
                    continue
                broken += 1
                flagged = [fields for _, fields in items if fields["flags"] & 0x300 == 0x100]
                target = flagged[0] if flagged else next(fields for error, fields in items if error)
                lines.append(f"flags {channel} {target['epoch_count']} {target['arming_number']} 0300 0100 {label}")
                held += bool(flagged)
                count += 1
            if broken == 0:
                raise ValueError(f"check {label}: the event breaks no unwrap, so the case shows no slip")
        elif kind == "epoch":
            # A condition of the case's own design, which the bench compares bit for bit anyway
            for channel, fields, arming, epoch, segment in chosen:
                if fields["epoch_count"] != check["epoch"]:
                    raise ValueError(f"check {label}: channel {channel} segment {segment} ends at epoch "
                                     f"{fields['epoch_count']}, not {check['epoch']}")
                held += 1
                count += 1
        else:
            raise ValueError(f"check kind {kind} is not defined")
        note = "all hold" if held == count else f"{count - held} do not hold"
        progress(f"check {label}: {count} records, {note} in the model")
        summary.append({"label": label, "kind": kind, "records": count, "held_in_model": held})
    return lines, summary


# Sample count start
COUNT_MODULUS = 1 << 48


def _shift_counts(start, lines, records, events):
    """Host lines, records and ready events for a stream whose sample count starts at 'start'.

    The model runs with counts from 0, which the image matches only if every compare of a count is
    made modulo 2^48. The host lines keep their sample indices, their load counts move by start.
    """
    if start == 0:
        return lines, records, events
    shifted = []
    low = {}
    for sample, kind, address, data in lines:
        located = reg.split_slot_address(address) if address is not None else None
        if kind == "write" and located and located[1] == reg.LOAD_COUNT_LOW:
            low[located[0]] = len(shifted)
        elif kind == "write" and located and located[1] == reg.LOAD_COUNT_HIGH:
            index = low.pop(located[0])
            old = shifted[index]
            load = ((data & 0xFFFF) << 32 | old[3]) + start
            load %= COUNT_MODULUS
            shifted[index] = old[:3] + (load & 0xFFFFFFFF,)
            data = load >> 32
        shifted.append((sample, kind, address, data))
    if low:
        raise ValueError("a LOAD_COUNT_LOW write has no LOAD_COUNT_HIGH after it")
    moved = []
    for timestamp, channel, record in records:
        record = bytearray(record)
        value = (int.from_bytes(record[8:14], "big") + start) % COUNT_MODULUS
        record[8:14] = value.to_bytes(6, "big")
        moved.append((timestamp, channel, bytes(record)))
    moved_events = []
    for channel, event, packed in events:
        fields = unpack_event(packed)
        fields["timestamp"] = (fields["timestamp"] + start) % COUNT_MODULUS
        moved_events.append((channel, event, pack_event(**fields)))
    return shifted, moved, moved_events


# Generation
def _check_margins(groups, result):
    """Arming commits at least 2,000 samples before L, on-time updates 2 ms before their segment."""
    problems = []
    for group in groups:
        tag = group["tag"]
        if not isinstance(tag, tuple):
            continue
        commit = group["samples"][-1]
        slot = result.slots[tag[1]]
        if tag[0] == "arming":
            load = next((arming.load for arming in slot.armings if arming.load > commit), None)
            if load is None or load - commit < ARMING_MARGIN:
                problems.append(f"slot {tag[1]}: arming commit at {commit} is not {ARMING_MARGIN} before L")
        elif tag[0] == "update":
            segment = tag[2]
            starts = [epoch.start for arming in slot.armings for epoch in arming.epochs
                      if epoch.bit_index == 0 and (arming.bit_index + epoch.index) // SEGMENT_EPOCHS == segment
                      and arming.load < commit]
            if not starts or starts[0] - commit < UPDATE_MARGIN:
                problems.append(f"slot {tag[1]}: update for segment {segment} committed at {commit} "
                                f"is not 2 ms before its start")
    if problems:
        raise RuntimeError("; ".join(problems))


def generate(name, out_directory=None, progress=print, keep_details=False, write_files=True):
    started = time.monotonic()
    definition = load_definition(name)
    progress(f"case {name}: planning")
    scene, settings_by_slot, predictions, rng = build_scene(definition)
    groups, armings, duration = plan(definition, scene, settings_by_slot, predictions, rng)
    end = max(duration, groups[-1]["samples"][-1] + LINE_SPACING)

    progress(f"case {name}: generating {end} samples")
    noise_seed = definition["seed"] * 7919 + 17
    samples = scene.generate(end, noise_seed, progress=progress)

    progress(f"case {name}: running the model")
    writes = [(sample, line[1], line[2]) for group in groups
              for sample, line in zip(group["samples"], group["lines"]) if line[0] == "write"]
    result = run(samples, writes, keep_details=keep_details, progress=progress)
    _check_margins(groups, result)
    if result.overflows:
        raise RuntimeError(f"FFT values leave 18 bits in records {result.overflows}, which the data path leaves open")

    # Fill in the register reads
    lines = []
    for group in groups:
        for sample, line in zip(group["samples"], group["lines"]):
            kind, address, data = line
            if kind == "expect" and data is None:
                slot, offset = reg.split_slot_address(address)
                data = result.slots[slot].read(offset, sample, READ_STABLE)
            lines.append((sample, kind, address, data))
    lines.append((end, "end", None, None))

    limit = end - RECORD_SETTLE
    records = [(timestamp, channel, record) for timestamp, channel, record in result.records if timestamp <= limit]
    check_lines, check_summary = resolve_checks(definition, records, result, scene, predictions, progress)
    count_start = definition.get("sample_count_start", 0)
    lines, records, result.events = _shift_counts(count_start, lines, records, result.events)
    summary = _summary(definition, name, end, limit, armings, result, records, groups)
    summary["checks"] = check_summary
    summary["sample_count_start"] = count_start
    progress(f"case {name}: {len(records)} records, {len(result.ring_writes)} ring epochs, "
             f"{time.monotonic() - started:.1f} s")
    if write_files:
        _write(out_directory, name, samples, lines, records, result, summary, limit, check_lines)
    return {"samples": samples, "lines": lines, "records": records, "result": result, "summary": summary,
            "scene": scene, "predictions": predictions, "armings": armings}


def _summary(definition, name, end, limit, armings, result, records, groups):
    valid = sum(1 for _, _, record in records if record[3] & 1)
    slots = {}
    for slot in result.slots:
        if not slot.armings:
            continue
        slots[str(slot.slot)] = {
            "loads": [arming.load for arming in slot.armings],
            "segment_ends": [epoch.end for arming in slot.armings for epoch in arming.epochs
                             if epoch.bit_index == SEGMENT_EPOCHS - 1],
            "epochs": sum(len(arming.epochs) for arming in slot.armings),
        }
    return {
        "name": name,
        "definition": definition,
        "generated_by": "python3 -m model.cases",
        "total_samples": end,
        "end": end,
        "record_timestamp_limit": limit,
        "records": len(records),
        "valid_records": valid,
        "ring_epochs": len(result.ring_writes),
        "armings": {str(slot): {key: value for key, value in values.items()} for slot, values in armings.items()},
        "slots": slots,
        "host_lines": sum(len(group["lines"]) for group in groups) + 1,
    }


def _write(directory, name, samples, lines, records, result, summary, limit, check_lines):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    samples.astype("<u2").tofile(directory / "samples.u16")
    header = f"# generated by python3 -m model.cases {name}\n"
    with open(directory / "host.txt", "w") as handle:
        handle.write(header)
        for sample, kind, address, data in lines:
            if kind == "end":
                handle.write(f"{sample} end\n")
            else:
                handle.write(f"{sample} {kind} {address:08x} {data:08x}\n")
    with open(directory / "records.txt", "w") as handle:
        handle.write(header)
        for _, _, record in records:
            handle.write(record.hex() + "\n")
    with open(directory / "checks.txt", "w") as handle:
        handle.write(header)
        for line in check_lines:
            handle.write(line + "\n")
    with open(directory / "ring.txt", "w") as handle:
        handle.write(header)
        for _, channel, count, words in result.ring_writes:
            handle.write(f"{channel} {count} " + " ".join(f"{int(word):09x}" for word in words) + "\n")
    with open(directory / "events.txt", "w") as handle:
        handle.write(header)
        for channel, event, packed in result.events:
            if event["timestamp"] > limit:
                continue
            handle.write(f"{channel // 12} {packed:033x}\n")
    with open(directory / "case.json", "w") as handle:
        json.dump(summary, handle, indent=1, default=int)
        handle.write("\n")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases", description="Write one test case.")
    parser.add_argument("name", nargs="?", help="case definition in tests/cases")
    parser.add_argument("--out", help="output folder")
    parser.add_argument("--list", action="store_true", help="list the cases and exit")
    options = parser.parse_args(arguments)
    if options.list or options.name is None:
        for name in case_names():
            marker = "default" if load_definition(name).get("default", False) else "extra"
            print(f"{name} ({marker})")
        return 0
    if options.out is None:
        parser.error("--out is required")
    generate(options.name, options.out, progress=lambda message: print(message, flush=True))
    return 0


if __name__ == "__main__":
    sys.exit(main())

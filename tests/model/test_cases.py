# Case generator tests

import json
import os
import re

import numpy as np
import pytest

from model import cases, registers
from model.estimator import FORMAT_VERSION, RECORD_BYTES, unpack_record
from model.predictor import TimingError
from model.truth import record_measurements, residual_truth, wrap_cycles

ALL_CASES = os.environ.get("MODEL_ALL_CASES") == "1"
LINE = re.compile(r"^(\d+) (write|expect) ([0-9a-f]{8}) ([0-9a-f]{8})$|^(\d+) end$")


def check_host_lines(text):
    counts = []
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        assert match, f"bad host line {line!r}"
        counts.append(int(match.group(1) or match.group(5)))
    assert counts == sorted(counts), "host lines out of order"
    assert text.rstrip().endswith("end")


def check_output(directory, summary):
    samples = np.fromfile(directory / "samples.u16", dtype="<u2")
    assert len(samples) == summary["total_samples"]
    check_host_lines((directory / "host.txt").read_text())
    records = [line for line in (directory / "records.txt").read_text().splitlines() if not line.startswith("#")]
    assert len(records) == summary["records"] and all(len(record) == 2 * RECORD_BYTES for record in records)
    for record in records:
        fields = unpack_record(bytes.fromhex(record))
        assert fields["version"] == FORMAT_VERSION and fields["timestamp"] <= summary["record_timestamp_limit"]
    ring_lines = [line for line in (directory / "ring.txt").read_text().splitlines() if not line.startswith("#")]
    assert len(ring_lines) == summary["ring_epochs"]
    assert all(len(line.split()) == 10 for line in ring_lines)


@pytest.fixture(scope="module")
def smoke(tmp_path_factory):
    directory = tmp_path_factory.mktemp("smoke")
    output = cases.generate("smoke", directory, progress=lambda message: print(f"  {message}"),
                            keep_details=True)
    return directory, output


def test_smoke_files(smoke, rejects):
    directory, output = smoke
    check_output(directory, output["summary"])
    print(f"  {output['summary']['records']} records, {output['summary']['valid_records']} valid")
    rejects(check_output, directory, dict(output["summary"], records=output["summary"]["records"] + 1))
    rejects(check_host_lines, "10 write 0x00011000 00000001\n20 end\n")
    rejects(check_host_lines, "30 write 00011000 00000001\n20 end\n")


def check_tracking(details, scene, predictions, frequency_limit, phase_limit, delay_limit):
    """Valid records of a 45 dB-Hz case must sit close to the signal truth."""
    checked = 0
    for item in details:
        if not item["flags"] & 1:
            continue
        antenna, slot = divmod(item["channel"], 12)
        truth = residual_truth(scene, predictions[slot].satellite, antenna, item["arming"], item["epoch"])
        measured = record_measurements(item, item["arming"].spacing)
        assert abs(measured["frequency"] - truth["frequency"]) < frequency_limit
        assert abs(wrap_cycles(measured["phase"] - truth["phase"])) * 360 < phase_limit
        if measured["delay"] is not None:
            assert abs(measured["delay"] - truth["delay"]) < delay_limit
        checked += 1
    assert checked > 0


def test_smoke_tracks_truth(smoke, rejects):
    _, output = smoke
    details = output["result"].details
    check_tracking(details, output["scene"], output["predictions"], 1.0, 10.0, 1.0)
    print("  valid records within 1 Hz, 10 degrees and 1 sample of the truth")
    shifted = [dict(item, frequency=item["frequency"] + 32768) for item in details]
    rejects(check_tracking, shifted, output["scene"], output["predictions"], 1.0, 10.0, 1.0)


def check_continuity_chain(records):
    """Every channel starts continuity lost, and a record continues only a valid one 20 epochs back."""
    last = {}
    for _, channel, record in records:
        fields = unpack_record(record)
        before = last.get(channel)
        follows = (before is not None and before["flags"] & 1 and before["arming_number"] == fields["arming_number"]
                   and (before["epoch_count"] + 20) % 5242880 == fields["epoch_count"])
        assert bool(fields["flags"] & 0x200) != follows, f"channel {channel} at E {fields['epoch_count']}"
        if not follows:
            assert fields["residual"] == 0 and not fields["flags"] & 0x100
        last[channel] = fields


def test_smoke_continuity(smoke, rejects):
    _, output = smoke
    records = output["result"].records
    check_continuity_chain(records)
    lost = sum(1 for _, _, record in records if unpack_record(record)["flags"] & 0x200)
    print(f"  {lost} of {len(records)} records continuity lost, each channel's first among them")
    first = records[0]
    changed = bytearray(first[2])
    changed[2] &= 0xFD
    rejects(check_continuity_chain, [(first[0], first[1], bytes(changed))] + records[1:])
    for key in ("tap_sums", "vertex", "signal_term", "noise_term", "cn0", "residual", "step", "continuity"):
        assert key in output["result"].details[0], key


@pytest.mark.parametrize("name", cases.case_names())
def test_definition_plans(name, rejects):
    definition = cases.load_definition(name)
    scene, settings, predictions, rng = cases.build_scene(definition)
    groups, armings, duration = cases.plan(definition, scene, settings, predictions, rng)
    lines = sum(len(group["lines"]) for group in groups)
    print(f"  {name}: {lines} host lines, {len(armings)} armings, {duration} samples")
    assert lines > 0 and duration > 0

    def check_plan(bad):
        try:
            scene, settings, predictions, rng = cases.build_scene(bad)
            cases.plan(bad, scene, settings, predictions, rng)
        except (ValueError, KeyError):
            return
        raise AssertionError("a broken definition was accepted")
    bad = json.loads(json.dumps(definition))
    bad["satellites"][0]["bits"] = "sometimes"
    check_plan(bad)
    rejects(check_plan, definition)


@pytest.mark.skipif(not ALL_CASES, reason="set MODEL_ALL_CASES=1 to generate every case")
@pytest.mark.parametrize("name", [name for name in cases.case_names() if name != "smoke"])
def test_generate_case(name, tmp_path):
    output = cases.generate(name, tmp_path, progress=lambda message: print(f"  {message}"))
    check_output(tmp_path, output["summary"])
    check_continuity_chain(output["result"].records)


def check_commit(commit, expected_status):
    from model.system import SlotModel
    slot = SlotModel(0)
    slot.write(0, registers.LOAD_COUNT_LOW, 10000)
    assert slot.write(commit, registers.COMMAND, registers.COMMIT_ARMING) == registers.STATUS_OK
    if commit <= 9000:
        assert slot.write(commit + 100, registers.FREQUENCY, 5) == registers.STATUS_REFUSED
    slot.finish(20001)
    assert slot.read(registers.SET_STATUS, 20000) == expected_status


def test_commit_deadline(rejects):
    check_commit(9000, registers.set_status(1, 0, registers.RESULT_APPLIED, 0, 1))
    check_commit(9800, registers.set_status(0, 0, registers.RESULT_LATE, 0, 0))
    with pytest.raises(TimingError):
        check_commit(9400, 0)
    print("  on time at L - 1000, late at L - 200, refused to guess at L - 600")
    rejects(check_commit, 9800, registers.set_status(1, 0, registers.RESULT_APPLIED, 0, 1))


def armed_slot():
    from model.system import SlotModel
    slot = SlotModel(4)
    for offset, value in ((registers.PRN_SPACING, 0x405), (registers.CODE_RATE, 1 << 31),
                          (registers.LOAD_COUNT_LOW, 5000), (registers.FREQUENCY, 0x100),
                          (registers.CODE_PHASE, 100 << 22)):
        slot.write(0, offset, value)
    slot.write(100, registers.COMMAND, registers.COMMIT_ARMING)
    return slot


def update_outcome(commit, segment, finish=400000):
    """SET_STATUS after an update for 'segment' committed at 'commit', and the F of every segment."""
    slot = armed_slot()
    slot.write(commit, registers.FREQUENCY, 0x900)
    slot.write(commit, registers.START_SEGMENT, segment)
    slot.write(commit, registers.COMMAND, registers.COMMIT_UPDATE)
    slot.finish(finish)
    frequencies = sorted({(epoch.segment, epoch.frequency) for epoch in slot.armings[0].epochs})
    return slot.read(registers.SET_STATUS, finish - 600), frequencies


def check_update(commit, segment, expected_status, changed_from):
    status, frequencies = update_outcome(commit, segment)
    assert status == expected_status, f"SET_STATUS {status:#x}, expected {expected_status:#x}"
    for number, frequency in frequencies:
        expected = 0x900 if changed_from is not None and number >= changed_from else 0x100
        assert frequency == expected, f"segment {number} has F {frequency:#x}"


def test_update_late_rule(rejects, monkeypatch):
    # An eight-times code rate keeps the segments short, so the rate check is widened here
    import model.system
    monkeypatch.setattr(model.system, "CODE_RATE_RANGE", range(0, 1 << 32))
    # Epochs of 2046 samples and b = 0, so segment 1 starts at 45732 and segment 2 at 86652
    applied = registers.set_status(1, 0, registers.RESULT_APPLIED, 1, 1)
    late = registers.set_status(1, 0, registers.RESULT_LATE, 0, 1)
    check_update(40000, 1, applied, 1)
    check_update(50000, 1, late, None)
    check_update(50000, 2, applied, 2)
    with pytest.raises(TimingError):
        update_outcome(45500, 1)
    print("  applied before its segment, late once it runs, refused to guess 232 samples before it")
    rejects(check_update, 50000, 1, applied, 1)


def test_code_rate_range(rejects):
    from model.system import SlotModel
    for rate, expected in ((1 << 28, registers.STATUS_OK), (268422033, registers.STATUS_REFUSED),
                           (268448879, registers.STATUS_REFUSED), (1 << 31, registers.STATUS_REFUSED)):
        slot = SlotModel(2)
        for offset, value in ((registers.PRN_SPACING, 0x405), (registers.CODE_RATE, rate),
                              (registers.LOAD_COUNT_LOW, 5000)):
            slot.write(0, offset, value)
        assert slot.write(100, registers.COMMAND, registers.COMMIT_ARMING) == expected
    print("  code rates more than 50 ppm from nominal are refused")

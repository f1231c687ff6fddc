#!/usr/bin/env python3
"""Block estimator unit test against the model's estimator."""

import argparse
import json
import math
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import estimator as model  # noqa: E402
from model.rings import antenna_ram, pack_event  # noqa: E402

EPOCH_MODULUS = 5_242_880
EPOCH_SAMPLES = 16368
WINDOW = 60
SEGMENT_EPOCHS = 20
TAPS = 7
RESTART_COUNT = 7
FLAG_VALID = model.FLAG_VALID
INVALIDATING = model.INVALIDATING

TESTBENCH = "tb/unit/est/tb_block_estimator.sv"
PHASOR_BENCH = "tb/unit/est/tb_phasor.sv"
READER_BENCH = "tb/unit/est/tb_record_reader.sv"
READER_RTL = ["rtl/common/reset_sync.sv", "rtl/est/record_reader.sv"]
PHASOR_RTL = ["rtl/est/estimator_phasor_table.sv", "rtl/est/estimator_wipe.sv", "rtl/est/fft_multiplier.sv"]

# Planted hold faults, each with the message of the RTL check that must stop the simulation
DISTURBANCES = {
    "denominator": "divider: denominator changed",
    "capture": "estimator_post: spectrum capture output changed",
    "record_change": "estimator_post: record changed",
    "record_strobe": "estimator_post: record strobe",
    "quality_start": "estimator_quality: start while the last estimate runs",
    "step_outside": "estimator_loader: wipe steps formed outside a window load",
}


def log(message):
    print(message, flush=True)


def clamp18(value):
    return max(-131072, min(131071, value))


def tap_word(x, y):
    return ((x & 0x3FFFF) << 18) | (y & 0x3FFFF)


def metadata_word(count, arming, sign, sign_valid, saturation, partial, set_number):
    return ((count & 0x7FFFFF) << 13 | (arming & 0xF) << 9 | sign << 8 | sign_valid << 7
            | saturation << 6 | partial << 5 | (set_number & 0xF) << 1)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


# Ring contents of one channel
def channel_epochs(channel, generator, segments):
    """The newest epochs of a channel, oldest first, as (count, eight words), and its events.

    The epochs cover the windows of the last `segments` segments. Impairments and phase jumps are
    placed by epoch index within the last window, so earlier segments have negative indices.
    """
    history_epochs = WINDOW + SEGMENT_EPOCHS * (segments - 1)
    first_offset = -(segments + 1)
    last = channel["epoch"]
    segment = channel["segment"]
    frequency = {index: signed32(channel["frequency"] + channel["frequency_step"] * index)
                 for index in range(first_offset, 1)}
    impair = {}
    for kind, index in channel["impair"]:
        impair.setdefault(history_epochs - WINDOW + index, []).append(kind)
    jumps = {history_epochs - WINDOW + index: cycles for index, cycles in channel.get("phase_jumps", [])}

    signs = {index: (generator.getrandbits(1) if channel["signs"] == "random" else 0)
             for index in range(first_offset, 1)}
    phase = generator.random()
    epochs = []
    for index in range(history_epochs):
        segment_offset = -((history_epochs - 1 - index) // SEGMENT_EPOCHS)
        count = (last - (history_epochs - 1) + index) % EPOCH_MODULUS

        # Residual per epoch of this segment as the correlator leaves it
        step = channel["bin"] / 512 + (frequency[0] - frequency[segment_offset]) * EPOCH_SAMPLES / 2**32
        phase += step + jumps.get(index, 0.0)
        sign = signs[segment_offset]
        gain = -1 if sign else 1

        words = []
        for tap in range(TAPS):
            weight = max(0.0, 1.0 - abs(tap - channel["tap"]) * 0.4)
            amplitude = channel["amplitude"] * weight
            x = amplitude * math.cos(2 * math.pi * phase) * gain + generator.gauss(0, channel["noise"])
            y = amplitude * math.sin(2 * math.pi * phase) * gain + generator.gauss(0, channel["noise"])
            words.append(tap_word(clamp18(round(x)), clamp18(round(y))))

        kinds = impair.get(index, [])
        words.append(metadata_word(
            count=(count + 1) % EPOCH_MODULUS if "count_skip" in kinds else count,
            arming=channel["arming"] + (1 if "arming" in kinds else 0),
            sign=sign,
            sign_valid=0 if "sign_invalid" in kinds else 1,
            saturation=1 if "saturation" in kinds else 0,
            partial=1 if "partial" in kinds else 0,
            set_number=(segment + segment_offset) & 0xF,
        ))
        epochs.append((count, words))

    events = []
    for offset in range(1 - segments, 1):
        count = (last + SEGMENT_EPOCHS * offset) % EPOCH_MODULUS
        events.append({
            "slot": channel["slot"],
            "position": count % 80,
            "epoch_count": count,
            "wrapped": int(channel.get("wrapped", False)),
            "segment": (segment + offset) & 0xFFFF,
            "frequency": frequency[offset] & 0xFFFFFFFF,
            "timestamp": ((count + 1) * EPOCH_SAMPLES + channel["slot"] * 977) & 0xFFFFFFFFFFFF,
        })
    return epochs, events


# Spec rules the model does not cover yet
def spec_flags(details, overwritten):
    """Saturation from any wipe clamp, and window incomplete for a window rewritten between the passes."""
    flags = model.FLAG_WINDOW_INCOMPLETE if overwritten else 0
    cosine = model.PHASOR_COS[details["phase_indices"]][:, None]
    sine = model.PHASOR_SIN[details["phase_indices"]][:, None]
    gain = [-1 if negative else 1 for negative in details["negatives"]]
    x = details["dumps"][:, :, 0]
    y = details["dumps"][:, :, 1]
    for index in range(WINDOW):
        for tap in range(TAPS):
            u = model.round16(gain[index] * int(x[index, tap] * cosine[index, 0] + y[index, tap] * sine[index, 0]))
            v = model.round16(gain[index] * int(y[index, tap] * cosine[index, 0] - x[index, tap] * sine[index, 0]))
            if max(abs(u), abs(v)) > 131071:
                flags |= model.FLAG_SATURATION
    return flags


def build_case(name, definition, defaults, antenna, out_dir, inject):
    generator = random.Random(definition["seed"])
    channels = [dict(defaults, **channel) for channel in definition["channels"]]
    segments = definition.get("segments", 3)
    history_epochs = WINDOW + SEGMENT_EPOCHS * (segments - 1)
    ring = {}
    histories = {slot: model.FrequencyHistory() for slot in range(12)}
    slips = {slot: model.SlipEntry() for slot in range(12)}
    stimulus = [f"S {RESTART_COUNT}"]
    expected = []

    generated = [channel_epochs(channel, generator, segments) for channel in channels]

    def clear_state():
        for history in histories.values():
            history.clear()
        for entry in slips.values():
            entry.clear()

    def write_epochs(first, last):
        for channel, (epochs, _) in zip(channels, generated):
            for count, words in epochs[first:last]:
                for word_index, word in enumerate(words):
                    ram, address = antenna_ram(channel["slot"], count % 80, word_index)
                    ring[(ram, address)] = word
                    stimulus.append(f"W {ram} {address} {word:09x}")

    def push_event(event, overwritten=False):
        stimulus.append(f"E 0 {pack_event(**event):033x}")
        window = []
        for index in range(WINDOW):
            position = (event["position"] - (WINDOW - 1) + index) % 80
            window.append([ring.get(antenna_ram(event["slot"], position, word), 0) for word in range(8)])
        details = {}
        slip = slips[event["slot"]]
        record = bytearray(model.estimate(window, event, histories[event["slot"]], antenna * 12 + event["slot"],
                                          restart_count=RESTART_COUNT, details=details, slip=slip))
        flags = int.from_bytes(record[2:4], "big")
        flags |= spec_flags(details, overwritten)
        if flags & INVALIDATING:
            flags &= ~FLAG_VALID
            slip.valid = False
        record[2:4] = flags.to_bytes(2, "big")
        expected.append(record.hex())

    # The two oldest segments
    stimulus.append("P 10")
    write_epochs(0, WINDOW + SEGMENT_EPOCHS)
    for offset in (0, 1):
        for _, events in generated:
            push_event(events[offset])

    # Segments between them and the newest, one phase each
    for offset in range(2, segments - 1):
        stimulus.append("P 200")
        write_epochs(WINDOW + SEGMENT_EPOCHS * (offset - 1), WINDOW + SEGMENT_EPOCHS * offset)
        for _, events in generated:
            push_event(events[offset])

    # The newest segment, every channel back to back
    stimulus.append("P 200")
    if definition.get("corr_reset"):
        stimulus.append("R 20")
        clear_state()
    write_epochs(history_epochs - SEGMENT_EPOCHS, history_epochs)
    for channel, (epochs, events) in zip(channels, generated):
        push_event(events[-1], overwritten="overwrite" in channel)

    # Reset in mid-stream, then send the same events in the first cycle after it
    if "sys_reset" in definition:
        stimulus.append(f"T {definition['sys_reset']}")
        stimulus.append("Z 5")
        del expected[-len(generated):]
        clear_state()
        for _, events in generated:
            push_event(events[-1])

    # Rewrite a metadata word between the two passes
    for channel, (epochs, events) in zip(channels, generated):
        if "overwrite" in channel:
            index, cycles = channel["overwrite"]
            count, words = epochs[history_epochs - WINDOW + index]
            ram, address = antenna_ram(channel["slot"], count % 80, 7)
            stimulus.append(f"T {cycles}")
            stimulus.append(f"W {ram} {address} {words[7] ^ 0x1E:09x}")

    # Planted faults for showing that the checks fail
    if inject == "record":
        expected[-1] = f"{int(expected[-1], 16) ^ (1 << 40):072x}"
    if inject == "ring":
        # Flip a high Q bit of the last prompt-tap word written
        index = max(index for index, line in enumerate(stimulus)
                    if line.startswith("W ") and int(line.split()[2]) % 8 == 3)
        parts = stimulus[index].split()
        parts[3] = f"{int(parts[3], 16) ^ 0x10000:09x}"
        stimulus[index] = " ".join(parts)

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (out_dir / "expected.txt").write_text("\n".join(expected) + "\n")
    return expected


def file_list(name):
    """Sources of a flow file list, whose paths are relative to the repository or to flow/."""
    paths = []
    for line in (ROOT / "flow" / name).read_text().split():
        path = (ROOT / "flow" / line).resolve() if line.startswith("../") else ROOT / line
        if not path.is_file():
            raise SystemExit(f"{name}: no file {path}")
        paths.append(path)
    return paths


# Planted RTL faults, each a copy of one source with one line changed
SPOILS = {
    # The flush ends inside the next frame's window
    "hold": ("block_estimator.sv", "localparam int FLUSH_INPUTS = 511;", "localparam int FLUSH_INPUTS = 30;"),
    # Every tap's sum replaces the peak tap's, so the record reads the last tap's sum
    "tap_sum": ("estimator_spectrum.sv", "if (power_end[7] && best_in_tap)", "if (power_end[7])"),
    # The corr reset no longer clears the slip state
    "slip_clear": ("estimator_slip.sv", "else if (corr_reset)\n            valid <= '0;\n        ", ""),
}


def spoiled_copy(build_dir, name):
    """A copy of the source that the planted fault changes."""
    file_name, original, replacement = SPOILS[name]
    source = ROOT / "rtl" / "est" / file_name
    text = source.read_text()
    if text.count(original) != 1:
        raise SystemExit(f"{source}: no single '{original}' to spoil")
    copy = build_dir / f"spoiled_{name}" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(original, replacement))
    log(f"planted fault '{name}' in {copy}")
    return copy


def build_simulator(build_dir, capture_gap, antenna, jobs, spoil=None):
    obj_dir = build_dir / f"obj_gap{capture_gap}{'_' + spoil if spoil else ''}"
    rtl = [ROOT / "rtl" / "common" / "reset_sync.sv", ROOT / "rtl" / "common" / "register_slice.sv"] + file_list("rtl_est_cores.f") + file_list("rtl_est.f")
    if spoil:
        copy = spoiled_copy(build_dir, spoil)
        rtl = [copy if path.name == copy.name else path for path in rtl]
    sources = [str(path) for path in rtl + [ROOT / TESTBENCH]]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--top-module", "tb_block_estimator", f"-GCAPTURE_GAP={capture_gap}", f"-GANTENNA={antenna}",
               "-Mdir", str(obj_dir), "-o", "tb_est"] + sources
    obj_dir.mkdir(parents=True, exist_ok=True)
    log(f"building simulator in {obj_dir}")
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        log(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("verilator build failed")
    log(f"built in {time.time() - started:.0f} s")
    return obj_dir / "tb_est"


def run_case(simulator, name, case_dir, expected, budget, plusargs=()):
    log(f"case {name}: simulating, {len(expected)} records expected")
    started = time.time()
    result = subprocess.run([str(simulator), f"+stimulus={case_dir / 'stimulus.txt'}",
                             f"+records={case_dir / 'records.txt'}", *plusargs],
                            capture_output=True, text=True, timeout=1200)
    (case_dir / "simulation.log").write_text(result.stdout + result.stderr)
    failures = []
    for line in result.stdout.splitlines():
        if line.startswith(("phase", "record hold", "disturb", "done")) or "ERROR" in line:
            log(f"  {line}")
    if result.returncode != 0:
        failures.append(f"simulator exit code {result.returncode}")

    records_path = case_dir / "records.txt"
    if not records_path.exists():
        failures.append("no records file")
        return failures
    observed = []
    for line in records_path.read_text().splitlines():
        match = re.fullmatch(r"(\d+) ([0-9a-f]{72})", line.strip())
        if not match:
            failures.append(f"unparsed record line '{line}'")
            continue
        observed.append(match.group(2))

    if len(observed) != len(expected):
        failures.append(f"{len(observed)} records, {len(expected)} expected")
    for index, (seen, wanted) in enumerate(zip(observed, expected)):
        if seen != wanted:
            seen_fields = model.unpack_record(bytes.fromhex(seen))
            wanted_fields = model.unpack_record(bytes.fromhex(wanted))
            differences = {key: (seen_fields[key], wanted_fields[key])
                           for key in wanted_fields if seen_fields[key] != wanted_fields[key]}
            failures.append(f"record {index}: fields differ (rtl, model) {differences}")
        else:
            fields = model.unpack_record(bytes.fromhex(seen))
            log(f"  record {index}: channel {fields['channel']} flags {fields['flags']:#06x} "
                f"tap {fields['tap']} bin {fields['bin']} fw {fields['frequency']} "
                f"phase {fields['phase']} ratio {fields['code_ratio']} cn0 {fields['cn0'] / 256:.2f} "
                f"residual {fields['residual']} matches")

    if budget is not None:
        phases = re.findall(r"phase (\d+): (\d+) events, first event to last record (\d+) cycles", result.stdout)
        if len(phases) < 2:
            failures.append("no timing line for the back-to-back phase")
        else:
            cycles = int(phases[-1][2])
            log(f"  back-to-back: {phases[-1][1]} events in {cycles} cycles, budget {budget}")
            if cycles > budget:
                failures.append(f"{cycles} cycles exceed the budget of {budget}")

    log(f"case {name}: {'FAIL' if failures else 'pass'} ({time.time() - started:.1f} s)")
    for failure in failures:
        log(f"  {failure}")
    return failures


def spoiled_table(build_dir):
    """A copy of the phasor table whose word at row 5, column 3 (entry 43) has its cosine one lower."""
    source = ROOT / PHASOR_RTL[0]
    text = source.read_text()
    match = re.search(r"8'h53: read_word = \{17'd(\d+), ", text)
    if not match:
        raise SystemExit(f"{source}: no word at row 5, column 3 to spoil")
    copy = build_dir / "spoiled_table" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:match.start(1)] + str(int(match.group(1)) - 1) + text[match.end(1):])
    log(f"phasor: cosine of entry 43 changed from {match.group(1)} to {int(match.group(1)) - 1} in {copy}")
    return copy


def run_phasor(build_dir, disturb, table=None):
    # Check the phasor table and the wipe at every index, in Icarus
    build_dir.mkdir(parents=True, exist_ok=True)
    image = build_dir / "tb_phasor.vvp"
    rtl = [ROOT / path for path in PHASOR_RTL]
    if table is not None:
        rtl[0] = table
    sources = [str(path) for path in rtl + [ROOT / PHASOR_BENCH]]
    log("phasor: building the table and wipe testbench in Icarus")
    result = subprocess.run(["iverilog", "-g2012", "-s", "tb_phasor", "-o", str(image)] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"iverilog failed:\n{result.stderr}")
    result = subprocess.run(["vvp", "-n", str(image)] + (["+disturb"] if disturb else []),
                            capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("tb_phasor:")]
    for line in lines:
        log(f"  {line}")
    passed = result.returncode == 0 and "tb_phasor: PASS" in lines
    log(f"phasor: {'pass' if passed else 'FAIL'}")
    return passed


def spoiled_reader(build_dir):
    """A copy of the record reader that sends its words in the wrong order."""
    source = ROOT / READER_RTL[1]
    original = "record_data[32*(8-word) +: 32]"
    text = source.read_text()
    if text.count(original) != 1:
        raise SystemExit(f"{source}: no single '{original}' to spoil")
    copy = build_dir / "spoiled_reader" / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(original, "record_data[32*((9-word)%9) +: 32]"))
    log(f"reader: words sent in the wrong order in {copy}")
    return copy


def run_reader(build_dir, disturb, reader=None):
    # Check the nine-word copy of the record reader, in Icarus
    build_dir.mkdir(parents=True, exist_ok=True)
    image = build_dir / "tb_record_reader.vvp"
    rtl = [ROOT / path for path in READER_RTL]
    if reader is not None:
        rtl[1] = reader
    sources = [str(path) for path in rtl + [ROOT / READER_BENCH]]
    log("reader: building the record reader testbench in Icarus")
    result = subprocess.run(["iverilog", "-g2012", "-s", "tb_record_reader", "-o", str(image)] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"iverilog failed:\n{result.stderr}")
    result = subprocess.run(["vvp", "-n", str(image)] + (["+disturb"] if disturb else []),
                            capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if "tb_record_reader:" in line or "record_reader:" in line]
    for line in lines:
        log(f"  {line.strip()}")
    checks = [line for line in lines if "ERROR" in line]
    passed = result.returncode == 0 and "tb_record_reader: PASS" in lines and not checks
    log(f"reader: {'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--build", default=str(ROOT / "build" / "est" / "unit"))
    parser.add_argument("--jobs", type=int, default=8, help="Verilator build jobs")
    parser.add_argument("--capture-gap", type=int, default=13, help="feed's capture gap in clocks (margin runs)")
    parser.add_argument("--inject", choices=["record", "ring", "budget", "gap", "phasor", "phasor_word",
                                             "reader_restart", "reader_word", *SPOILS,
                                             *DISTURBANCES],
                        help="plant a fault that the checks must catch")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if some check fails")
    arguments = parser.parse_args()

    definition = json.loads((ROOT / "tests/cases/estimator_unit.json").read_text())
    names = arguments.cases or list(definition["cases"])
    unknown = [name for name in names if name not in definition["cases"]]
    if unknown:
        raise SystemExit(f"unknown case {unknown}")

    build_dir = Path(arguments.build)

    # The planted phasor faults are checked by the phasor testbench alone
    if arguments.inject in ("phasor", "phasor_word"):
        if arguments.inject == "phasor":
            caught = not run_phasor(build_dir, disturb=True)
        else:
            caught = not run_phasor(build_dir, disturb=False, table=spoiled_table(build_dir))
        log(f"planted fault '{arguments.inject}' {'caught' if caught else 'was not caught'} by the phasor testbench")
        return 0 if caught == arguments.expect_fail else 1
    # The planted reader faults are checked by the reader testbench alone
    if arguments.inject in ("reader_restart", "reader_word"):
        if arguments.inject == "reader_restart":
            caught = not run_reader(build_dir, disturb=True)
        else:
            caught = not run_reader(build_dir, disturb=False, reader=spoiled_reader(build_dir))
        log(f"planted fault '{arguments.inject}' {'caught' if caught else 'was not caught'} by the reader testbench")
        return 0 if caught == arguments.expect_fail else 1
    phasor_passed = run_phasor(build_dir, disturb=False) if arguments.inject is None else True
    reader_passed = run_reader(build_dir, disturb=False) if arguments.inject is None else True

    capture_gap = 2 if arguments.inject == "gap" else arguments.capture_gap
    simulator = build_simulator(build_dir, capture_gap, definition["antenna"], arguments.jobs,
                                arguments.inject if arguments.inject in SPOILS else None)

    budget = definition["budget_cycles"]
    if arguments.inject == "budget":
        budget = 40000

    plusargs = [f"+disturb={arguments.inject}"] if arguments.inject in DISTURBANCES else []
    failed = []
    fired = []
    for name in names:
        case = definition["cases"][name]
        case_dir = build_dir / name
        expected = build_case(name, case, definition["channel_defaults"], definition["antenna"],
                              case_dir, arguments.inject)
        failures = run_case(simulator, name, case_dir, expected, budget if case.get("budget") else None, plusargs)
        if failures:
            failed.append(name)
        if plusargs:
            message = DISTURBANCES[arguments.inject]
            lines = [line for line in (case_dir / "simulation.log").read_text().splitlines() if message in line]
            if lines:
                fired.append(name)
                log(f"  hold check fired: {lines[0].strip()}")
            else:
                log(f"  hold check '{message}' did not fire")

    log(f"{len(names) - len(failed)} of {len(names)} cases pass")
    if arguments.expect_fail:
        # A planted hold fault counts only when its own check stopped every case
        if plusargs:
            if fired == names:
                log(f"planted fault '{arguments.inject}' caught by its hold check in {fired}")
                return 0
            log(f"planted fault '{arguments.inject}' missed by its hold check in "
                f"{[name for name in names if name not in fired]}")
            return 1
        if failed:
            log(f"planted fault '{arguments.inject}' caught in {failed}")
            return 0
        log(f"planted fault '{arguments.inject}' was not caught")
        return 1
    if not reader_passed:
        log("the record reader testbench failed")
    if not phasor_passed:
        log("the phasor testbench failed")
    return 1 if failed or not phasor_passed or not reader_passed else 0


if __name__ == "__main__":
    sys.exit(main())

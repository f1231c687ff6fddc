#!/usr/bin/env python3
"""Build and run the correlator side testbench and check every event and ring word.

  run_corr_b.py                      all cases
  run_corr_b.py --case aligned       one case
  run_corr_b.py --show-failures      run every check on a bad input and require it to fail
  run_corr_b.py --bad phase_restart  one bad input
  run_corr_b.py --engine FILE        another correlator engine source in place of the project's
  run_corr_b.py --icarus             the short four-state case under Icarus
"""

import argparse
import dataclasses
import pathlib
import shutil
import subprocess
import sys
import time

import correlator_trace as traces

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
SOURCES = ["rtl/common/reset_sync.sv", "rtl/corr/dump_fifo.sv", "rtl/corr/correlator_engine.sv",
           "rtl/corr/correlator_array.sv", "rtl/corr/ring_writer.sv", "rtl/corr/history_rings.sv",
           "rtl/corr/event_fifo.sv", "tb/unit/corr_b/tb_correlator_side.sv"]
DRAIN_SAMPLES = 200

# An engine needs 12 samples to drain a dump of all five slots
SHORT_EPOCH = 10


@dataclasses.dataclass
class Setup:
    plusargs: list
    expect_overflow: bool = False
    reset_line: int = -1
    held_antenna: int = -1
    hold_until: int = 0
    queued: int = 0


SETUPS = {
    "random": Setup([]),
    "aligned": Setup([]),
    "saturation": Setup([]),
    "overflow": Setup(["+hold_antenna=0", "+verilator+error+limit+100"], expect_overflow=True,
                      held_antenna=0),
    "sys_reset": Setup(["+sys_reset=15000", "+hold_antenna=1", "+hold_from=14600",
                        "+hold_until=15000"], reset_line=15000, held_antenna=1),
    "corr_reset": Setup([], reset_line=-2),
    "rearm": Setup([]),
    "event_burst": Setup(["+hold_antenna=0", "+hold_from=100"], held_antenna=0, hold_until=560,
                         queued=24),
    "four_state": Setup(["+settle=2000"]),
}

# Bad inputs, each of which one check must reject
BAD_INPUTS = {
    "event_field": ("random", "flip one bit of an expected ready event"),
    "event_words": ("aligned", "flip one bit of an expected ring word read at an event"),
    "ring_image": ("random", "flip one bit of an expected final ring word"),
    "read_early": ("aligned", "take the read data four clocks after the address"),
    "read_late": ("aligned", "take the read data six clocks after the address"),
    "fault_flag": ("overflow", "expect the overflow case to run clean"),
    "missing_overflow": ("overflow", "let antenna 0 take its events but still expect the overflow"),
    "short_epoch": ("rearm", f"shorten the short epochs to {SHORT_EPOCH} samples, below the drain time"),
    "stale_event": ("sys_reset", "leave out the sys reset, so held events arrive late"),
    "saturation_bit": ("saturation", "clear the expected saturation bit of a saturated epoch"),
    "no_reset": ("four_state", "never reset the corr side, under Icarus, so its registers start unknown"),
    "burst_36": ("event_burst", "hold antenna 0 across three bursts, 36 events, and expect none lost"),
    "phase_restart": ("aligned", "restart the sample phase at 0 once after phase 2, so slots 0 to 2 "
                      "come back three clocks after their sums were written"),
}

# Bad inputs that count as rejected only when the simulator prints this message
REQUIRED_MESSAGES = {
    "phase_restart": "sums read 3 clocks after their write",
}


def log(message):
    print(f"[corr_b] {message}", flush=True)


def source_listing(sources):
    return "".join(f"{REPOSITORY / source}\n" for source in sources)


def current(output, sources):
    """True when output was built from these sources and is newer than all of them."""
    listing = output.parent / (output.name + ".sources")
    return (output.exists() and listing.exists() and listing.read_text() == source_listing(sources)
            and output.stat().st_mtime > max((REPOSITORY / source).stat().st_mtime for source in sources))


def record_sources(output, sources):
    (output.parent / (output.name + ".sources")).write_text(source_listing(sources))


def build(build_dir, sources):
    binary = build_dir / "obj" / "tb_correlator_side"
    if current(binary, sources):
        return binary
    if shutil.which("verilator") is None:
        raise SystemExit("verilator not found")
    log("building the testbench with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_correlator_side",
               "-Mdir", str(build_dir / "obj"), "-o", "tb_correlator_side"]
    command += [str(REPOSITORY / source) for source in sources]
    with open(build_dir / "build.log", "w") as output:
        subprocess.run(command, check=True, stdout=output, stderr=subprocess.STDOUT)
    record_sources(binary, sources)
    return binary


def build_icarus(build_dir, sources):
    output = build_dir / "icarus" / "tb_correlator_side.vvp"
    if current(output, sources):
        return output
    if shutil.which("iverilog") is None:
        raise SystemExit("iverilog not found")
    log("building the testbench with Icarus")
    output.parent.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(output), "-s", "tb_correlator_side"]
    command += [str(REPOSITORY / source) for source in sources]
    subprocess.run(command, check=True)
    record_sources(output, sources)
    return output


def parse_log(path):
    events = {antenna: [] for antenna in range(traces.ANTENNAS)}
    ring = {}
    faults = None
    done = False
    for number, text in enumerate(open(path), 1):
        word = text.split()
        if not word:
            continue
        if word[0] == "event" and len(word) == 12:
            events[int(word[1])].append((int(word[2], 16), [int(value, 16) for value in word[3:11]],
                                         int(word[11])))
        elif word[0] == "ring" and len(word) == 5:
            ring[(int(word[1]), int(word[2]), int(word[3]))] = int(word[4], 16)
        elif word[0] == "fault" and len(word) == 4:
            faults = (int(word[1]), int(word[2]), int(word[3], 2))
        elif word[0] == "done" and len(word) == 2:
            done = True
        else:
            raise ValueError(f"{path}:{number}: unparsed line {text.strip()!r}")
    return events, ring, faults, done


def check(name, trace, expected, setup, events, ring, faults, done):
    """Compare the run with the expected results. Returns a list of failures."""
    failures = []
    if not done:
        failures.append("the run did not finish")
    if faults is None:
        failures.append("no fault report")
    reset_line = trace.reset_line if setup.reset_line == -2 else setup.reset_line

    # Events and the ring words read at each event
    for antenna in range(traces.ANTENNAS):
        wanted = {}
        for event, words, sample in expected.events[antenna]:
            wanted.setdefault(event, []).append((words, sample))
        seen = set()
        for event, words, line in events[antenna]:
            if event in seen:
                failures.append(f"antenna {antenna}: event {event:033x} received twice")
                continue
            seen.add(event)
            if event not in wanted:
                failures.append(f"antenna {antenna}: unexpected event {event:033x}")
                continue
            good_words, sample = wanted[event][0]
            if words != good_words:
                failures.append(f"antenna {antenna}: ring words at event {event:033x} differ: "
                                f"read {[f'{w:09x}' for w in words]}, "
                                f"expected {[f'{w:09x}' for w in good_words]}")
            if reset_line >= 0 and setup.reset_line != -2 and sample < reset_line - DRAIN_SAMPLES \
                    and line > reset_line:
                failures.append(f"antenna {antenna}: event of sample {sample} survived the reset")
        missing = []
        for event, entries in wanted.items():
            sample = entries[0][1]
            if event in seen:
                continue
            if setup.expect_overflow and antenna == setup.held_antenna:
                continue
            if reset_line >= 0 and sample < reset_line + DRAIN_SAMPLES:
                continue
            missing.append(event)
        if missing:
            failures.append(f"antenna {antenna}: {len(missing)} events missing, first {missing[0]:033x}")
        if setup.reset_line >= 0 and antenna == setup.held_antenna:
            discarded = [event for event, entries in wanted.items()
                         if event not in seen and entries[0][1] < setup.reset_line - DRAIN_SAMPLES]
            if not discarded:
                failures.append(f"antenna {antenna}: the reset discarded no held event")
        if setup.expect_overflow and antenna == setup.held_antenna and len(seen) >= len(wanted):
            failures.append(f"antenna {antenna}: no event lost to the full FIFO")

        # Events that waited in the FIFO for the held consumer
        if setup.queued and antenna == setup.held_antenna:
            queued = sum(1 for event, words, line in events[antenna]
                         if event in wanted and line >= setup.hold_until
                         and wanted[event][0][1] < setup.hold_until)
            log(f"{name}: antenna {antenna} took {queued} queued events after its hold")
            if queued < setup.queued:
                failures.append(f"antenna {antenna}: {queued} events queued during the hold, "
                                f"{setup.queued} expected")

    # Final ring contents, read back word by word
    checked = 0
    for antenna in range(traces.ANTENNAS):
        for ram in range(traces.rings.RAMS_PER_ANTENNA):
            for address in range(traces.rings.RAM_WORDS):
                key = (antenna, ram, address)
                if key not in ring:
                    failures.append(f"ring word {key} not read back")
                    continue
                value, sample = expected.ring.get(key, (0, -1))
                if setup.reset_line == -2 and sample < trace.reset_line:
                    continue
                checked += 1
                if ring[key] != value:
                    failures.append(f"ring {antenna} RAM {ram} address {address}: read {ring[key]:09x}, "
                                    f"expected {value:09x}")

    # Sticky faults
    if faults is not None:
        overrun, overflow, event_overflow = faults
        wanted_overflow = 1 << setup.held_antenna if setup.expect_overflow else 0
        if overrun or overflow or event_overflow != wanted_overflow:
            failures.append(f"fault flags: dump overrun {overrun}, dump FIFO overflow {overflow}, "
                            f"event FIFO overflow {event_overflow:04b}, expected {wanted_overflow:04b}")

    received = sum(len(entries) for entries in events.values())
    log(f"{name}: {received} events received, {checked} ring words compared, "
        f"{len(failures)} failures")
    return failures


def run_case(name, build_dir, binary, bad=None, icarus=None):
    started = time.time()
    trace = traces.rearm_case(18, short=SHORT_EPOCH) if bad == "short_epoch" else traces.CASES[name]()
    expected = traces.expected_results(trace)
    setup = SETUPS[name]
    plusargs = list(setup.plusargs)
    if setup.reset_line == -2:
        plusargs.append(f"+corr_reset={trace.reset_line}")

    # Corrupt the input for a bad-input run
    if bad == "event_field":
        event, words, sample = expected.events[0][0]
        expected.events[0][0] = (event ^ (1 << 40), words, sample)
    elif bad == "event_words":
        event, words, sample = expected.events[2][5]
        expected.events[2][5] = (event, words[:3] + [words[3] ^ 1] + words[4:], sample)
    elif bad == "ring_image":
        key = sorted(expected.ring)[100]
        value, sample = expected.ring[key]
        expected.ring[key] = (value ^ (1 << 20), sample)
    elif bad == "read_early":
        plusargs.append("+read_latency=4")
    elif bad == "read_late":
        plusargs.append("+read_latency=6")
    elif bad == "fault_flag":
        setup = dataclasses.replace(setup, expect_overflow=False)
    elif bad == "short_epoch":
        plusargs.append("+verilator+error+limit+100")
    elif bad == "missing_overflow":
        plusargs = [arg for arg in plusargs if not arg.startswith("+hold_antenna")]
    elif bad == "stale_event":
        plusargs = [arg for arg in plusargs if not arg.startswith("+sys_reset")]
    elif bad == "no_reset":
        plusargs.append("+skip_reset")
    elif bad == "phase_restart":
        plusargs += ["+phase_restart=5000", "+verilator+error+limit+100"]
    elif bad == "burst_36":
        setup = dataclasses.replace(setup, hold_until=760)
        plusargs.append("+verilator+error+limit+100")
    elif bad == "saturation_bit":
        for antenna in range(traces.ANTENNAS):
            for index, (event, words, sample) in enumerate(expected.events[antenna]):
                if words[7] >> 6 & 1:
                    expected.events[antenna][index] = (event, words[:7] + [words[7] & ~(1 << 6)], sample)
                    break
            else:
                continue
            break

    if setup.hold_until:
        plusargs.append(f"+hold_until={setup.hold_until}")

    case_dir = build_dir / (f"bad_{bad}" if bad else f"icarus_{name}" if icarus else name)
    case_dir.mkdir(parents=True, exist_ok=True)
    trace_path = case_dir / "trace.hex"
    log_path = case_dir / "run.log"
    log(f"{name}: {trace.samples} samples, {len(trace.dumps)} satellite dumps, "
        f"{sum(len(entries) for entries in expected.events.values())} events expected")
    traces.write_trace(trace, trace_path)
    command = [str(binary), f"+trace={trace_path}", f"+log={log_path}"] + plusargs
    if icarus:
        command = ["vvp", "-n", str(icarus)] + command[1:]
    with open(case_dir / "sim.out", "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    sim_text = (case_dir / "sim.out").read_text()
    failures = []
    if result.returncode != 0 and not setup.expect_overflow:
        failures.append(f"simulator exit code {result.returncode}")
    errors = [line for line in sim_text.splitlines()
              if any(mark in line for mark in ("%Error", "%Fatal", "ERROR:", "FATAL:"))]
    if errors and not setup.expect_overflow:
        failures.append(f"simulator reported an error: {errors[0]}")
    if setup.expect_overflow and "event_fifo: push to a full FIFO" not in sim_text:
        failures.append("the overflow assertion did not fire")
    try:
        events, ring, faults, done = parse_log(log_path)
        failures += check(name, trace, expected, setup, events, ring, faults, done)
    except (OSError, ValueError) as error:
        failures.append(str(error))
    log(f"{name}: {'PASS' if not failures else 'FAIL'} in {time.time() - started:.0f} s")
    for failure in failures[:10]:
        log(f"  {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("--case", action="append", choices=sorted(traces.CASES))
    parser.add_argument("--show-failures", action="store_true")
    parser.add_argument("--bad", action="append", choices=sorted(BAD_INPUTS))
    parser.add_argument("--icarus", action="store_true")
    parser.add_argument("--engine", help="correlator engine source, relative to the repository")
    parser.add_argument("--build", default=str(REPOSITORY / "build" / "corr_b" / "sim"))
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    sources = list(SOURCES)
    if arguments.engine:
        engine = pathlib.Path(arguments.engine).resolve()
        if not engine.is_file():
            raise SystemExit(f"engine source {engine} not found")
        sources[sources.index("rtl/corr/correlator_engine.sv")] = str(engine)
        log(f"engine source {engine}")
    binary = build(build_dir, sources)

    if arguments.icarus:
        failures = run_case("four_state", build_dir, binary, icarus=build_icarus(build_dir, sources))
        log("four-state run " + ("failed" if failures else "passed"))
        return 1 if failures else 0

    if arguments.show_failures or arguments.bad:
        missed = []
        selected = arguments.bad or list(BAD_INPUTS)
        icarus = build_icarus(build_dir, sources) if "no_reset" in selected else None
        for bad in selected:
            name, description = BAD_INPUTS[bad]
            log(f"bad input {bad}: {description}")
            failures = run_case(name, build_dir, binary, bad, icarus=icarus if bad == "no_reset" else None)
            message = REQUIRED_MESSAGES.get(bad)
            if message:
                seen = message in (build_dir / f"bad_{bad}" / "sim.out").read_text()
                log(f"bad input {bad}: message {message!r} {'printed' if seen else 'NOT printed'}")
                if not seen:
                    failures = []
            if not failures:
                missed.append(bad)
        if missed:
            log(f"checks that did not reject their bad input: {', '.join(missed)}")
            return 1
        log(f"every check rejected its bad input ({len(selected)} of {len(selected)})")
        return 0

    names = arguments.case or [name for name in traces.CASES if name != "four_state"]
    failed = [name for name in names if run_case(name, build_dir, binary)]
    if failed:
        log(f"failed: {', '.join(failed)}")
        return 1
    log("all cases passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Unit tests of fft512, cordic_vector and divider against the reference in reference.py."""

import argparse
import cmath
import math
import pathlib
import random
import shutil
import subprocess
import sys

import reference

ROOT = pathlib.Path(__file__).resolve().parents[3]
FILE_LIST = ROOT / "flow" / "rtl_est_cores.f"
DEFAULT_BUILD = ROOT / "build" / "fft" / "unit"

# Edge on which the receiving logic sees a result, counted from the edge that took the input
FFT_LATENCY = 48
CORDIC_LATENCY = 137
DIVIDER_LATENCY = 35

# Points of a frame that may be nonzero, the FFT stops on any other nonzero input
POINTS = 60

# Deliberate RTL faults, so that the checks inside the RTL can be seen to fail
MUTATIONS = {
    "fft-collision": ("rtl/est/fft_butterfly.sv", "if (DELAY >= 8) begin : memory_line",
                      "if (DELAY >= 2) begin : memory_line"),
    "fft-twiddle-range": ("rtl/est/fft_twiddle.sv", "(product_re + 22'sd3) >>> 2",
                          "(product_re + 22'sd3) <<< 1"),
    "fft-store-collision": ("rtl/est/fft512.sv", "read_address  = {read_bank, replay_position[5:0]}",
                            "read_address  = {write_bank, input_position[5:0]}"),
    "fft-table-entry": ("rtl/est/fft_twiddle_rom_128.sv", "7'd37: read_word = 36'h3871878ad;",
                        "7'd37: read_word = 36'h3871878ac;"),
}

TESTBENCHES = {
    "fft": "tb_fft512",
    "cordic": "tb_cordic_vector",
    "divider": "tb_divider",
}


class CheckFailed(Exception):
    pass


def log(message):
    print(message, flush=True)


# Simulator build and run

def mutated_file_list(build_folder, mutation):
    path, original, replacement = MUTATIONS[mutation]
    folder = build_folder / f"mutated_{mutation}"
    names = []
    for line in FILE_LIST.read_text().split():
        source = ROOT / line
        text = source.read_text()
        if line == path:
            if original not in text:
                raise CheckFailed(f"mutation {mutation} does not apply to {path}")
            text = text.replace(original, replacement)
        target = folder / line
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        names.append(str(target))
    file_list = folder / "files.f"
    file_list.write_text("\n".join(names) + "\n")
    return file_list


def file_list_for(build_folder, mutation):
    return mutated_file_list(build_folder, mutation) if mutation else FILE_LIST


def build(core, simulator, build_folder, mutation=None):
    top = TESTBENCHES[core]
    testbench = pathlib.Path(__file__).resolve().parent / f"{top}.sv"
    folder = build_folder / f"{simulator}_{core}{'_' + mutation if mutation else ''}"
    file_list = file_list_for(build_folder, mutation)
    if shutil.which(simulator if simulator == "verilator" else "iverilog") is None:
        raise CheckFailed(f"{simulator} is not installed")
    log(f"build: {top} with {simulator}{', mutation ' + mutation if mutation else ''}")
    folder.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "8", "-Wno-fatal", "--top-module", top,
                   "--Mdir", str(folder), "-o", top, "-f", str(file_list), str(testbench)]
        executable = folder / top
    else:
        executable = folder / f"{top}.vvp"
        command = ["iverilog", "-g2012", "-s", top, "-o", str(executable), "-c", str(file_list), str(testbench)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise CheckFailed(f"build of {top} failed")
    return executable


def simulate(executable, simulator, stimulus, response):
    arguments = [f"+stimulus={stimulus}", f"+response={response}"]
    command = [str(executable), *arguments] if simulator == "verilator" else ["vvp", "-n", str(executable), *arguments]
    if response.exists():
        response.unlink()
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        if line.startswith("tb_") or "fatal" in line.lower() or "error" in line.lower():
            log("  " + line.rstrip())
    if process.wait(timeout=3600) != 0:
        raise CheckFailed(f"simulation {executable.name} exited with {process.returncode}")
    if not response.exists():
        raise CheckFailed("simulation wrote no response")
    lines = response.read_text().splitlines()
    if not lines or not lines[-1].startswith("end"):
        raise CheckFailed("response is not complete")
    return lines


# FFT stimulus and checks

def check_twiddle_tables(build_folder, file_list):
    # Regenerate the twiddle tables and compare them with the ones being simulated
    folder = build_folder / "twiddle_tables"
    folder.mkdir(parents=True, exist_ok=True)
    generator = ROOT / "scripts" / "gen_fft_twiddles.py"
    result = subprocess.run([sys.executable, str(generator), "--folder", str(folder)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed("twiddle table generator failed")
    simulated = {pathlib.Path(line).name: pathlib.Path(line) for line in file_list.read_text().split()}
    stale = []
    for table in sorted(folder.glob("fft_twiddle_rom_*.sv")):
        source = simulated.get(table.name)
        source = source if source is None or source.is_absolute() else ROOT / source
        if source is None or source.read_text() != table.read_text():
            stale.append(table.name)
    log(f"fft: twiddle tables {'differ from the generator: ' + ' '.join(stale) if stale else 'match the generator'}")
    return stale


def clip(value):
    return max(reference.MOST_NEGATIVE, min(reference.FULL_SCALE, value))


def tone(bin_number, amplitude, phase=0.0):
    frame = []
    for n in range(512):
        value = amplitude * cmath.exp(1j * (2 * math.pi * bin_number * n / 512 + phase))
        frame.append((clip(round(value.real)), clip(round(value.imag))))
    return frame


def impulse(position, re, im):
    frame = [(0, 0)] * 512
    frame[position] = (re, im)
    return frame


def padded(points):
    return list(points[:POINTS]) + [(0, 0)] * (512 - POINTS)


def fft_frames(generator):
    # Every frame carries points 0 to 59 only, as the estimator feeds them
    full, low = reference.FULL_SCALE, reference.MOST_NEGATIVE
    frames = []
    for position in (0, 1, 31, 32, 58, 59):
        frames.append((f"impulse {position}", impulse(position, full, low)))
    frames.append(("impulse -131072", impulse(3, low, low)))
    frames.append(("dc +full", padded([(full, full)] * POINTS)))
    frames.append(("dc -full", padded([(low, low)] * POINTS)))
    frames.append(("dc mixed", padded([(full, low)] * POINTS)))
    frames.append(("alternating", padded([((full, low) if n % 2 == 0 else (low, full)) for n in range(POINTS)])))
    frames.append(("halves", padded([((full, full) if n < 30 else (low, low)) for n in range(POINTS)])))
    for bin_number in (0, 1, 5, 128, 255, 256, 300, 511, 10.5):
        frames.append((f"tone {bin_number}", padded(tone(bin_number, full, 0.3))))
    frames.append(("zeros", [(0, 0)] * 512))
    for index in range(36):
        frames.append((f"random {index}", padded([(generator.randint(low, full), generator.randint(low, full))
                                                  for _ in range(POINTS)])))
    for index in range(6):
        frames.append((f"full-scale signs {index}",
                       padded([(generator.choice((full, low)), generator.choice((full, low))) for _ in range(POINTS)])))
    for index in range(4):
        frames.append((f"symmetric signs {index}",
                       padded([(generator.choice((full, -full)), generator.choice((full, -full))) for _ in range(POINTS)])))
    for index in range(4):
        amplitude = generator.choice((200, 3000, 40000))
        points = [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
                  for _ in range(POINTS)]
        frames.append((f"small random {index}", padded(points)))
    return frames


class Stream:
    """Clock-by-clock stimulus with the bookkeeping to predict every output."""

    def __init__(self):
        self.lines = []
        self.epochs = [[]]
        self.reset_edges = []

    def idle(self, count, reset=False):
        for _ in range(count):
            self.lines.append((1 if reset else 0, 0, 0, 0))
        if reset and count:
            self.reset_edges.append(len(self.lines) - count)
            self.epochs.append([])

    def point(self, re, im):
        self.epochs[-1].append((len(self.lines), re, im))
        self.lines.append((0, 1, re, im))

    def feed(self, frame, generator=None, probability=1.0, burst=0.0):
        for re, im in frame:
            if generator is not None:
                while generator.random() > probability:
                    self.idle(generator.randint(50, 300) if generator.random() < burst else 1)
            self.point(re, im)


def expected_fft_outputs(stream, model, fault):
    expected = []
    last_edge = len(stream.lines) - 1
    boundaries = stream.reset_edges[1:] + [last_edge + 1]
    delay = FFT_LATENCY - 1 + (1 if fault == "fft-latency" else 0)
    for epoch, limit in zip(stream.epochs[1:], boundaries):
        for frame_number in range(len(epoch) // 512):
            frame = [(re, im) for _, re, im in epoch[frame_number * 512:(frame_number + 1) * 512]]
            outputs = model.transform(frame)
            for index, (re, im) in enumerate(outputs):
                completing = frame_number * 512 + index + 511
                if completing >= len(epoch):
                    break
                edge = epoch[completing][0] + delay
                if edge < limit:
                    expected.append((edge, index, re, im, 1 if index == 0 else 0))
    return expected


def check_reference_against_numpy(frames, fault):
    import numpy

    # Each of the 9 halvings adds at most 0.71 LSB of rounding error, and each of the 4 twiddle
    # multiplies 0.71 LSB of rounding and 2.0 LSB of table error at the largest magnitude
    bound = 9 * 0.71 + 4 * (0.71 + 2.0)
    worst = 0.0
    for name, frame in frames:
        if not (name.startswith("small random") or name.startswith("random") or name.startswith("tone")):
            continue
        model = reference.FftReference(fault)
        outputs = model.transform(frame)
        if model.twiddle_clamps or model.input_clamps:
            continue
        spectrum = numpy.fft.fft(numpy.array([complex(re, im) for re, im in frame])) / 512
        for index, (re, im) in enumerate(outputs):
            worst = max(worst, abs(complex(re, im) - spectrum[reference.bit_reverse9(index)]))
    log(f"fft: reference against numpy.fft, worst error {worst:.2f} LSB, bound {bound:.1f} LSB")
    if worst > bound:
        raise CheckFailed("fft reference disagrees with numpy.fft")


def check_padded_frames_stay_in_range(generator, fault):
    # The estimator pads 60 points with zeros, and no twiddle clamp may act on such a frame
    full, low = reference.FULL_SCALE, reference.MOST_NEGATIVE
    points = 300 if fault == "fft-short-padding" else 60
    model = reference.FftReference()
    for number in range(60):
        if number % 2:
            data = [(generator.choice((full, low)), generator.choice((full, low))) for _ in range(points)]
        else:
            data = [(generator.randint(low, full), generator.randint(low, full)) for _ in range(points)]
        model.transform(data + [(0, 0)] * (512 - points))
    for bin_number in (0, 3, 100, 255):
        model.transform(tone(bin_number, full)[:points] + [(0, 0)] * (512 - points))
    log(f"fft: padded frames, {model.twiddle_clamps} twiddle clamps in the reference")
    if model.twiddle_clamps or model.overflows:
        raise CheckFailed("a twiddle clamp acts on a padded frame")


def run_fft(arguments, executable):
    generator = random.Random(arguments.seed)
    frames = fft_frames(generator)
    if arguments.nonzero_tail:
        name, frame = frames[0]
        frames[0] = (name + ", point 60 nonzero", frame[:POINTS] + [(1, 0)] + frame[POINTS + 1:])
        log(f"fft: {frames[0][0]}, the FFT must stop")
    check_reference_against_numpy(frames, arguments.inject)
    check_padded_frames_stay_in_range(generator, arguments.inject)
    stale = check_twiddle_tables(arguments.build, file_list_for(arguments.build, arguments.mutate))

    stream = Stream()
    stream.idle(4, reset=True)

    # Back-to-back frames
    for _, frame in frames:
        stream.feed(frame)

    # Frames with gaps, and gaps between frames
    for number, (_, frame) in enumerate(generator.sample(frames, 20)):
        probability = (0.3, 0.6, 0.9)[number % 3]
        stream.feed(frame, generator, probability, burst=0.002)
        stream.idle(generator.choice((0, 1, 7, 400)))

    # Reset halfway through a frame with outputs in flight
    stream.feed(frames[-1][1][:300])
    stream.idle(3, reset=True)
    stream.idle(5)
    for _, frame in generator.sample(frames, 4):
        stream.feed(frame, generator, 0.8)

    # Flush the last frame with the 511 inputs it needs
    stream.feed([(0, 0)] * 511)
    stream.idle(80)

    model = reference.FftReference(arguments.inject)
    expected = expected_fft_outputs(stream, model, arguments.inject)
    complete = sum(len(epoch) // 512 for epoch in stream.epochs)
    log(f"fft: {complete} complete frames, {len(stream.lines)} clocks, {len(expected)} expected outputs")
    log(f"fft: reference clamped {model.input_clamps} inputs and {model.twiddle_clamps} twiddle outputs, "
        f"{model.overflows} butterfly results left the symmetric range")
    reasons = ["the reference left the symmetric range"] if model.overflows else []
    if stale:
        reasons.append("twiddle tables are stale")

    folder = arguments.build / "fft_run"
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    stimulus.write_text("".join(f"{r} {v} {re} {im}\n" for r, v, re, im in stream.lines))
    lines = simulate(executable, arguments.simulator, stimulus, folder / "response.txt")

    observed = [tuple(int(field) for field in line.split()) for line in lines[:-1]]
    if int(lines[-1].split()[1]) != len(stream.lines):
        raise CheckFailed("fft testbench stopped early")

    mismatches = 0
    for number in range(max(len(expected), len(observed))):
        want = expected[number] if number < len(expected) else None
        got = observed[number] if number < len(observed) else None
        if want != got:
            mismatches += 1
            if mismatches <= 8:
                log(f"  mismatch {number}: expected (edge, index, re, im, start) {want}, observed {got}")
    log(f"fft: {len(observed)} outputs observed, {mismatches} mismatches")
    if mismatches:
        reasons.append("fft outputs differ from the reference")
    if reasons:
        raise CheckFailed(", ".join(reasons))


# CORDIC and divider

def cordic_cases(generator):
    # Bins never exceed 21,722 in magnitude, the domain of the CORDIC's input scaling
    full, low = reference.BIN_LIMIT, -reference.BIN_LIMIT
    cases = [(full, 0), (low, 0), (0, full), (0, low), (0, 0), (low, low), (low, full), (full, full),
             (full, low), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (low, 1), (low, -1), (1, low),
             (-1, full), (5, -5), (-7, 7)]
    cases += [(generator.randint(low, full), generator.randint(low, full)) for _ in range(400)]
    cases += [(generator.randint(-40, 40), generator.randint(-40, 40)) for _ in range(100)]
    return cases


def run_cordic(arguments, executable):
    generator = random.Random(arguments.seed + 1)
    cases = cordic_cases(generator)
    lines = []
    for number, (x, y) in enumerate(cases):
        abandon = generator.choice((3, 14, 30)) if number % 25 == 7 else 0
        lines.append(f"{x} {y} {abandon} {generator.choice((0, 0, 1, 5))}\n")
    folder = arguments.build / "cordic_run"
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    stimulus.write_text("".join(lines))
    log(f"cordic: {len(cases)} vectors")
    response = simulate(executable, arguments.simulator, stimulus, folder / "response.txt")

    if len(response) - 1 != len(cases):
        raise CheckFailed("cordic response has the wrong length")
    mismatches = 0
    for (x, y), line in zip(cases, response):
        fields = [int(field) for field in line.split()]
        angle, magnitude = reference.cordic(x, y, arguments.inject)
        want = (x, y, angle, magnitude, CORDIC_LATENCY - 1, 0)
        if tuple(fields) != want:
            mismatches += 1
            if mismatches <= 8:
                log(f"  mismatch: expected (x, y, angle, magnitude, cycles, extra pulses) {want}, observed {tuple(fields)}")
    log(f"cordic: {len(cases)} results, {mismatches} mismatches")
    if mismatches:
        raise CheckFailed("cordic results differ from the reference")


def divider_cases(generator):
    top = (1 << 40) - 1
    cases = [(0, 1), (1, 1), (0, 0), (5, 0), (top, 0), (top, top), (top - 1, top), (1, top), (0, top),
             (1, 2), (1, 3), (2, 3), (32767, 32768), (1, 32768), (1, 65536), (3, 65536), (1, 65537),
             ((1 << 39), top), ((1 << 39) - 1, 1 << 39), (1 << 39, 1 << 39)]
    for _ in range(300):
        denominator = generator.randint(1, top)
        cases.append((generator.randint(0, denominator), denominator))
    for _ in range(150):
        denominator = generator.randint(1, 1 << generator.randint(1, 40)) - 1 or 1
        cases.append((generator.randint(0, denominator), denominator))
    for _ in range(50):
        denominator = generator.randint(1, top)
        cases.append((denominator - generator.randint(0, 3) if denominator > 3 else denominator, denominator))

    # Numerators up to four times the denominator, outside the estimator's use
    for _ in range(40):
        denominator = generator.randint(1, (1 << 38) - 1)
        cases.append((generator.randint(denominator, 4 * denominator - 1), denominator))
    cases.append(((1 << 40) - 1, 1 << 38))
    return cases


def run_divider(arguments, executable):
    generator = random.Random(arguments.seed + 2)
    cases = divider_cases(generator)
    lines = []
    for number, (numerator, denominator) in enumerate(cases):
        abandon = generator.choice((2, 10, 16)) if number % 25 == 11 else 0
        lines.append(f"{numerator} {denominator} {abandon} {generator.choice((0, 0, 1, 4))}\n")
    folder = arguments.build / "divider_run"
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    stimulus.write_text("".join(lines))
    log(f"divider: {len(cases)} divisions")
    response = simulate(executable, arguments.simulator, stimulus, folder / "response.txt")

    if len(response) - 1 != len(cases):
        raise CheckFailed("divider response has the wrong length")
    mismatches = 0
    for (numerator, denominator), line in zip(cases, response):
        fields = [int(field) for field in line.split()]
        quotient, zero = reference.divide(numerator, denominator, arguments.inject)
        want = (numerator, denominator, quotient, zero, DIVIDER_LATENCY - 1, 0)
        if tuple(fields) != want:
            mismatches += 1
            if mismatches <= 8:
                log(f"  mismatch: expected (n, d, quotient, zero, cycles, extra pulses) {want}, observed {tuple(fields)}")
    log(f"divider: {len(cases)} results, {mismatches} mismatches")
    if mismatches:
        raise CheckFailed("divider results differ from the reference")


RUNNERS = {"fft": run_fft, "cordic": run_cordic, "divider": run_divider}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cores", nargs="*", help=f"any of {', '.join(RUNNERS)}, all by default")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=DEFAULT_BUILD)
    parser.add_argument("--mutate", choices=sorted(MUTATIONS), help="build from a deliberately broken RTL copy")
    parser.add_argument("--nonzero-tail", action="store_true",
                        help="make point 60 of the first frame nonzero, the run must then fail")
    parser.add_argument("--inject", choices=sorted(reference.FAULTS),
                        help="put a deliberate fault into the reference, the run must then fail")
    arguments = parser.parse_args()

    unknown = [core for core in arguments.cores if core not in RUNNERS]
    if unknown:
        parser.error(f"unknown core {' '.join(unknown)}")
    if arguments.inject:
        log(f"injected fault: {reference.FAULTS[arguments.inject]}")
    if arguments.mutate:
        log(f"mutated RTL: {MUTATIONS[arguments.mutate][0]}")
    failed = []
    for core in arguments.cores or list(RUNNERS):
        log(f"=== {core}")
        try:
            executable = build(core, arguments.simulator, arguments.build, arguments.mutate)
            RUNNERS[core](arguments, executable)
            log(f"{core}: PASS")
        except (CheckFailed, subprocess.TimeoutExpired) as error:
            log(f"{core}: FAIL ({error})")
            failed.append(core)
    log("result: " + ("FAIL " + " ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

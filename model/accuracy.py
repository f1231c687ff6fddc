# Accuracy figures against the signal truth

import argparse
import math
import multiprocessing
import os
import pathlib
import sys
import time

import numpy as np

from .estimator import FLAG_VALID
from .float_estimator import estimate_float
from .host import Prediction, arming_writes
from .predictor import SAMPLE_RATE, TAP_HISTORY
from .signal import CHIP_RATE, CHIPS_PER_BIT, Satellite, Scene, direction
from .system import run
from .truth import BIN_HERTZ, record_measurements, residual_truth, wrap_cycles

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
LEVELS = (35.0, 40.0, 45.0, 60.0)
SPACING = 4
WINDOW = 60
EPOCH_SECONDS = 1e-3
OUTLIER_HERTZ = 5.0
ANTENNAS = np.array([[0, 0, 0], [1.0, 0, 0], [0, 1.0, 0], [1.0, 1.0, 0]], dtype=np.float64)


# Score one stream of one satellite on four antennas
def trial(arguments):
    cn0, seed = arguments
    rng = np.random.default_rng(seed)
    satellite = Satellite(
        prn=int(rng.integers(1, 33)), cn0=cn0, doppler=float(rng.uniform(-4000, 4000)), doppler_rate=0.0,
        code_start=0.0, carrier_start=float(rng.uniform(0, 1)),
        line_of_sight=direction(rng.uniform(0, 360), rng.uniform(10, 85)),
        bits=np.where(rng.random(64) < 0.5, -1, 1).astype(np.int8))
    scene = Scene(antennas=ANTENNAS, satellites=[satellite])
    edge = float(rng.uniform(1.0, 1.5)) * SAMPLE_RATE / 1000
    origin = float(scene.code_position(satellite, 0, edge)) - scene.geometric_delay(satellite, 0) * CHIP_RATE
    satellite.code_start = 2000 * CHIPS_PER_BIT - origin
    prediction = Prediction(scene=scene, satellite=satellite, frequency_error=float(rng.uniform(-40, 40)),
                            rate_error=float(rng.uniform(-50, 50)), code_error=float(rng.uniform(-6, 6)),
                            carrier_error=float(rng.uniform(0, 1)))
    load = int(round(prediction.bit_edge_near(edge))) - TAP_HISTORY
    values = prediction.arming(load, SPACING, full_epoch=True)
    writes = [(load - 4096 + 16 * index, address, data)
              for index, (address, data) in enumerate(arming_writes(0, values))]
    total = load + TAP_HISTORY + 61 * 16368
    samples = scene.generate(total, seed + 1)
    result = run(samples, writes, keep_details=True)

    rows = []
    for details in result.details:
        if details["segment"] != 2:
            continue
        antenna = details["channel"] // 12
        truth = residual_truth(scene, satellite, antenna, details["arming"], details["epoch"])
        measured = record_measurements(details, SPACING)
        floating = estimate_float(details["dumps"], details["negatives"], details["steps"])
        float_delay = None
        if floating["code_ratio"] is not None:
            float_delay = (floating["tap"] - 3) * SPACING + floating["code_ratio"] * (16 - SPACING)
        rows.append({
            "valid": bool(details["flags"] & FLAG_VALID),
            "edge": not 1 <= details["tap"] <= 5,
            "frequency": measured["frequency"] - truth["frequency"],
            "phase": wrap_cycles(measured["phase"] - truth["phase"]),
            "delay": None if measured["delay"] is None else measured["delay"] - truth["delay"],
            "float_frequency": floating["frequency"] * BIN_HERTZ - truth["frequency"],
            "float_phase": wrap_cycles(floating["phase"] - truth["phase"]),
            "float_delay": None if float_delay is None else float_delay - truth["delay"],
            "power": details["power"], "float_power": floating["power"],
            "fft_overflow": details["fft_overflow"],
        })
    return rows


# Theory
def quantizer_efficiency(threshold=1.0):
    """SNR efficiency of the 2-bit sign and magnitude quantizer (weights 1 and 3) on Gaussian noise."""
    density = lambda x: math.exp(-x * x / 2) / math.sqrt(2 * math.pi)
    tail = math.erfc(threshold / math.sqrt(2))
    correlation = 2 * (density(0) + 2 * density(threshold))
    power = (1 - tail) + 9 * tail
    return correlation ** 2 / power


def carrier_table_efficiency():
    """SNR efficiency of the eight-entry carrier wipe table against an exact phasor."""
    cos = np.array([2, 1, -1, -2, -2, -1, 1, 2])
    sin = np.array([1, 2, 2, 1, -1, -2, -2, -1])
    phases = (np.arange(80000) + 0.5) / 80000
    indices = np.floor(phases * 8).astype(int)
    gain = np.mean(np.exp(2j * np.pi * phases) * (cos[indices] - 1j * sin[indices]))
    return abs(gain) ** 2 / 5


def tap_offset_efficiency(spacing=SPACING):
    """Mean power of the nearest tap for a delay uniform within half a tap spacing (triangle 16 samples wide)."""
    offsets = np.linspace(0, spacing / 2, 10001)
    return float(np.mean((1 - offsets / 16) ** 2))


def cramer_rao(snr, count=WINDOW, reference=WINDOW - 1):
    """Bounds on frequency (rad per epoch) and phase (rad) of a tone in complex white noise."""
    indices = np.arange(count) - reference
    fisher = 2 * snr * np.array([[count, indices.sum()], [indices.sum(), (indices ** 2).sum()]])
    bound = np.linalg.inv(fisher)
    return math.sqrt(bound[1, 1]), math.sqrt(bound[0, 0])


def early_late_sigma(window_snr, spacing=SPACING):
    """Standard deviation in samples of the early-late ratio estimate at zero offset, high SNR."""
    return 16 * math.sqrt(2 * spacing / 16) / (2 * math.sqrt(window_snr))


# Statistics
def rms(values):
    values = [value for value in values if value is not None]
    return math.sqrt(sum(value * value for value in values) / len(values)) if values else float("nan")


def summarize(rows):
    good = [row for row in rows if abs(row["frequency"]) <= OUTLIER_HERTZ]
    ratio = [10 * math.log10(row["power"] / row["float_power"]) for row in rows if row["power"] > 0]
    return {
        "records": len(rows),
        "valid": sum(row["valid"] for row in rows),
        "outliers": len(rows) - len(good),
        "edge": sum(row["edge"] for row in rows),
        "overflow": sum(row["fft_overflow"] for row in rows),
        "frequency": rms(row["frequency"] for row in good),
        "phase": rms(row["phase"] * 360 for row in good),
        "delay": rms(row["delay"] for row in good),
        "float_frequency": rms(row["float_frequency"] for row in good),
        "float_phase": rms(row["float_phase"] * 360 for row in good),
        "float_delay": rms(row["float_delay"] for row in good),
        "frequency_bias": float(np.mean([row["frequency"] for row in good])),
        "phase_bias": float(np.mean([row["phase"] * 360 for row in good])),
        "delay_bias": float(np.mean([row["delay"] for row in good if row["delay"] is not None])),
        "power_ratio": float(np.mean(ratio)),
    }


def theory(cn0):
    snr = 10 ** (cn0 / 10) * EPOCH_SECONDS
    effective = snr * quantizer_efficiency() * carrier_table_efficiency()
    frequency, phase = cramer_rao(effective)
    tapped = effective * tap_offset_efficiency()
    frequency_tapped, phase_tapped = cramer_rao(tapped)
    return {
        "snr_db": 10 * math.log10(snr),
        "effective_db": 10 * math.log10(effective),
        "frequency": frequency / (2 * math.pi * EPOCH_SECONDS),
        "phase": math.degrees(phase),
        "frequency_tapped": frequency_tapped / (2 * math.pi * EPOCH_SECONDS),
        "phase_tapped": math.degrees(phase_tapped),
        "delay": early_late_sigma(WINDOW * effective),
    }


# Report
def write_report(path, results, trials, seed, seconds, processes):
    lines = []
    add = lines.append
    add("<!-- Generated by python3 -m model.accuracy; edit the generator, not this file -->")
    add("")
    add("# Accuracy of the bit-exact model")
    add("")
    add(f"Generated by `python3 -m model.accuracy --trials {trials} --seed {seed}` in {seconds:.0f} s "
        f"on {processes} processes.")
    add("")
    add("## What was run")
    add("")
    add(f"Each C/N0 level runs {trials} independent streams of one satellite seen by four antennas, which "
        f"gives {4 * trials} records per level. A stream is armed at a bit edge with a full epoch 0, "
        f"tap spacing {SPACING}, and runs until its segment 2 ends, so every record comes from a window "
        "of 60 epochs of its own noise. Each stream draws its PRN, Doppler (within ±4 kHz), carrier phase, "
        "line of sight and navigation bits from the seed. The host prediction is the truth plus a "
        "frequency error within ±40 Hz, a code error within ±6 samples and a rate error within "
        "±50 Hz/s, so F steps between the three segments of every window and the wipe phasor is "
        "exercised. The true Doppler is constant, so the true residual frequency is constant over the "
        "window. The samples carry thermal noise and are quantized to 2 bits with the magnitude "
        "threshold at one noise sigma.")
    add("")
    add("Errors are taken against the truth as follows. Frequency is the reported residual minus the "
        "true signal frequency less F(k). Carrier phase is the reported phase minus the true phase "
        "less the carrier NCO phase at the middle of the last epoch. Code delay is "
        "(p - 3)·S + r·(16 - S)/32768 minus the true delay of the signal behind the prompt at the "
        "window centre. The predicted bit signs are the true ones, so there is no half-cycle "
        f"ambiguity to remove. A record whose frequency error exceeds {OUTLIER_HERTZ:.0f} Hz is counted "
        "as an outlier and left out of the RMS figures. Code delay figures leave out edge-tap records. "
        "The 60 dB-Hz level is nearly free of noise and shows the systematic floor of each figure.")
    add("")
    add("The floating-point estimator reads the same ring words and uses the same window, bit signs "
        "and zero padding. It wipes with exact phasors, runs numpy's FFT and takes the same "
        "interpolation, phase correction and early-late ratio in double precision. The fixed-point "
        "loss is the model's RMS error minus the floating-point one, and the power ratio is the mean "
        "over records of the peak power of the model against the floating-point peak power, in dB.")
    add("")
    add("## Results")
    add("")
    add("| C/N0 (dB-Hz) | Records | Valid | Outliers | Edge tap | Frequency (Hz RMS) | Phase (deg RMS) "
        "| Code delay (samples RMS) |")
    add("|---|---|---|---|---|---|---|---|")
    for cn0, summary in results:
        add(f"| {cn0:.0f} | {summary['records']} | {summary['valid']} | {summary['outliers']} | "
            f"{summary['edge']} | {summary['frequency']:.3f} | {summary['phase']:.2f} | {summary['delay']:.3f} |")
    add("")
    add("| C/N0 (dB-Hz) | Float frequency (Hz) | Float phase (deg) | Float delay (samples) | Frequency loss (Hz) "
        "| Phase loss (deg) | Delay loss (samples) | Peak power ratio (dB) |")
    add("|---|---|---|---|---|---|---|---|")
    for cn0, summary in results:
        add(f"| {cn0:.0f} | {summary['float_frequency']:.3f} | {summary['float_phase']:.2f} | "
            f"{summary['float_delay']:.3f} | {summary['frequency'] - summary['float_frequency']:+.3f} | "
            f"{summary['phase'] - summary['float_phase']:+.2f} | {summary['delay'] - summary['float_delay']:+.3f} | "
            f"{summary['power_ratio']:+.3f} |")
    add("")
    add("| C/N0 (dB-Hz) | Frequency bias (Hz) | Phase bias (deg) | Code delay bias (samples) | FFT values past 18 bits |")
    add("|---|---|---|---|---|")
    for cn0, summary in results:
        add(f"| {cn0:.0f} | {summary['frequency_bias']:+.3f} | {summary['phase_bias']:+.2f} | "
            f"{summary['delay_bias']:+.3f} | {summary['overflow']} |")
    add("")
    add("The code delay floor at 60 dB-Hz comes from the sample grid. The sample rate is exactly 16 times the "
        "chip rate and the samples have no front-end filter, so chip edges land on whole samples and the "
        "early-late ratio moves in steps unless code Doppler slides the edges across the grid during the "
        "window. A band-limited front end would round the edges and reduce this floor.")
    add("")
    add("## Expected figures")
    add("")
    efficiency_q = quantizer_efficiency()
    efficiency_c = carrier_table_efficiency()
    efficiency_t = tap_offset_efficiency()
    add("The coherent SNR of one epoch is C/N0 times 1 ms. Two losses come before the estimator and are "
        f"computed here rather than assumed. The 2-bit quantizer with its threshold at one sigma keeps "
        f"{efficiency_q:.4f} of the SNR ({10 * math.log10(efficiency_q):.2f} dB), and the eight-entry carrier "
        f"table keeps {efficiency_c:.4f} ({10 * math.log10(efficiency_c):.2f} dB). A signal that falls between "
        f"two taps loses a further {-10 * math.log10(efficiency_t):.2f} dB on average at S = {SPACING}. "
        "The frequency and phase bounds below are the Cramér-Rao bounds for a tone of unknown amplitude, "
        "phase and frequency in 60 complex samples of white noise at the effective epoch SNR, with the phase "
        "referred to the last epoch. The code figure is the high-SNR standard deviation of the early-late "
        f"ratio at zero offset, 16·sqrt(2S/16)/(2·sqrt(SNR)), with the 60-epoch coherent SNR and "
        "the noise correlation of taps 2S apart. It is not a bound, and the estimator also sees the "
        "staircase that 16 samples per chip put on the correlation.")
    add("")
    add("| C/N0 (dB-Hz) | Epoch SNR (dB) | Effective (dB) | Frequency bound (Hz) | Phase bound (deg) "
        "| With tap loss (Hz, deg) | Early-late sigma (samples) |")
    add("|---|---|---|---|---|---|---|")
    for cn0, _ in results:
        figures = theory(cn0)
        add(f"| {cn0:.0f} | {figures['snr_db']:.2f} | {figures['effective_db']:.2f} | {figures['frequency']:.3f} | "
            f"{figures['phase']:.2f} | {figures['frequency_tapped']:.3f}, {figures['phase_tapped']:.2f} | "
            f"{figures['delay']:.3f} |")
    add("")
    add("## Not covered")
    add("")
    add("The streams have no front-end filter, no Doppler rate in the truth, no cross-correlation from other "
        "satellites and no blanking. Only segment 2 of each arming is scored, so no window crosses a "
        "re-arming or an update set.")
    path.write_text("\n".join(lines) + "\n")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy", description="Accuracy figures.")
    parser.add_argument("--trials", type=int, default=50, help="streams per C/N0 level (four records each)")
    parser.add_argument("--seed", type=int, default=20260)
    parser.add_argument("--processes", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--out", default=str(REPOSITORY / "runs" / "accuracy.md"))
    options = parser.parse_args(arguments)

    started = time.monotonic()
    results = []
    with multiprocessing.Pool(options.processes) as pool:
        for level, cn0 in enumerate(LEVELS):
            jobs = [(cn0, options.seed + 1000 * level + 2 * index) for index in range(options.trials)]
            rows = []
            for done, trial_rows in enumerate(pool.imap_unordered(trial, jobs), 1):
                rows.extend(trial_rows)
                if done % 10 == 0 or done == len(jobs):
                    print(f"{cn0:.0f} dB-Hz: {done} of {len(jobs)} streams ({time.monotonic() - started:.0f} s)",
                          flush=True)
            summary = summarize(rows)
            print(f"{cn0:.0f} dB-Hz: frequency {summary['frequency']:.3f} Hz, phase {summary['phase']:.2f} deg, "
                  f"delay {summary['delay']:.3f} samples, {summary['outliers']} outliers", flush=True)
            results.append((cn0, summary))
    seconds = time.monotonic() - started
    write_report(pathlib.Path(options.out), results, options.trials, options.seed, seconds, options.processes)
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Accuracy figures against the signal truth

import argparse
import math
import multiprocessing
import os
import pathlib
import sys
import time

import numpy as np

from . import estimator
from .estimator import FLAG_CN0_RANGE, FLAG_SLIP, FLAG_VALID
from .float_estimator import estimate_float
from .host import SEGMENT_SECONDS, Prediction, arming_writes, update_writes
from .predictor import PHASE_MODULUS, SAMPLE_RATE, SEGMENT_EPOCHS, TAP_HISTORY, signed32
from .signal import CHIP_RATE, CHIPS_PER_BIT, Satellite, Scene, direction
from .system import run
from .truth import (BIN_HERTZ, continuous_truth, record_measurements, residual_truth, unwrap_error,
                    wrap_cycles)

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


# Release two streams
CN0_LEVELS = (30.0, 35.0, 40.0, 45.0, 50.0, 55.0)
CN0_TARGET_LEVELS = (35.0, 40.0, 45.0, 50.0)
SLIP_LEVELS = (30.0, 35.0, 45.0)
JUMP_SIZES = (10.0, 25.0, 50.0)
EVENT_KINDS = ("half_cycle", "wrong_sign") + tuple(f"jump_{size:.0f}" for size in JUMP_SIZES)
STREAM_SEGMENTS = 40
UPDATE_SPACING = 3
UPDATE_OFFSET = 25.0
SIGN_SPACING = 15
EVENT_SEGMENTS = tuple(range(5, STREAM_SEGMENTS - 4, 6))
EVENT_RECORDS = 4
STREAM_NAMES = {"clean": "clean", "updates": "update"}
SEGMENT_SAMPLES = SEGMENT_SECONDS * SAMPLE_RATE
FW_HERTZ = BIN_HERTZ / 32768
# Changes of F larger than the steps of D that a prediction's rate error gives
F_CHANGE_HERTZ = 2.0


def stream_scene(cn0, rng):
    """One satellite on four antennas, as in the segment 2 trials, with its host prediction and load."""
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
    return satellite, scene, prediction, load


def stream_events(kind, satellite, prediction, values, rng):
    """Place the stream's events and return the arming-relative segment of each."""
    if kind in ("clean", "updates"):
        return ()
    for number, segment in enumerate(EVENT_SEGMENTS):
        start = prediction.segment_start(values, segment)
        sample = start + float(rng.uniform(0.2, 0.8)) * SEGMENT_SAMPLES
        sign = 1 if number % 2 == 0 else -1
        if kind == "half_cycle":
            satellite.phase_steps.append((sample, 0.5 * float(rng.choice((-1, 1)))))
        elif kind.startswith("jump_"):
            satellite.frequency_jumps.append((sample, sign * float(kind.split("_")[1])))
    return EVENT_SEGMENTS


def stream(arguments):
    """Records of one 40-segment stream of one kind, each with its truth and unwrap error."""
    kind, cn0, seed = arguments
    rng = np.random.default_rng(seed)
    satellite, scene, prediction, load = stream_scene(cn0, rng)
    if kind == "wrong_sign":
        prediction.wrong_segments = EVENT_SEGMENTS
    values = prediction.arming(load, SPACING, full_epoch=True)
    events = stream_events(kind, satellite, prediction, values, rng)
    writes = [(load - 4096 + 16 * index, address, data)
              for index, (address, data) in enumerate(arming_writes(0, values))]

    # Update sets, which also carry the bit signs past segment 15
    spacing = UPDATE_SPACING if kind == "updates" else SIGN_SPACING
    for number, segment in enumerate(range(spacing, STREAM_SEGMENTS, spacing)):
        offset = 0.0
        if kind == "updates":
            offset = (1 if number % 2 == 0 else -1) * float(rng.uniform(0, UPDATE_OFFSET))
        update = prediction.update(values, segment, offset)
        commit = int(update["start"] - 0.5 * SEGMENT_SAMPLES)
        writes += [(commit + 16 * index, address, data)
                   for index, (address, data) in enumerate(update_writes(0, update))]

    total = load + TAP_HISTORY + (SEGMENT_EPOCHS * STREAM_SEGMENTS + 1) * 16368
    samples = scene.generate(total, seed + 1)
    result = run(samples, writes, keep_details=True)

    rows = []
    previous = {}
    for details in result.details:
        antenna = details["channel"] // 12
        arming, epoch = details["arming"], details["epoch"]
        if epoch.index < WINDOW - 1:
            continue
        truth = residual_truth(scene, satellite, antenna, arming, epoch)
        offset = truth["delay"] - (details["tap"] - 3) * SPACING
        tap_gain = max(0.0, 1 - abs(offset) / 16) ** 2
        floating = estimate_float(details["dumps"], details["negatives"], details["steps"])
        row = {
            "kind": kind, "level": cn0, "seed": seed, "doppler": satellite.doppler, "channel": details["channel"],
            "segment": details["segment"],
            "valid": bool(details["flags"] & FLAG_VALID), "continuity": details["continuity"],
            "slip": bool(details["flags"] & FLAG_SLIP), "range": bool(details["flags"] & FLAG_CN0_RANGE),
            "cn0": details["cn0"] / 256, "float_cn0": floating["cn0"],
            "tap_loss": 10 * math.log10(tap_gain) if tap_gain > 0 else None,
            "residual": details["residual"], "step": details["step"],
            "frequency_change": signed32(details["steps"][1]) / 16368 * SAMPLE_RATE / PHASE_MODULUS,
            "phase": details["phase"], "frequency": details["frequency"],
            "truth": continuous_truth(scene, satellite, antenna, arming, epoch),
            "unwrap": None, "event": None,
        }
        for number, segment in enumerate(events):
            if segment <= details["segment"] < segment + EVENT_RECORDS:
                row["event"] = (kind, cn0, seed, details["channel"], number)
        before = previous.get(details["channel"])
        if row["continuity"] and before is not None:
            row["unwrap"] = unwrap_error(before, row)
        previous[details["channel"]] = row
        rows.append(row)
    for row in rows:
        del row["phase"], row["frequency"], row["truth"]
    return rows


def stream_plan(counts, seed):
    """Jobs of every stream kind and level, each with its own seed."""
    jobs = []
    for number, (kind, level, streams) in enumerate(counts):
        for index in range(streams):
            jobs.append((kind, level, seed + 100000 + 1000 * number + 2 * index))
    return jobs


def stream_counts(clean_streams, update_streams, event_streams, cn0_streams):
    counts = []
    for level in CN0_LEVELS:
        slip = level in SLIP_LEVELS
        counts.append(("clean", level, clean_streams if slip else cn0_streams))
        counts.append(("updates", level, update_streams if slip else cn0_streams))
    for level in SLIP_LEVELS:
        for kind in EVENT_KINDS:
            counts.append((kind, level, event_streams))
    return counts


# Carrier-to-noise figures
def cn0_summary(rows):
    valid = [row for row in rows if row["valid"]]
    level = rows[0]["level"]
    effective_base = level + 10 * math.log10(quantizer_efficiency() * carrier_table_efficiency())
    to_true = np.array([row["cn0"] - level for row in valid])
    scored = [row for row in valid if row["tap_loss"] is not None]
    to_effective = np.array([row["cn0"] - (effective_base + row["tap_loss"]) for row in scored])
    floating = np.array([row["float_cn0"] - (effective_base + row["tap_loss"]) for row in scored
                         if row["float_cn0"] is not None])
    return {
        "records": len(valid), "range": sum(row["range"] for row in valid),
        "true_bias": float(np.mean(to_true)), "true_rms": float(np.sqrt(np.mean(to_true ** 2))),
        "effective": effective_base + float(np.mean([row["tap_loss"] for row in scored])),
        "bias": float(np.mean(to_effective)), "rms": float(np.sqrt(np.mean(to_effective ** 2))),
        "spread": float(np.std(to_effective)), "float_bias": float(np.mean(floating)),
        "float_rms": float(np.sqrt(np.mean(floating ** 2))),
    }


def count_of(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def stream_biases(rows):
    """(Doppler, bias to the effective figure) of every stream."""
    streams = {}
    for row in rows:
        streams.setdefault(row["seed"], []).append(row)
    return [(members[0]["doppler"], cn0_summary(members)["bias"]) for members in streams.values()]


def format_mean(values):
    return f"{np.mean(values):+.2f}" if values else "none"


def cn0_meets(level, summary):
    if level not in CN0_TARGET_LEVELS:
        return "reported"
    return "met" if abs(summary["bias"]) <= 1.0 and summary["rms"] <= 1.0 else "missed"


# Slip figures
def slip_flags(row, phase_limit, step_limit):
    return abs(row["residual"]) > phase_limit or abs(row["step"]) > step_limit


def slip_summary(rows, phase_limit, step_limit):
    tested = [row for row in rows if row["unwrap"] is not None]
    broken = [row for row in tested if row["unwrap"] != 0]
    intact = [row for row in tested if row["unwrap"] == 0]
    changed = [row for row in intact if abs(row["frequency_change"]) > F_CHANGE_HERTZ]
    spans = {}
    for row in rows:
        if row["event"] is not None:
            spans.setdefault(row["event"], []).append(row)
    scored = {key: span for key, span in spans.items()
              if len(span) == EVENT_RECORDS and all(row["unwrap"] is not None for row in span)}
    net_broken = {key for key, span in scored.items() if sum(row["unwrap"] for row in span) != 0}
    flagged = lambda span: any(slip_flags(row, phase_limit, step_limit) for row in span)
    return {
        "records": len(tested), "broken": len(broken),
        "detected": sum(slip_flags(row, phase_limit, step_limit) for row in broken),
        "detected_in_events": sum(slip_flags(row, phase_limit, step_limit) for row in broken
                                  if row["event"] is not None),
        "detected_outside": sum(slip_flags(row, phase_limit, step_limit) for row in broken if row["event"] is None),
        "false": sum(slip_flags(row, phase_limit, step_limit) for row in intact),
        "false_in_events": sum(slip_flags(row, phase_limit, step_limit) for row in intact if row["event"] is not None),
        "false_outside": sum(slip_flags(row, phase_limit, step_limit) for row in intact if row["event"] is None),
        "outside": sum(1 for row in intact if row["event"] is None),
        "broken_outside": sum(1 for row in broken if row["event"] is None),
        "events": len(spans), "scored": len(scored),
        "touched": sum(1 for span in scored.values() if any(row["unwrap"] for row in span)),
        "net_broken": len(net_broken),
        "net_detected": sum(1 for key in net_broken if flagged(scored[key])),
        "flagged_events": sum(1 for span in scored.values() if flagged(span)),
        "changed": len(changed), "changed_false": sum(slip_flags(row, phase_limit, step_limit) for row in changed),
        "largest_change": max((abs(row["frequency_change"]) for row in changed), default=0.0),
        "residual_rms": rms(row["residual"] / 65536 for row in intact),
        "residual_max": max((abs(row["residual"]) for row in intact), default=0),
        "step_rms": rms(row["step"] for row in intact),
        "step_max": max((abs(row["step"]) for row in intact), default=0),
    }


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
def write_report(path, results, stream_rows, options, seconds):
    trials, seed = options.trials, options.seed
    lines = []
    add = lines.append
    add("<!-- Generated by python3 -m model.accuracy; edit the generator, not this file -->")
    add("")
    add("# Accuracy of the bit-exact model")
    add("")
    add(f"Generated by `python3 -m model.accuracy {command_options(options)}` in {seconds:.0f} s "
        f"on {options.processes} processes.")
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
    release_two_report(add, stream_rows, options)
    add("## Not covered")
    add("")
    add("The streams have no front-end filter, no Doppler rate in the truth, no cross-correlation from other "
        "satellites and no blanking. The segment 2 trials score no window that crosses a re-arming or an "
        "update set. The 40-segment streams cross update sets but no re-arming, corr reset or dropped "
        "record, and their events are placed one at a time, at least six segments apart. No event "
        "combines a true frequency jump with an update set, and no frequency jump other than 10, 25 and "
        "50 Hz was run.")
    path.write_text("\n".join(lines) + "\n")


def command_options(options):
    return (f"--trials {options.trials} --seed {options.seed} --clean-streams {options.clean_streams} "
            f"--update-streams {options.update_streams} --event-streams {options.event_streams} "
            f"--cn0-streams {options.cn0_streams}")


def grouped(stream_rows):
    groups = {}
    for row in stream_rows:
        groups.setdefault((row["kind"], row["level"]), []).append(row)
    return groups


def slip_rows(groups, kinds, levels=SLIP_LEVELS):
    return [row for kind in kinds for level in levels for row in groups.get((kind, level), [])]


def sweep(groups, phase_limits, step_limits):
    """False flags on clean and update streams and detection on event streams for threshold pairs."""
    quiet = slip_rows(groups, ("clean", "updates"))
    eventful = slip_rows(groups, EVENT_KINDS)
    table = []
    for phase_limit, step_limit in zip(phase_limits, step_limits):
        calm = slip_summary(quiet, phase_limit, step_limit)
        events = slip_summary(eventful, phase_limit, step_limit)
        table.append((phase_limit, step_limit, calm, events))
    return table


def release_two_report(add, stream_rows, options):
    groups = grouped(stream_rows)
    phase_limit, step_limit = estimator.SLIP_PHASE_LIMIT, estimator.SLIP_STEP_LIMIT
    add("## Release two streams")
    add("")
    add(f"The carrier-to-noise and slip figures come from streams of {STREAM_SEGMENTS} segments, set up like "
        "the segment 2 trials, in which every record from segment 2 on is scored. Each stream draws its own "
        "satellite, prediction errors and noise. A clean stream has update sets only at segments "
        f"{SIGN_SPACING} and {2 * SIGN_SPACING}, which re-predict F and carry the bit signs past the arming's "
        f"sixteen. An update stream has an update set at every {UPDATE_SPACING}rd segment whose F is "
        f"offset from the prediction by up to {UPDATE_OFFSET:.0f} Hz, alternately up and down, so F "
        f"changes by up to {2 * UPDATE_OFFSET:.0f} Hz between two segments. An event stream is a clean "
        f"stream with one event in each of segments {', '.join(str(segment) for segment in EVENT_SEGMENTS)}, "
        "each placed at a random point between 20 and 80 % of its segment. A half-cycle event steps the true "
        "carrier phase by half a cycle up or down. A wrong-sign event inverts the predicted sign of the "
        "navigation bit of its segment, so the host's bit sign of that segment is wrong. A jump event moves "
        "the true frequency by the given size, alternately up and down. The host's predictions never see "
        "the events. Every event is seen on four antennas and is counted once per channel.")
    add("")
    add(f"Streams per level: {options.clean_streams} clean and {options.update_streams} update streams at "
        f"{', '.join(f'{level:.0f}' for level in SLIP_LEVELS)} dB-Hz, {options.cn0_streams} of each at the other "
        f"levels, and {options.event_streams} streams of each event kind at the slip levels.")
    add("")

    # Carrier-to-noise density
    add("## Carrier-to-noise density")
    add("")
    add("Every valid record is scored against two figures. The true figure is the C/N0 of the generated "
        "signal. The effective figure is the true one less the quantizer loss "
        f"({-10 * math.log10(quantizer_efficiency()):.2f} dB) and the carrier table loss "
        f"({-10 * math.log10(carrier_table_efficiency()):.2f} dB) of the expected figures "
        "below, and less the tap offset loss of the record's peak tap. That loss is (1 - |d|/16)^2 for a "
        "triangular correlation one chip of 16 samples wide, with d the truth delay of the signal behind "
        "the peak tap at the window centre. Bias is the mean of the reported less the figure, and RMS is "
        "the root mean square of that difference. The target is a bias within ±1 dB and an RMS of at most "
        "1 dB against the effective figure from 35 to 50 dB-Hz. The floating-point column takes the same "
        "ratio from the floating-point estimator's exact vertex and tap energy.")
    add("")
    add("| Streams | C/N0 (dB-Hz) | Records | Effective, mean (dB-Hz) | Bias to true (dB) | RMS to true (dB) "
        "| Bias to effective (dB) | RMS to effective (dB) | Floating-point bias (dB) | Range flags | Target |")
    add("|---|---|---|---|---|---|---|---|---|---|---|")
    misses = []
    for kind in ("clean", "updates"):
        for level in CN0_LEVELS:
            rows = groups.get((kind, level))
            if not rows:
                raise RuntimeError(f"no {kind} streams at {level:.0f} dB-Hz")
            summary = cn0_summary(rows)
            verdict = cn0_meets(level, summary)
            if verdict == "missed":
                misses.append(f"{STREAM_NAMES[kind]} streams at {level:.0f} dB-Hz (bias {summary['bias']:+.2f} dB, "
                              f"RMS {summary['rms']:.2f} dB)")
            add(f"| {kind} | {level:.0f} | {summary['records']} | {summary['effective']:.2f} | "
                f"{summary['true_bias']:+.2f} | {summary['true_rms']:.2f} | {summary['bias']:+.2f} | "
                f"{summary['rms']:.2f} | {summary['float_bias']:+.2f} | {summary['range']} | {verdict} |")
    add("")
    if misses:
        add("Missed targets: " + "; ".join(misses) + ".")
    else:
        add("Every figure from 35 to 50 dB-Hz meets its target on both kinds of stream.")
    add("")
    add("The fixed-point and floating-point biases agree, so the fixed-point arithmetic adds little. The "
        "negative bias that grows with C/N0 is signal energy outside the vertex, which the estimate counts "
        "as noise, and which matters more as the noise falls. Any departure of the wiped window from one "
        "steady tone puts it there. Samples are taken at exactly 16 per chip with no front-end filter, so a "
        "tap's amplitude steps as a chip edge crosses a sample and follows the triangle only on average. A "
        "change of F between two segments of a window leaves a phase step of half an epoch times the change "
        "(0.025 cycle for 50 Hz), because the dump's phase is the mean over its epoch while the wipe phasor "
        "steps by the whole d[j] between the last epoch of one segment and the first of the next. The table "
        "below splits the streams of the three highest levels by Doppler and names the stream with the "
        "lowest bias.")
    add("")
    add("| Streams | C/N0 (dB-Hz) | Streams below 600 Hz Doppler | Their bias (dB) | Other streams | Their bias (dB) "
        "| Lowest stream bias (dB) | Its Doppler (Hz) |")
    add("|---|---|---|---|---|---|---|---|")
    for kind in ("clean", "updates"):
        for level in CN0_LEVELS[-3:]:
            streams = stream_biases(groups[(kind, level)])
            slow = [bias for doppler, bias in streams if abs(doppler) < 600]
            fast = [bias for doppler, bias in streams if abs(doppler) >= 600]
            worst = min(streams, key=lambda item: item[1])
            add(f"| {kind} | {level:.0f} | {len(slow)} | {format_mean(slow)} | {len(fast)} | "
                f"{format_mean(fast)} | {worst[1]:+.2f} | {worst[0]:.0f} |")
    add("")

    # Slip flag
    add("## Slip flag")
    add("")
    add("The host of these figures builds continuous phase as the NCO phase plus the record's phase, and "
        "unwraps from one record to the next with the new record's fw. It advances by fw times 20 ms and by "
        "the difference of the two phases less that advance, wrapped to ±0.5 cycle. The true advance is the "
        "difference of the true carrier phase less the unwrapped NCO phase at the middle of the two windows' "
        "last epochs. The unwrap error of a record is that difference rounded to whole cycles. Only records "
        "whose continuity holds are tested. The records of an event are the four whose windows end in the "
        "event's segment or in the three after it, and an event broke the unwrap when the unwrap errors of "
        "its four records do not sum to zero, so that the host's phase stays off by whole cycles once the "
        "windows are clean again. A record inside an event whose measured phase lags the event by about "
        "half a cycle can show an unwrap error that the next record takes back, and such a record cannot "
        f"be flagged from its own window. The figures below use the model's thresholds, a residual above "
        f"{phase_limit:,} in units of 2^-16 cycle or a step above {step_limit:,} in units of 2^-15 bin "
        f"({step_limit * FW_HERTZ:.2f} Hz). A record across an F change follows an update set that moved F "
        f"by more than {F_CHANGE_HERTZ:.0f} Hz.")
    add("")
    add("| Streams | C/N0 (dB-Hz) | Records tested | Unwrap errors | Slip flags | Residual RMS (cycle) "
        "| Largest residual (cycle) | Step RMS (Hz) | Largest step (Hz) | Records across an F change "
        "| Largest F change (Hz) | Flags on those |")
    add("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for kind in ("clean", "updates"):
        for level in SLIP_LEVELS:
            summary = slip_summary(groups[(kind, level)], phase_limit, step_limit)
            flags = summary["detected"] + summary["false"]
            add(f"| {kind} | {level:.0f} | {summary['records']} | {summary['broken']} | {flags} | "
                f"{summary['residual_rms']:.4f} | {summary['residual_max'] / 65536:.4f} | "
                f"{summary['step_rms'] * FW_HERTZ:.2f} | {summary['step_max'] * FW_HERTZ:.2f} | "
                f"{summary['changed']} | {summary['largest_change']:.1f} | {summary['changed_false']} |")
    add("")
    add("| Event | C/N0 (dB-Hz) | Events | Broke the unwrap | Of those flagged | Records with unwrap error "
        "| Of those flagged | Flags on intact event records | Records outside events | Unwrap errors there "
        "| Flags there |")
    add("|---|---|---|---|---|---|---|---|---|---|---|")
    for kind in EVENT_KINDS:
        for level in SLIP_LEVELS:
            summary = slip_summary(groups[(kind, level)], phase_limit, step_limit)
            events = f"{summary['events']}" if summary["scored"] == summary["events"] else \
                f"{summary['events']} ({summary['scored']} scored)"
            add(f"| {kind.replace('_', ' ')} | {level:.0f} | {events} | {summary['net_broken']} | "
                f"{summary['net_detected']} | {summary['broken'] - summary['broken_outside']} | "
                f"{summary['detected_in_events']} | {summary['false_in_events']} | "
                f"{summary['outside'] + summary['broken_outside']} | {summary['broken_outside']} | "
                f"{summary['false_outside'] + summary['detected_outside']} |")
    add("")
    add("A flag on an intact record of an event is not a false alarm in the sense of the clean streams. "
        "The true signal did change there, and the test saw it, but the host's unwrap survived.")
    add("")
    slip_threshold_report(add, groups, phase_limit, step_limit)


def slip_threshold_report(add, groups, phase_limit, step_limit):
    quiet = slip_rows(groups, ("clean", "updates"))
    lowest = slip_summary(slip_rows(groups, ("clean", "updates"), (SLIP_LEVELS[0],)), phase_limit, step_limit)
    residual_sigma = lowest["residual_rms"] * 65536
    step_sigma = lowest["step_rms"]
    calm = slip_summary(quiet, phase_limit, step_limit)
    eventful = slip_summary(slip_rows(groups, EVENT_KINDS), phase_limit, step_limit)

    add("## Slip thresholds")
    add("")
    add(f"Both thresholds must stay clear of the noise of the weakest level, {SLIP_LEVELS[0]:.0f} dB-Hz, on "
        "clean streams and on update streams, and should be as low as that allows so that the events that "
        "break the unwrap are flagged. The phase residual of an intact record combines the phase errors of "
        "two records and the fw error of the second, and the step is the difference of two fw errors from "
        f"windows that share 40 epochs. At {SLIP_LEVELS[0]:.0f} dB-Hz, over {lowest['records']} intact records, "
        f"the residual has an RMS of {residual_sigma:.0f} and a largest magnitude of {lowest['residual_max']:,}, "
        f"and the step an RMS of {step_sigma:.0f} ({step_sigma * FW_HERTZ:.2f} Hz) and a largest magnitude of "
        f"{lowest['step_max']:,} ({lowest['step_max'] * FW_HERTZ:.2f} Hz).")
    add("")
    phases = (8192, 10240, 12288, 14336, 16384, 20480)
    steps = tuple(int(bins * 32768) for bins in (2, 3, 4, 4.5, 5, 6, 8))
    phase_table = sweep(groups, phases, (step_limit,) * len(phases))
    step_table = sweep(groups, (phase_limit,) * len(steps), steps)
    lower_phase = [row[2]["false"] for row in phase_table if row[0] < phase_limit]
    lower_step = [row[2]["false"] for row in step_table if row[1] < step_limit]
    add("Each threshold is placed near six times the RMS of its test at that level, on a round value: the "
        "phase threshold on a sixteenth of a cycle and the step threshold on a half bin. A Gaussian test "
        "passes six times its RMS on about two records in 10^9. In the tables below the lowest phase "
        f"threshold raises {count_of(lower_phase[0] if lower_phase else 0, 'false flag')} and the lowest step "
        f"threshold {count_of(lower_step[0] if lower_step else 0, 'false flag')}. The phase threshold is "
        f"{phase_limit:,} ({phase_limit / 65536:.4f} cycle), "
        f"{phase_limit / residual_sigma:.1f} times the RMS and {phase_limit / max(1, lowest['residual_max']):.2f} "
        f"times the largest residual. The step threshold is {step_limit:,} ({step_limit / 32768:g} bins, "
        f"{step_limit * FW_HERTZ:.2f} Hz), {step_limit / step_sigma:.1f} times the RMS and "
        f"{step_limit / max(1, lowest['step_max']):.2f} times the largest step. With them the clean and update "
        f"streams of every slip level raise {calm['false']} flags on {calm['records']} intact records, and "
        f"the event streams flag {eventful['net_detected']} of the {eventful['net_broken']} events that broke the "
        f"unwrap and {eventful['detected']} of the {eventful['broken']} records with an unwrap error. The "
        "thresholds are stated in the data path specification, section Slip test.")
    add("")
    if calm["false"]:
        add(f"Missed target: the thresholds raise {calm['false']} false flags on clean and update streams.")
        add("")
    add("The tables below hold one threshold at its value and move the other.")
    add("")
    for title, table in (("Phase threshold (2^-16 cycle)", phase_table), ("Step threshold (Hz)", step_table)):
        add(f"| {title} | False flags, clean and update streams | Broken events flagged | Unwrap errors flagged "
            "| Flags on intact event records |")
        add("|---|---|---|---|---|")
        for phase, step, quiet_summary, event_summary in table:
            value = f"{phase:,}" if title.startswith("Phase") else f"{step * FW_HERTZ:.2f}"
            chosen = " (chosen)" if (phase, step) == (phase_limit, step_limit) else ""
            add(f"| {value}{chosen} | {quiet_summary['false']} of {quiet_summary['records']} | "
                f"{event_summary['net_detected']} of {event_summary['net_broken']} | "
                f"{event_summary['detected']} of {event_summary['broken']} | {event_summary['false_in_events']} |")
        add("")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy", description="Accuracy figures.")
    parser.add_argument("--trials", type=int, default=50, help="segment 2 streams per C/N0 level (four records each)")
    parser.add_argument("--seed", type=int, default=20260)
    parser.add_argument("--clean-streams", type=int, default=15, help="clean 40-segment streams per slip level")
    parser.add_argument("--update-streams", type=int, default=8, help="update streams per slip level")
    parser.add_argument("--event-streams", type=int, default=4, help="streams per event kind and slip level")
    parser.add_argument("--cn0-streams", type=int, default=8, help="clean and update streams at the other levels")
    parser.add_argument("--processes", type=int, default=min(10, os.cpu_count() or 1))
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

        # Release two streams
        counts = stream_counts(options.clean_streams, options.update_streams, options.event_streams,
                               options.cn0_streams)
        jobs = stream_plan(counts, options.seed)
        stream_rows = []
        for done, rows in enumerate(pool.imap_unordered(stream, jobs), 1):
            stream_rows.extend(rows)
            if done % 10 == 0 or done == len(jobs):
                print(f"release two: {done} of {len(jobs)} streams ({time.monotonic() - started:.0f} s)", flush=True)
    stream_rows.sort(key=lambda row: (row["kind"], row["level"], row["seed"], row["channel"], row["segment"]))
    mismatches = sum(1 for row in stream_rows if row["unwrap"] is not None and row["slip"] !=
                     slip_flags(row, estimator.SLIP_PHASE_LIMIT, estimator.SLIP_STEP_LIMIT))
    if mismatches:
        raise RuntimeError(f"{mismatches} records carry a slip flag that their residual and step do not give")

    seconds = time.monotonic() - started
    write_report(pathlib.Path(options.out), results, stream_rows, options, seconds)
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

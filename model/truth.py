# Record residuals against the signal truth

import math

from .ca_code import CHIPS
from .estimator import POINTS
from .predictor import PHASE_MODULUS, PROMPT_TAP, SAMPLE_RATE, signed32

BIN_HERTZ = 1000 / POINTS


def wrap_cycles(value):
    return (value + 0.5) % 1.0 - 0.5


def nco_phase(arming, sample):
    """Carrier NCO phase in cycles at a fractional sample."""
    whole = math.floor(sample)
    piece = arming.piece_at(whole)
    phase = arming.carrier_phase_at(whole) + (sample - whole) * signed32(piece.frequency)
    return phase / PHASE_MODULUS


def nco_cycles(arming, sample):
    """Carrier NCO phase in cycles at a fractional sample, counted from the load without wrapping."""
    whole = math.floor(sample)
    total = arming.prediction.carrier_phase & (PHASE_MODULUS - 1)
    for number, piece in enumerate(arming.pieces):
        if piece.start > whole:
            break
        end = arming.pieces[number + 1].start if number + 1 < len(arming.pieces) else whole
        total += (min(end, whole) - piece.start) * signed32(piece.frequency)
    total += (sample - whole) * signed32(arming.piece_at(whole).frequency)
    return total / PHASE_MODULUS


def prompt_chips(arming, sample):
    """Prompt code position in chips (modulo 1023) at a fractional sample."""
    tap0 = sample - PROMPT_TAP * arming.spacing
    whole = math.floor(tap0)
    piece = arming.piece_at(whole)
    position = arming.code_position_at(whole) + (tap0 - whole) * piece.rate
    return position / (1 << 32)


def residual_truth(scene, satellite, antenna, arming, epoch):
    """Truth for one record: frequency (Hz), phase (cycles) and code delay (samples) of the signal.

    Frequency is the signal frequency at the window centre minus F(k), and the code delay is the
    signal's delay behind the prompt at the window centre. Phase refers to the middle of the window's
    last epoch, relative to the carrier NCO.
    """
    middle = (epoch.start + epoch.end - 1) / 2
    centre = epoch.end - 30 * (epoch.end - epoch.start)
    frequency = float(scene.frequency(satellite, centre)) - signed32(epoch.frequency) * SAMPLE_RATE / PHASE_MODULUS
    phase = wrap_cycles(float(scene.carrier_phase(satellite, antenna, middle)) - nco_phase(arming, middle))
    signal_chips = float(scene.code_position(satellite, antenna, centre)) % CHIPS
    difference = (prompt_chips(arming, centre) - signal_chips + CHIPS / 2) % CHIPS - CHIPS / 2
    delay = difference * float(scene.samples_per_chip(satellite, centre))
    return {"frequency": frequency, "phase": phase, "delay": delay}


def record_measurements(fields, spacing):
    """Frequency (Hz), phase (cycles) and code delay (samples) that a record reports."""
    delay = None
    if 1 <= fields["tap"] <= 5:
        delay = (fields["tap"] - 3) * spacing + fields["code_ratio"] * (16 - spacing) / 32768
    return {
        "frequency": fields["frequency"] / 32768 * BIN_HERTZ,
        "phase": fields["phase"] / 65536,
        "delay": delay,
    }


def continuous_truth(scene, satellite, antenna, arming, epoch):
    """True carrier phase less the NCO phase at the middle of the window's last epoch, in cycles, unwrapped."""
    middle = (epoch.start + epoch.end - 1) / 2
    return float(scene.carrier_phase(satellite, antenna, middle)) - nco_cycles(arming, middle)


def unwrap_error(previous, current):
    """Whole cycles between a host's unwrapped phase advance and the true one from one record to the next.

    Each argument holds the record's phase and fw and the continuous truth of its window. The host
    advances by fw*20 ms and the residual phase difference, wrapped to half a cycle around it.
    """
    predicted = current["frequency"] * 5 / 64 / 65536
    measured = (current["phase"] - previous["phase"]) / 65536
    host = predicted + wrap_cycles(measured - predicted)
    truth = current["truth"] - previous["truth"]
    return round(host - truth)

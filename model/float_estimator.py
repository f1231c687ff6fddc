# Floating-point estimator

import numpy as np

from .estimator import POINTS, WINDOW, wipe_phases


def estimate_float(dumps, negatives, steps):
    """The estimator in floating point: same window, wipe and zero padding, exact phasors.

    dumps is (60, taps, 2) integer I and Q, negatives the 60 bit-sign flags and steps d[0..2].
    Returns the peak tap and bin, frequency in bins, phase in cycles, code ratio, peak power and C/N0.
    """
    phases = np.array(wipe_phases(steps), dtype=np.float64) / 2 ** 32
    gains = np.where(negatives, -1.0, 1.0)
    values = (dumps[:, :, 0] + 1j * dumps[:, :, 1]) * (gains * np.exp(-2j * np.pi * phases))[:, None]
    padded = np.zeros((dumps.shape[1], POINTS), dtype=np.complex128)
    padded[:, :WINDOW] = values.T
    spectrum = np.fft.fft(padded, axis=1) / POINTS
    power = np.abs(spectrum) ** 2
    tap, peak = np.unravel_index(int(np.argmax(power)), power.shape)
    minus, centre, plus = power[tap, (peak - 1) % POINTS], power[tap, peak], power[tap, (peak + 1) % POINTS]
    denominator = 2 * (2 * centre - minus - plus)
    delta = (plus - minus) / denominator if denominator > 0 else 0.0
    signed = peak if peak < POINTS // 2 else peak - POINTS
    frequency = signed + delta
    phase = np.angle(spectrum[tap, peak]) / (2 * np.pi) + 59 * (2 * frequency - delta) / 1024
    ratio = None
    if 1 <= tap <= dumps.shape[1] - 2:
        early, late = abs(spectrum[tap - 1, peak]), abs(spectrum[tap + 1, peak])
        ratio = (late - early) / (late + early) if late + early > 0 else 0.0

    # Carrier-to-noise density from the exact vertex and tap energy
    vertex = centre + (plus - minus) * delta / 4
    total = float(np.sum(power[tap]))
    signal, noise = POINTS * vertex - total, WINDOW * total - POINTS * vertex
    cn0 = 30 + 10 * np.log10(signal / noise) if signal > 0 and noise > 0 else None
    return {"tap": int(tap), "bin": int(peak), "frequency": float(frequency), "phase": float(phase % 1.0),
            "code_ratio": ratio, "power": float(centre), "cn0": cn0}

# Antenna array signal generator

from dataclasses import dataclass, field

import numpy as np

from .ca_code import CHIPS, ca_code
from .predictor import SAMPLE_RATE

SPEED_OF_LIGHT = 299_792_458.0
L1_FREQUENCY = 1_575_420_000.0
CHIP_RATE = 1_023_000.0
WAVELENGTH = SPEED_OF_LIGHT / L1_FREQUENCY
CARRIER_PER_CHIP = L1_FREQUENCY / CHIP_RATE
CHIPS_PER_BIT = 20 * CHIPS
ANTENNAS = 4
CHUNK = 1 << 16


def direction(azimuth, elevation):
    """Unit line-of-sight vector (east, north, up) from azimuth and elevation in degrees."""
    azimuth, elevation = np.radians(azimuth), np.radians(elevation)
    return np.array([np.cos(elevation) * np.sin(azimuth), np.cos(elevation) * np.cos(azimuth), np.sin(elevation)])


def amplitude(cn0):
    """Complex amplitude against unit noise sigma per component."""
    if cn0 is None or cn0 <= 0:
        return 0.0
    return float(np.sqrt(2.0 * 10 ** (cn0 / 10) / SAMPLE_RATE))


@dataclass
class Satellite:
    prn: int
    cn0: float
    doppler: float
    doppler_rate: float
    code_start: float
    carrier_start: float
    line_of_sight: np.ndarray
    bits: np.ndarray
    phase_steps: list = field(default_factory=list)
    frequency_jumps: list = field(default_factory=list)

    def bit_at(self, bit_number):
        return int(self.bits[bit_number % len(self.bits)])

    # Events
    def step_phase(self, samples):
        """Carrier phase steps in cycles taken by every antenna from each step's sample on."""
        samples = np.asarray(samples, dtype=np.float64)
        total = np.zeros_like(samples)
        for sample, cycles in self.phase_steps:
            total = total + np.where(samples >= sample, cycles, 0.0)
        return total

    def jump_phase(self, samples):
        """Carrier phase in cycles that the frequency jumps have added by 'samples'."""
        samples = np.asarray(samples, dtype=np.float64)
        total = np.zeros_like(samples)
        for sample, hertz in self.frequency_jumps:
            total = total + hertz * np.maximum(samples - sample, 0.0) / SAMPLE_RATE
        return total

    def jump_frequency(self, samples):
        samples = np.asarray(samples, dtype=np.float64)
        total = np.zeros_like(samples)
        for sample, hertz in self.frequency_jumps:
            total = total + np.where(samples >= sample, hertz, 0.0)
        return total


@dataclass
class Scene:
    """Four antennas sharing one reference, and the satellites they see."""

    antennas: np.ndarray
    satellites: list
    threshold: float = 1.0
    pulses: list = field(default_factory=list)

    # Truth
    def geometric_delay(self, satellite, antenna):
        """Arrival advance of an antenna over the array origin, in seconds."""
        return float(np.dot(self.antennas[antenna], satellite.line_of_sight)) / SPEED_OF_LIGHT

    def dynamic_phase(self, satellite, samples, events=True):
        seconds = np.asarray(samples, dtype=np.float64) / SAMPLE_RATE
        phase = satellite.doppler * seconds + 0.5 * satellite.doppler_rate * seconds ** 2
        if events and satellite.frequency_jumps:
            phase = phase + satellite.jump_phase(samples)
        return phase

    def code_position(self, satellite, antenna, samples, events=True):
        """Received code position in chips since the satellite's code origin."""
        seconds = np.asarray(samples, dtype=np.float64) / SAMPLE_RATE
        advance = self.geometric_delay(satellite, antenna)
        return (satellite.code_start + CHIP_RATE * (seconds + advance)
                + self.dynamic_phase(satellite, samples, events) / CARRIER_PER_CHIP)

    def carrier_phase(self, satellite, antenna, samples, events=True):
        """Received carrier phase in cycles."""
        advance = self.geometric_delay(satellite, antenna)
        phase = satellite.carrier_start + self.dynamic_phase(satellite, samples, events) + advance * L1_FREQUENCY
        if events and satellite.phase_steps:
            phase = phase + satellite.step_phase(samples)
        return phase

    def frequency(self, satellite, samples, events=True):
        seconds = np.asarray(samples, dtype=np.float64) / SAMPLE_RATE
        frequency = satellite.doppler + satellite.doppler_rate * seconds
        if events and satellite.frequency_jumps:
            frequency = frequency + satellite.jump_frequency(samples)
        return frequency

    def samples_per_chip(self, satellite, samples, events=True):
        return SAMPLE_RATE / (CHIP_RATE * (1 + self.frequency(satellite, samples, events) / L1_FREQUENCY))

    def truth_epochs(self, satellite, antenna, count):
        """Start sample (fractional), carrier phase and frequency of every code epoch within count samples."""
        first = np.ceil(self.code_position(satellite, antenna, 0) / CHIPS)
        last = np.floor(self.code_position(satellite, antenna, count - 1) / CHIPS)
        targets = np.arange(first, last + 1) * CHIPS
        estimate = (targets - self.code_position(satellite, antenna, 0)) * SAMPLE_RATE / CHIP_RATE
        for _ in range(3):
            slope = 1.0 / self.samples_per_chip(satellite, estimate)
            estimate = estimate - (self.code_position(satellite, antenna, estimate) - targets) / slope
        return {
            "start": estimate,
            "carrier_phase": self.carrier_phase(satellite, antenna, estimate),
            "frequency": self.frequency(satellite, estimate),
        }

    # Samples
    def generate(self, count, seed, start=0, progress=None):
        """Sample words for sample counts start to start+count-1."""
        rng = np.random.default_rng(seed)
        codes = [1.0 - 2.0 * ca_code(satellite.prn).astype(np.float64) for satellite in self.satellites]
        amplitudes = [amplitude(satellite.cn0) for satellite in self.satellites]
        sigma = np.sqrt(1.0 + sum(value ** 2 for value in amplitudes) / 2)
        threshold = self.threshold * sigma
        words = np.zeros(count, dtype=np.uint16)
        bursts = self.pulse_noise(seed)
        for chunk_start in range(0, count, CHUNK):
            length = min(CHUNK, count - chunk_start)
            noise = rng.standard_normal((ANTENNAS, 2, CHUNK))[:, :, :length]
            samples = np.arange(start + chunk_start, start + chunk_start + length, dtype=np.float64)
            for antenna in range(ANTENNAS):
                signal = noise[antenna, 0] + 1j * noise[antenna, 1]
                for satellite, code, gain in zip(self.satellites, codes, amplitudes):
                    if gain == 0.0:
                        continue
                    chips = self.code_position(satellite, antenna, samples)
                    whole = np.floor(chips).astype(np.int64)
                    bits = satellite.bits[(whole // CHIPS_PER_BIT) % len(satellite.bits)]
                    phase = self.carrier_phase(satellite, antenna, samples)
                    signal = signal + gain * bits * code[whole % CHIPS] * np.exp(2j * np.pi * phase)
                for (target, first, duration, _), noise_burst in zip(self.pulses, bursts):
                    begin = max(first, start + chunk_start)
                    end = min(first + duration, start + chunk_start + len(signal))
                    if target == antenna and end > begin:
                        offset = start + chunk_start
                        signal[begin - offset:end - offset] += noise_burst[begin - first:end - first]
                nibble = self.quantize(signal, threshold)
                words[chunk_start:chunk_start + length] |= (nibble << (4 * antenna)).astype(np.uint16)
            if progress and (chunk_start // CHUNK) % 16 == 15:
                progress(f"samples {chunk_start + length} of {count}")
        return words

    def pulse_noise(self, seed):
        """Complex noise of every interference pulse, drawn from its own stream."""
        bursts = []
        for number, (_, _, length, power) in enumerate(self.pulses):
            rng = np.random.default_rng([seed, 1, number])
            sigma = 10 ** (power / 20)
            bursts.append(sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length)))
        return bursts

    @staticmethod
    def quantize(signal, threshold):
        """2-bit sign and magnitude of I and Q, packed as a nibble."""
        i_value, q_value = signal.real, signal.imag
        return ((i_value < 0).astype(np.uint16) << 3 | (np.abs(i_value) > threshold).astype(np.uint16) << 2
                | (q_value < 0).astype(np.uint16) << 1 | (np.abs(q_value) > threshold).astype(np.uint16))

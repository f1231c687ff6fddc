# Signal events, host prediction options and the unwrap truth

import numpy as np

from model.host import Prediction, frequency_word
from model.predictor import Arming, PredictionSet
from model.signal import CHIPS_PER_BIT, Satellite, Scene, direction
from model.truth import nco_cycles, nco_phase, unwrap_error, wrap_cycles

STEP_SAMPLE = 40000
JUMP_SAMPLE = 60000


def scene(phase_steps=(), frequency_jumps=()):
    satellite = Satellite(prn=7, cn0=45.0, doppler=2500.0, doppler_rate=1.0, code_start=5 * CHIPS_PER_BIT + 100.0,
                          carrier_start=0.25, line_of_sight=direction(30, 50),
                          bits=np.array([1, -1, -1, 1] * 16, dtype=np.int8),
                          phase_steps=list(phase_steps), frequency_jumps=list(frequency_jumps))
    antennas = np.array([[0, 0, 0], [1.0, 0, 0], [0, 1.0, 0], [1.0, 1.0, 0]])
    return Scene(antennas=antennas, satellites=[satellite])


# Phase steps and frequency jumps
def check_events(item, plain):
    satellite, reference = item.satellites[0], plain.satellites[0]
    samples = np.array([0.0, STEP_SAMPLE - 1, STEP_SAMPLE, JUMP_SAMPLE, JUMP_SAMPLE + 16368])
    difference = item.carrier_phase(satellite, 2, samples) - plain.carrier_phase(reference, 2, samples)
    expected = [0.0, 0.0, 0.5, 0.5, 0.525]
    assert np.allclose(difference, expected, atol=1e-9), f"phase differences {difference}"
    jump = item.frequency(satellite, samples) - plain.frequency(reference, samples)
    assert np.allclose(jump, [0, 0, 0, 25.0, 25.0]), f"frequency differences {jump}"
    code = item.code_position(satellite, 1, samples) - plain.code_position(reference, 1, samples)
    assert np.allclose(code[:4], 0.0) and abs(code[4] - 0.025 / 1540.0) < 1e-9, "code follows the jump only"
    assert np.allclose(item.carrier_phase(satellite, 2, samples, events=False),
                       plain.carrier_phase(reference, 2, samples))


def test_phase_step_and_jump(rejects):
    item = scene([(STEP_SAMPLE, 0.5)], [(JUMP_SAMPLE, 25.0)])
    plain = scene()
    check_events(item, plain)
    print("  +0.5 cycle from the step's sample, +25 Hz and 0.025 cycle more 1 ms after the jump")
    rejects(check_events, scene([(STEP_SAMPLE + 1, 0.5)], [(JUMP_SAMPLE, 25.0)]), plain)
    rejects(check_events, scene([(STEP_SAMPLE, 0.5)], [(JUMP_SAMPLE, 20.0)]), plain)


def test_events_reach_the_samples(rejects):
    plain = scene().generate(70000, seed=5)
    assert np.array_equal(plain, scene([], []).generate(70000, seed=5))
    stepped = scene([(STEP_SAMPLE, 0.5)]).generate(70000, seed=5)

    def check_split(words):
        assert np.array_equal(words[:STEP_SAMPLE], plain[:STEP_SAMPLE]), "samples before the step changed"
        assert not np.array_equal(words[STEP_SAMPLE:], plain[STEP_SAMPLE:]), "the step changed no sample"
    check_split(stepped)
    print("  samples before the step are unchanged and the later ones differ")
    rejects(check_split, plain)


# Host options
def prediction(wrong_segments=(), frequency_offsets=()):
    item = scene([(STEP_SAMPLE, 0.5)], [(JUMP_SAMPLE, 25.0)])
    return Prediction(scene=item, satellite=item.satellites[0], frequency_error=3.0, rate_error=0.1,
                      code_error=1.0, carrier_error=0.2, wrong_segments=tuple(wrong_segments),
                      frequency_offsets=list(frequency_offsets))


def check_host(plain, wrong, shifted):
    arming, other = plain.arming(20000, 4), wrong.arming(20000, 4)
    assert arming["bit_signs"] ^ other["bit_signs"] == 0b1010, "arming signs of segments 1 and 3"
    assert arming["frequency"] == other["frequency"] == shifted.arming(20000, 4)["frequency"]
    update, other_update = plain.update(arming, 3), wrong.update(arming, 3)
    assert update["bit_signs"] ^ other_update["bit_signs"] == 0b1, "update for segment 3 inverts its bit 0"
    for segment, offset in ((1, 0.0), (2, 10.0), (5, 10.0), (6, 2.0)):
        expected = frequency_word(plain.frequency(plain.update(arming, segment)["start"] + 163680) + offset)
        assert shifted.update(arming, segment)["frequency"] == expected, f"segment {segment}"


def test_wrong_signs_and_offsets(rejects):
    plain = prediction()
    wrong = prediction(wrong_segments=(1, 3))
    shifted = prediction(frequency_offsets=[(2, 10.0), (6, -8.0)])
    check_host(plain, wrong, shifted)
    print("  wrong segments 1 and 3 invert their signs, offsets apply from their segment on")
    rejects(check_host, plain, prediction(wrong_segments=(1, 4)), shifted)
    rejects(check_host, plain, wrong, prediction(frequency_offsets=[(3, 10.0), (6, -8.0)]))


def check_same_arming(first, second):
    assert first.arming(90000, 4) == second.arming(90000, 4)


def test_host_ignores_events(rejects, monkeypatch):
    plain_scene = scene()
    without = Prediction(scene=plain_scene, satellite=plain_scene.satellites[0], frequency_error=3.0,
                         rate_error=0.1, code_error=1.0, carrier_error=0.2)
    check_same_arming(prediction(), without)
    print("  the arming after a step and a jump equals the arming without them")
    seeing = prediction()
    original = Scene.carrier_phase

    def seen(self, satellite, antenna, samples, events=True):
        return original(self, satellite, antenna, samples)
    monkeypatch.setattr(Scene, "carrier_phase", seen)
    rejects(check_same_arming, seeing, without)


# Unwrap truth
def nco_arming():
    prediction_set = PredictionSet(kind="arming", frequency=0x7FFF0000, step=0x00100000, rate=1 << 28, bit_signs=0,
                                   prn=3, spacing=4, load=1000, code_phase=5 << 22, carrier_phase=0xC0000000)
    arming = Arming(prediction_set, 1)
    arming.advance(1000 + 6 * 16368 * 20)
    return arming


def check_nco(arming, function):
    for sample in (1000.0, 1000.5, 50000.25, 400000.0, 1500000.75):
        assert abs(wrap_cycles(function(arming, sample) - nco_phase(arming, sample))) < 1e-9
    assert function(arming, 1001.0) - function(arming, 1000.0) > 0.49


def test_nco_cycles(rejects):
    arming = nco_arming()
    check_nco(arming, nco_cycles)
    print(f"  unwrapped NCO phase {nco_cycles(arming, 1500000.75):.1f} cycles matches the NCO modulo one")
    rejects(check_nco, arming, nco_phase)


UNWRAP_VALUES = (
    ({"phase": 0, "truth": 0.0}, {"phase": 0, "frequency": 0, "truth": 0.0}, 0),
    ({"phase": 0, "truth": 0.0}, {"phase": 0, "frequency": 0, "truth": 1.0}, -1),
    ({"phase": 60000, "truth": 0.9}, {"phase": 2000, "frequency": 0, "truth": 1.05}, 0),
    ({"phase": 0, "truth": 0.0}, {"phase": 0, "frequency": 838861, "truth": 1.0}, 0),
    ({"phase": 0, "truth": 0.0}, {"phase": 0, "frequency": 838861, "truth": 0.0}, 1),
    ({"phase": 0, "truth": 0.0}, {"phase": 32000, "frequency": -419430, "truth": -0.5}, 0),
)


def check_unwrap(function):
    for previous, current, expected in UNWRAP_VALUES:
        assert function(previous, current) == expected, f"{previous}, {current}: {function(previous, current)}"


def test_unwrap_error(rejects):
    check_unwrap(unwrap_error)
    print("  fw of 50 Hz predicts one cycle in 20 ms, so a still truth is one cycle behind the host")
    rejects(check_unwrap, lambda previous, current: round(
        (current["phase"] - previous["phase"]) / 65536 - (current["truth"] - previous["truth"])))
    rejects(check_unwrap, lambda previous, current: unwrap_error(
        previous, dict(current, truth=2 * previous["truth"] - current["truth"])))

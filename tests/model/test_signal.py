# Signal generator tests

import numpy as np

from model import estimator
from model.signal import CHIPS_PER_BIT, Satellite, Scene, direction


def scene(pulses=()):
    satellite = Satellite(prn=7, cn0=45.0, doppler=2500.0, doppler_rate=1.0, code_start=5 * CHIPS_PER_BIT + 100.0,
                          carrier_start=0.25, line_of_sight=direction(30, 50),
                          bits=np.array([1, -1] * 32, dtype=np.int8))
    antennas = np.array([[0, 0, 0], [1.0, 0, 0], [0, 1.0, 0], [1.0, 1.0, 0]])
    return Scene(antennas=antennas, satellites=[satellite], pulses=list(pulses))


def check_epochs(item, truth, antenna):
    starts = truth["start"]
    positions = item.code_position(item.satellites[0], antenna, starts)
    assert np.max(np.abs(positions / 1023 - np.round(positions / 1023))) < 1e-9, "epoch starts off the code"
    spacing = np.diff(starts)
    assert np.all(np.abs(spacing - 16368) < 0.1)


def test_truth_epochs(rejects):
    item = scene()
    for antenna in range(4):
        truth = item.truth_epochs(item.satellites[0], antenna, 5 * 16368)
        check_epochs(item, truth, antenna)
    print(f"  {len(truth['start'])} epochs per antenna, first at {truth['start'][0]:.3f}")
    shifted = dict(truth, start=truth["start"] + 0.5)
    rejects(check_epochs, item, shifted, 3)


def check_geometry(item, antenna, baseline):
    satellite = item.satellites[0]
    difference = item.carrier_phase(satellite, antenna, 0.0) - item.carrier_phase(satellite, 0, 0.0)
    expected = float(np.dot(baseline, satellite.line_of_sight)) / (299_792_458.0 / 1_575_420_000.0)
    assert abs(difference - expected) < 1e-9, f"{difference} cycles, expected {expected}"


def test_antenna_geometry(rejects):
    item = scene()
    check_geometry(item, 1, [1.0, 0, 0])
    check_geometry(item, 3, [1.0, 1.0, 0])
    rejects(check_geometry, item, 2, [1.0, 0, 0])


def check_pulse(words, antenna, first, last, low, high):
    magnitudes = ((words[first:last] >> (4 * antenna + 2)) & 1).astype(float)
    share = float(np.mean(magnitudes))
    assert low < share < high, f"magnitude bit set on {share:.3f} of the samples"


def test_pulses_and_quantizer(rejects):
    item = scene(pulses=[(2, 1000, 500, 15.0)])
    words = item.generate(20000, seed=3)
    check_pulse(words, 0, 0, 20000, 0.29, 0.35)
    check_pulse(words, 2, 1000, 1500, 0.8, 0.9)
    print("  a +15 dB pulse sets the I magnitude on 80 to 90 % of its samples, noise on about 32 %")
    rejects(check_pulse, words, 2, 2000, 2500, 0.8, 0.9)
    assert np.array_equal(words, item.generate(20000, seed=3))


def check_wipe_matches(dumps, indices, negatives, scalar_wipe=estimator.wipe_dump):
    u, v = estimator.wipe_window(dumps, indices, negatives)
    for index in range(60):
        for tap in range(dumps.shape[1]):
            scalar = scalar_wipe(int(dumps[index, tap, 0]), int(dumps[index, tap, 1]), int(indices[index]),
                                         bool(negatives[index]))
            assert scalar == (u[tap, index], v[tap, index])
    assert not np.any(u[:, 60:]) and not np.any(v[:, 60:])


def test_wipe_scalar_and_vector(rejects):
    rng = np.random.default_rng(2)
    dumps = rng.integers(-131072, 131072, (60, 7, 2))
    indices = rng.integers(0, 1024, 60)
    negatives = rng.random(60) < 0.5
    check_wipe_matches(dumps, indices, negatives)
    unsigned = lambda x, y, index, negative: estimator.wipe_dump(x, y, index, False)
    rejects(check_wipe_matches, dumps, indices, negatives, unsigned)

# Slip state, continuity and slip test

import math

import numpy as np

from model import estimator
from model.correlator import tap_word, unpack_tap_word
from model.estimator import (FLAG_CONTINUITY_LOST, FLAG_SLIP, FLAG_VALID, SlipEntry, continues, estimate,
                             slip_residual, slip_step, slip_test, unpack_record)
from model.predictor import EPOCH_MODULUS

from test_estimator import event_for, full_history, tone_window


def stored(epoch_count=1000, arming_number=3, valid=True, phase=0, frequency=0):
    entry = SlipEntry()
    entry.write({"flags": FLAG_VALID if valid else 0, "epoch_count": epoch_count, "arming_number": arming_number,
                 "phase": phase, "frequency": frequency})
    return entry


# Continuity
def check_continuity(function):
    assert function(stored(1000), 1020, 3)
    assert not function(stored(1000), 1019, 3)
    assert not function(stored(1000), 1040, 3)
    assert not function(stored(1000), 1020, 4)
    assert not function(stored(1000, valid=False), 1020, 3)
    assert function(stored(EPOCH_MODULUS - 20), 0, 3)
    assert function(stored(EPOCH_MODULUS - 7), 13, 3)
    assert not function(stored(EPOCH_MODULUS - 7), EPOCH_MODULUS + 13, 3)
    assert not function(stored(EPOCH_MODULUS - 7), 12, 3)


def test_continuity_and_wrap(rejects):
    check_continuity(continues)
    print("  E_old + 20 continues, also from 5,242,873 to 13 across the wrap")
    rejects(check_continuity, lambda entry, count, arming: entry.valid and entry.arming_number == arming
            and count == entry.epoch_count + 20)
    rejects(check_continuity, lambda entry, count, arming: entry.arming_number == arming
            and count == (entry.epoch_count + 20) % EPOCH_MODULUS)


# Residual
def check_residual(function):
    assert function(100, 65000, 0) == 636
    assert function(65000, 100, 0) == -636
    assert function(0, 0, 64) == -5
    assert function(0, 0, -64) == 5
    assert function(0, 0, 32) == -3
    assert function(32768, 0, 0) == -32768
    assert function(16384, 0, 0) == 16384
    assert function(5000, 1000, 51200) == 0
    assert function(1000, 5000, -51200) == 0


def test_residual_modulo(rejects):
    check_residual(slip_residual)
    print("  (100 - 65000) mod 65536 = +636, fw = 64 takes (320 + 32) >> 6 = 5, fw = -64 takes -5")
    rejects(check_residual, lambda phase, old, fw: phase - old - ((5 * fw + 32) >> 6))
    rejects(check_residual, lambda phase, old, fw: estimator.signed_bits(phase - old - round(5 * fw / 64), 16))
    rejects(check_residual, lambda phase, old, fw: estimator.signed_bits(phase - old + ((5 * fw + 32) >> 6), 16))


# Step
def check_step(function):
    assert function(1000, 800, (-16368) % (1 << 32)) == 136
    assert function(1000, 800, 16368) == 263
    assert function(0, 0, (-256) % (1 << 32)) == -1
    assert function(0, 0, (-255) % (1 << 32)) == -1
    assert function(0, 0, 255) == 0
    assert function(-163840, 0, 0) == -163840
    # F up by 20 Hz while fw falls by the same amount keeps the step near zero
    word = round(20 / 16.368e6 * (1 << 32))
    fw_change = round(20 / (1000 / 512) * 32768)
    assert abs(function(-fw_change, 0, (word * 16368) % (1 << 32))) <= 2


def test_step_sign(rejects):
    check_step(slip_step)
    print("  F down one step: d[1] = -16368 takes -64, F up: +63, so a step of F adds to fw's change")
    rejects(check_step, lambda fw, old, d: fw - old + (d >> 8))
    rejects(check_step, lambda fw, old, d: fw - old - (estimator.signed32(d) >> 8))
    rejects(check_step, lambda fw, old, d: fw - old + int(estimator.signed32(d) / 256))


# Flag thresholds
PHASE_LIMIT, STEP_LIMIT = estimator.SLIP_PHASE_LIMIT, estimator.SLIP_STEP_LIMIT


def flag_of(residual_phase, step_fw):
    entry = stored(1000, phase=0, frequency=0)
    fields = {"flags": FLAG_VALID, "epoch_count": 1020, "arming_number": 3, "phase": residual_phase,
              "frequency": 0}
    phase_step = (step_fw << 8) % (1 << 32)
    return slip_test(entry, fields, phase_step)


def check_thresholds(function):
    limit, step = PHASE_LIMIT, STEP_LIMIT
    assert function(limit, 0)[0] == 0
    assert function(limit + 1, 0)[0] == FLAG_SLIP
    assert function((-limit) % 65536, 0)[0] == 0
    assert function((-limit - 1) % 65536, 0)[0] == FLAG_SLIP
    assert function(0, step)[0] == 0
    assert function(0, step + 1)[0] == FLAG_SLIP
    assert function(0, -step)[0] == 0
    assert function(0, -step - 1)[0] == FLAG_SLIP


def test_slip_thresholds(rejects):
    check_thresholds(flag_of)
    print(f"  flagged above |residual| {PHASE_LIMIT} and |step| {STEP_LIMIT}")
    for name, spoiled in (("SLIP_PHASE_LIMIT", PHASE_LIMIT - 1), ("SLIP_STEP_LIMIT", STEP_LIMIT + 1)):
        setattr(estimator, name, spoiled)
        try:
            rejects(check_thresholds, flag_of)
        finally:
            estimator.SLIP_PHASE_LIMIT, estimator.SLIP_STEP_LIMIT = PHASE_LIMIT, STEP_LIMIT


# Entry write
def check_entry_write(entry, fields):
    assert entry.valid == bool(fields["flags"] & FLAG_VALID)
    assert entry.phase == fields["phase"] and entry.frequency == fields["frequency"]
    assert entry.epoch_count == fields["epoch_count"] and entry.arming_number == fields["arming_number"]


def test_entry_takes_every_record(rejects):
    entry = stored(1000)
    fields = {"flags": 0, "epoch_count": 1020, "arming_number": 3, "phase": 777, "frequency": -8404992}
    flags, residual, step, continuity = slip_test(entry, fields, 0)
    assert continuity and flags in (0, FLAG_SLIP)
    check_entry_write(entry, fields)
    print("  an invalid record is tested against a valid entry and then writes it invalid")
    lost = stored(1000, valid=False)
    flags, residual, step, continuity = slip_test(lost, dict(fields, flags=FLAG_VALID), 0)
    assert (flags, residual, step, continuity) == (FLAG_CONTINUITY_LOST, 0, 0, False)
    assert lost.valid
    rejects(check_entry_write, entry, dict(fields, flags=FLAG_VALID))


# Two records through the whole estimate
def record_pair(shift_cycles=0.0, bin_offset=5.3):
    """Records of segments k and k+1 of one tone, the second with its carrier moved by shift_cycles."""
    entry = SlipEntry()
    first = tone_window(np.random.default_rng(21), epoch_count=1000, bin_offset=bin_offset, amplitude=4000.0,
                        noise=100.0)
    later = tone_window(np.random.default_rng(22), epoch_count=1020, bin_offset=bin_offset, amplitude=4000.0,
                        noise=100.0)
    # Advance the tone by 20 epochs, and add the step
    rotation = np.exp(2j * math.pi * (bin_offset * 20 / 512 + shift_cycles))
    for index in range(60):
        for tap in range(7):
            x, y = unpack_tap_word(int(later[index, tap]))
            turned = complex(x, y) * rotation
            later[index, tap] = tap_word(round(turned.real), round(turned.imag))
    history = full_history(segment=50)
    records = [unpack_record(estimate(first, event_for(1000, segment=50), history, 15, slip=entry)),
               unpack_record(estimate(later, event_for(1020, segment=51), history, 15, slip=entry))]
    return records


def check_pair(records, slip):
    first, later = records
    assert first["flags"] & FLAG_CONTINUITY_LOST and first["residual"] == 0
    assert not later["flags"] & FLAG_CONTINUITY_LOST
    assert bool(later["flags"] & FLAG_SLIP) == slip, f"residual {later['residual']}"


def test_record_pair(rejects):
    steady = record_pair()
    print(f"  steady tone: residual {steady[1]['residual']}, flags {steady[1]['flags']:#06x}")
    check_pair(steady, False)
    assert abs(steady[1]["residual"]) < 1000
    stepped = record_pair(0.5)
    print(f"  half-cycle step: residual {stepped[1]['residual']}, flags {stepped[1]['flags']:#06x}")
    check_pair(stepped, True)
    rejects(check_pair, stepped, False)

"""Pytest entry for the FFT, CORDIC and divider unit tests and their deliberate faults."""

import pathlib
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import reference  # noqa: E402
import run_unit  # noqa: E402

FAULT_CORES = {name: name.split("-")[0] for name in reference.FAULTS}


def run(*arguments):
    command = [sys.executable, str(HERE / "run_unit.py"), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    print(result.stdout)
    return result


@pytest.mark.parametrize("core", ["fft", "cordic", "divider"])
def test_core_matches_reference(core):
    result = run(core)
    assert result.returncode == 0
    assert f"{core}: PASS" in result.stdout


# The twiddle clamp never acts on a frame with inputs 60 to 511 at zero, so a fault in it
# changes no result. Its run must pass with no twiddle clamp in the reference instead.
UNREACHABLE_FAULTS = {"fft-asymmetric-clamp"}


@pytest.mark.parametrize("fault", sorted(set(reference.FAULTS) - UNREACHABLE_FAULTS))
def test_injected_fault_is_caught(fault):
    core = FAULT_CORES[fault]
    result = run(core, "--inject", fault)
    assert result.returncode == 1
    assert f"{core}: FAIL" in result.stdout


@pytest.mark.parametrize("fault", sorted(UNREACHABLE_FAULTS))
def test_unreachable_fault_changes_nothing(fault):
    result = run("fft", "--inject", fault)
    assert result.returncode == 0
    assert "and 0 twiddle outputs" in result.stdout


@pytest.mark.parametrize("mutation", sorted(run_unit.MUTATIONS))
def test_rtl_mutation_is_caught(mutation):
    result = run("fft", "--mutate", mutation)
    assert result.returncode == 1
    assert "fft: FAIL" in result.stdout


def test_nonzero_tail_is_caught():
    result = run("fft", "--nonzero-tail")
    assert result.returncode == 1
    assert "fft: FAIL" in result.stdout
    assert "only inputs 0 to 59 may be nonzero" in result.stdout

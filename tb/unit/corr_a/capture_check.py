# Sample capture, edge monitor and blanking runs

from simulation import BUILD, TESTBENCH, design_files, say, simulate, verdict, verilate

CORR_HALF = 6110

# Sample clock half periods for a corr clock 0.5 % faster and 0.5 % slower than five times
FAST_CORR = round(5 * CORR_HALF * 1.005)
SLOW_CORR = round(5 * CORR_HALF * 0.995)

CASES = {
    "exact": ["+samples=20000"],
    "fast_corr": [f"+sample_half={FAST_CORR}", "+samples=20000", "+expect_fault"],
    "slow_corr": [f"+sample_half={SLOW_CORR}", "+samples=20000", "+expect_fault"],
    "extra_edge": ["+extra_edge_at=3000", "+samples=20000", "+expect_fault"],
    "missing_edge": ["+missing_edge_at=3000", "+samples=20000", "+expect_fault"],
    "corr_reset": ["+corr_reset_at=4000", "+samples=12000"],
    "sample_reset": ["+sample_reset_at=4000", "+samples=12000"],
}

# Each case on a bad input: a corrupted expected word, or a fault expected where none is due
BAD_INPUTS = {
    "exact": ["+corrupt"],
    "fast_corr": [f"+sample_half={FAST_CORR}", "+samples=20000"],
    "slow_corr": [f"+sample_half={SLOW_CORR}", "+samples=20000"],
    "extra_edge": ["+samples=6000", "+expect_fault"],
    "missing_edge": ["+missing_edge_at=3000", "+samples=20000"],
    "corr_reset": ["+corr_reset_at=4000", "+samples=12000", "+corrupt"],
    "sample_reset": ["+sample_reset_at=4000", "+samples=12000", "+expect_fault"],
}


def run_case(case, corrupt=False):
    sources = design_files() + [TESTBENCH / "capture_tb.sv"]
    binary = verilate("capture", "capture_tb", sources)
    name = f"capture_{case}" + ("_bad" if corrupt else "")
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    arguments = (BAD_INPUTS if corrupt else CASES)[case]
    say(f"{name}: {' '.join(arguments)}")
    lines = simulate(binary, arguments, directory)
    for line in lines:
        if line.startswith("edge fault") or line.startswith("restart"):
            say(f"  {line}")
    return verdict(lines, name)

#!/usr/bin/env python3
# Planted-fault draws and runs

import argparse
import hashlib
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
COLUMNS = ["id", "file", "line", "operator", "digest", "check", "note"]
FLOW_FILES = {"constraints/aniseed.lpf", "Makefile", "rtl/top/aniseed_top.sv"}


# Fixed operator list, in order of preference
def flip_equality(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None


def swap_plus_minus(text):
    match = re.search(r"(?<=[\w)\]]) \+ (?=[\w(])", text)
    if match:
        return text[:match.start()] + " - " + text[match.end():]
    match = re.search(r"(?<=[\w)\]]) - (?=[\w(])", text)
    if match:
        return text[:match.start()] + " + " + text[match.end():]
    return None


def bump_constant(text):
    match = re.search(r"(\d+)'d(\d+)", text)
    if match:
        value = int(match.group(2)) + 1
        return text[:match.start(2)] + str(value) + text[match.end(2):]
    return None


def swap_logic(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None


def invert_condition(text):
    match = re.search(r"\bif \((.*)\)", text)
    if match and "begin" not in match.group(1):
        return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]
    return None


def change_io_type(text):
    if "IO_TYPE=LVCMOS33" in text:
        return text.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS25" in text:
        return text.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    return None


def move_site(text):
    match = re.search(r'SITE "([A-Z])(\d+)"', text)
    if match:
        row = int(match.group(2))
        other = row - 1 if row > 1 else row + 1
        return text[:match.start(2)] + str(other) + text[match.end(2):]
    return None


def scale_frequency(text):
    match = re.search(r"(--freq\s+|FREQUENCY PORT \"\w+\" )(\d+(?:\.\d+)?)", text)
    if match:
        value = float(match.group(2)) * 0.8
        return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]
    return None


OPERATORS = {
    "flip_equality": flip_equality,
    "swap_plus_minus": swap_plus_minus,
    "bump_constant": bump_constant,
    "swap_logic": swap_logic,
    "invert_condition": invert_condition,
    "change_io_type": change_io_type,
    "move_site": move_site,
    "scale_frequency": scale_frequency,
}

def change_device_option(text):
    for original, faulty in (("--speed 8", "--speed 6"), ("--85k", "--45k"), ("--package CABGA381", "--package CABGA256")):
        if original in text:
            return text.replace(original, faulty, 1)
    return None


def bump_divider(text):
    match = re.search(r"\.(CLK\w*_DIV)\s*\((\d+)\)", text)
    if match:
        return text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
    return None


OPERATORS["change_device_option"] = change_device_option
OPERATORS["bump_divider"] = bump_divider

# Files eligible for draws, with the check that must catch a fault in them
PIN_CHECK = ("python3 scripts/check_flow.py && python3 scripts/check_pins.py --netlist \"$ANISEED_NETLIST\" "
             "--frozen constraints/pinplan.sha256")
TARGETS = [
    ("rtl/est/cordic_vector.sv", "python3 tb/unit/fft/run_unit.py cordic",
     ["flip_equality", "swap_plus_minus", "bump_constant", "invert_condition"]),
    ("rtl/est/divider.sv", "python3 tb/unit/fft/run_unit.py divider",
     ["flip_equality", "swap_plus_minus", "bump_constant", "invert_condition"]),
    ("rtl/top/clock_supervisor.sv", "make -s -f tb/unit/supervisor/unit.mk unit-supervisor",
     ["flip_equality", "bump_constant", "swap_logic", "invert_condition"]),
    ("constraints/aniseed.lpf", PIN_CHECK, ["change_io_type", "move_site", "scale_frequency"]),
    ("Makefile", "python3 scripts/check_flow.py", ["change_device_option"]),
    ("rtl/top/aniseed_top.sv", "python3 scripts/check_flow.py", ["bump_divider"]),
    ("rtl/sdram/sdram_engine.sv", "bash tb/unit/sdram/run_unit.sh",
     ["flip_equality", "swap_plus_minus", "bump_constant", "swap_logic", "invert_condition"]),
    ("rtl/sdram/capture_control.sv", "bash tb/unit/sdram/run_unit.sh",
     ["flip_equality", "swap_plus_minus", "bump_constant", "swap_logic", "invert_condition"]),
    ("rtl/corr/pps_unit.sv", "bash tb/unit/units/run_units.sh build",
     ["flip_equality", "swap_plus_minus", "bump_constant", "swap_logic", "invert_condition"]),
    ("rtl/corr/fe_statistics.sv", "bash tb/unit/units/run_units.sh build",
     ["flip_equality", "swap_plus_minus", "bump_constant", "swap_logic", "invert_condition"]),
    ("rtl/net/fe_spi_master.sv", "bash tb/unit/units/run_units.sh build",
     ["flip_equality", "swap_plus_minus", "bump_constant", "swap_logic", "invert_condition"]),
    ("rtl/net/readout_service.sv", "bash tb/unit/net/run_tests.sh",
     ["flip_equality", "swap_plus_minus", "bump_constant", "swap_logic", "invert_condition"]),
]


def digest(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def is_code(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#"))


def read_table():
    rows = []
    if TABLE.exists():
        for line in TABLE.read_text().splitlines()[1:]:
            if line.strip():
                row = dict(zip(COLUMNS, line.split("\t")))
                row.setdefault("note", "")
                rows.append(row)
    return rows


def write_table(rows):
    lines = ["\t".join(COLUMNS)] + ["\t".join(str(row[c]) for c in COLUMNS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def draw(count, seed, files=()):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    taken_digests = {(row["file"], row["digest"]) for row in rows}
    generator = random.Random(seed + len(rows))
    targets = [target for target in TARGETS if not files or target[0] in files]
    if not targets:
        raise SystemExit(f"mutate: no draw target among {', '.join(files)}")
    added = 0

    # Draw a target in turn, then a line and its first applicable operator
    while added < count:
        path, check, operators = targets[added % len(targets)] if files else targets[len(rows) % len(targets)]
        lines = (ROOT / path).read_text().splitlines()
        candidates = []
        for number, text in enumerate(lines, start=1):
            # A drawn line moves with edits above it, so its content counts as taken too
            if not is_code(text) or (path, str(number)) in taken or (path, digest(text)) in taken_digests:
                continue
            for name in operators:
                if OPERATORS[name](text) is not None:
                    candidates.append((number, name, text))
                    break
        if not candidates:
            raise SystemExit(f"mutate: no line in {path} takes any operator")
        number, name, text = generator.choice(candidates)
        row = {"id": f"M{len(rows) + 1}", "file": path, "line": number, "operator": name,
               "digest": digest(text), "check": check, "note": ""}
        rows.append(row)
        taken.add((path, str(number)))
        print(f"drew {row['id']}: {path}:{number} {name}")
        added += 1
    write_table(rows)


def run(selected, keep):
    rows = read_table()
    if not rows:
        raise SystemExit("mutate: the table is empty")
    missed = 0
    caught = 0
    caught_flow = 0
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        if row["note"].startswith("equivalent"):
            print(f"{row['id']}: listed as {row['note']}, not run")
            continue
        source = ROOT / row["file"]
        lines = source.read_text().splitlines(keepends=True)

        # Find the drawn line by its content, since edits elsewhere move it
        matches = [index for index, text in enumerate(lines, start=1) if digest(text) == row["digest"]]
        if not matches:
            print(f"{row['id']}: line gone from {row['file']}, not run; a later draw replaces it")
            continue
        number = min(matches, key=lambda index: abs(index - int(row["line"])))
        mutated = OPERATORS[row["operator"]](lines[number - 1])
        work = Path(tempfile.mkdtemp(prefix=f"mutant-{row['id']}-"))
        copy = work / "tree"
        shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns("build", ".git", "obj_dir", "__pycache__"))
        (copy / "build").mkdir()
        target = copy / row["file"]
        text = target.read_text().splitlines(keepends=True)
        text[number - 1] = mutated
        target.write_text("".join(text))
        print(f"{row['id']}: {row['file']}:{number} {row['operator']}: running '{row['check']}'", flush=True)
        result = subprocess.run(row["check"], shell=True, cwd=copy, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=900)
        if result.returncode != 0:
            print(f"{row['id']}: caught (exit {result.returncode})")
            caught += 1
            caught_flow += row["file"] in FLOW_FILES
        else:
            print(f"{row['id']}: MISSED, the check passed on the faulty copy")
            missed += 1
        if not keep:
            shutil.rmtree(work, ignore_errors=True)
    # Demand three caught faults, one of them in constraints or flow settings
    short = not selected and (caught < 3 or caught_flow < 1)
    if short:
        print(f"mutate: only {caught} caught, {caught_flow} in constraints or flow settings; three and one needed")
    print(f"mutate: {caught} passed, {missed + short} failed")
    return 1 if missed or short else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, default=20261220)
    draw_parser.add_argument("--files", nargs="*", default=[], help="draw only over these target files, in turn")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--keep", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.files)
        return 0
    return run(set(arguments.ids), arguments.keep)


if __name__ == "__main__":
    sys.exit(main())

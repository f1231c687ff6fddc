#!/usr/bin/env python3
# Run a flow step, tolerating its failure only when it is a listed miss

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def listed_reason(name, path):
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "step" and fields[1] == name:
            return fields[2]
    return None


def main():
    parser = argparse.ArgumentParser(description="Run a step; a failure passes only as a listed miss.")
    parser.add_argument("name")
    parser.add_argument("--requires", nargs="*", default=[], help="files an earlier step must have made")
    parser.add_argument("--misses", default=str(ROOT / "tests" / "known_misses.tsv"), help="listed misses")
    arguments, command = parser.parse_known_args()
    if command and command[0] == "--":
        command = command[1:]
    if not command:
        print(f"step {arguments.name}: no command given")
        return 2
    reason = listed_reason(arguments.name, arguments.misses)

    # A step whose inputs an earlier listed miss did not make is itself missed
    absent = [path for path in arguments.requires if not os.path.isfile(path)]
    if absent:
        if reason is None:
            print(f"step {arguments.name}: FAIL, missing {' '.join(absent)}")
            return 2
        print(f"step {arguments.name}: MISSED, listed ({reason}); missing {' '.join(absent)}")
        return 0

    result = subprocess.run(command)

    # A step that has its inputs answers for itself, whatever the earlier step's listing
    if arguments.requires:
        if result.returncode != 0:
            print(f"step {arguments.name}: FAIL (exit {result.returncode}) with its inputs present")
        return result.returncode

    if result.returncode == 0:
        if reason is not None:
            print(f"step {arguments.name}: done, although it is listed as a miss; remove the listed miss")
        return 0
    if reason is None:
        print(f"step {arguments.name}: FAIL (exit {result.returncode})")
        return result.returncode
    print(f"step {arguments.name}: MISSED (exit {result.returncode}), listed ({reason})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

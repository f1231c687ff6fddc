#!/usr/bin/env python3
# Content-hashed flow stage

import argparse
import hashlib
import os
import subprocess
import sys
import time


def stage_hash(command, inputs, tools):
    digest = hashlib.sha256()
    digest.update(("\0".join(command) + "\n").encode())

    # Hash every input by path and content
    for path in inputs:
        digest.update(f"file {path}\n".encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).hexdigest().encode())

    # Hash the tool versions so that a tool update redoes the stage
    for tool in tools:
        result = subprocess.run(tool, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"'{tool}' failed: {result.stderr.strip()}")
        digest.update(f"tool {tool}\n{result.stdout}{result.stderr}".encode())

    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow step unless the content of its inputs is unchanged.")
    parser.add_argument("name")
    parser.add_argument("--stamp-dir", default="build/stamps")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--tool", action="append", default=[], help="command whose output identifies a tool version")

    # Everything after "--" is the command
    arguments = sys.argv[1:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        print(f"stage {args.name}: no command given")
        return 2

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: missing inputs: {' '.join(missing)}")
        return 2

    try:
        current = stage_hash(command, args.inputs, args.tool)
    except RuntimeError as error:
        print(f"stage {args.name}: {error}")
        return 2

    stamp = os.path.join(args.stamp_dir, args.name + ".sha256")
    previous = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            previous = handle.read().strip()

    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if previous == current and outputs_present:
        print(f"stage {args.name}: up to date ({current[:12]})")
        return 0

    reason = "no stamp" if previous is None else ("outputs missing" if not outputs_present else "inputs changed")
    print(f"stage {args.name}: running, {reason} ({current[:12]})", flush=True)
    print(f"stage {args.name}: {' '.join(command)}", flush=True)

    # Drop the stamp first so that a failed run is never taken as current
    os.makedirs(args.stamp_dir, exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    for path in args.outputs:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode} after {elapsed:.1f} s")
        return result.returncode

    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        print(f"stage {args.name}: command succeeded but did not write {' '.join(absent)}")
        return 1

    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"stage {args.name}: done in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

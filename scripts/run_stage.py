#!/usr/bin/env python3
"""Stage runner keyed on input content"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for pattern in paths:
        matches = sorted(glob.glob(pattern)) or [pattern]
        for path in matches:
            hasher.update(path.encode())
            if not os.path.isfile(path):
                raise SystemExit(f"run_stage: input {path} is missing")
            with open(path, "rb") as handle:
                hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp-dir", default="build/stamps")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = " ".join(args.command[1:] if args.command[:1] == ["--"] else args.command)

    key = digest(args.inputs, command)
    stamp = os.path.join(args.stamp_dir, args.name + ".sha256")
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"[{args.name}] inputs unchanged, kept")
        return 0

    # drop the stamp first so that a failed run is redone
    os.makedirs(args.stamp_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"[{args.name}] running: {command}", flush=True)
    start = time.time()
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command, shell=True)
    elapsed = time.time() - start
    if result.returncode != 0:
        print(f"[{args.name}] failed after {elapsed:.0f} s (exit {result.returncode})" + (f", log {args.log}" if args.log else ""))
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"[{args.name}] finished but left no {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"[{args.name}] done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

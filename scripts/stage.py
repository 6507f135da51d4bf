#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is what its last run saw.

The stamp holds a SHA-256 over the command, the listed variables, THREADS and the bytes of
every input (folders are walked). A leading 'taskset -c CPUS' is left out of it, since the
cores a stage runs on do not change its result, while its thread count can. A stage whose
stamp matches and whose outputs exist is skipped. Each run appends its wall time to
times.csv beside the stamps. With --restamp, a stage whose outputs exist is recorded as
built from its present inputs without running, which serves once after the stamp's form
has changed.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest_path(hasher, path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                digest_path(hasher, os.path.join(root, name))
        return
    if not os.path.isfile(path):
        sys.exit(f"stage: input {path} is missing")
    hasher.update(path.encode() + b"\0")
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--restamp", action="store_true")
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    hashed = command
    if len(command) > 3 and command[0] == "taskset" and command[1] == "-c":
        hashed = command[3:]
    hasher = hashlib.sha256()
    hasher.update(" ".join(hashed).encode() + b"\0")
    for name in sorted(set(args.env) | {"THREADS"}):
        hasher.update(f"{name}={os.environ.get(name, '')}".encode() + b"\0")
    for path in args.inputs:
        digest_path(hasher, path)
    digest = hasher.hexdigest()

    os.makedirs(args.stamps, exist_ok=True)
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    if os.path.exists(stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(stamp) as previous:
            if previous.read().strip() == digest:
                print(f"{args.name}: up to date")
                return
    if os.path.exists(stamp):
        os.remove(stamp)
    if args.restamp:
        missing = [path for path in args.outputs if not os.path.exists(path)]
        if missing:
            sys.exit(f"{args.name}: cannot restamp, no {' '.join(missing)}")
        with open(stamp, "w") as out:
            out.write(digest + "\n")
        print(f"{args.name}: restamped")
        return

    print(f"{args.name}: running", flush=True)
    start = time.monotonic()
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    seconds = time.monotonic() - start
    with open(os.path.join(args.stamps, "times.csv"), "a") as times:
        times.write(f"{args.name},{seconds:.1f},{result.returncode}\n")
    if result.returncode != 0:
        if args.log:
            with open(args.log) as log:
                sys.stderr.write("".join(log.readlines()[-30:]))
        sys.exit(f"{args.name}: failed after {seconds:.0f} s (exit {result.returncode})")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.name}: no {' '.join(missing)}")
    with open(stamp, "w") as out:
        out.write(digest + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# stamp.py: rerun a flow stage when its inputs change
# ============================================================================

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(inputs, values, command):
    hasher = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        hasher.update(name.encode() + b"\0")
        hasher.update(path.read_bytes())
        hasher.update(b"\0")
    for value in values:
        hasher.update(value.encode() + b"\0")
    hasher.update("\0".join(command).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="stage folder, which holds the stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[], help="settings as NAME=VALUE")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("stamp: no command given")

    stage = pathlib.Path(arguments.stage)
    stamp = stage / "stamp.sha256"
    wanted = digest(arguments.inputs, arguments.values, command)

    outputs_present = all(pathlib.Path(name).exists() for name in arguments.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_present:
        print(f"{stage}: up to date")
        return 0

    stage.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    program = next(word for word in command if word != "env" and "=" not in word)
    print(f"{stage}: running {pathlib.Path(program).name}", flush=True)
    start = time.monotonic()
    result = subprocess.run(command, env=os.environ)
    seconds = time.monotonic() - start
    (stage / "runtime.txt").write_text(f"{stage.name} {seconds:.0f} s, exit {result.returncode}\n")
    if result.returncode != 0:
        print(f"{stage}: failed after {seconds:.0f} s", file=sys.stderr)
        return result.returncode

    missing = [name for name in arguments.outputs if not pathlib.Path(name).exists()]
    if missing:
        print(f"{stage}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1

    stamp.write_text(wanted + "\n")
    print(f"{stage}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

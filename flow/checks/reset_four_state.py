#!/usr/bin/env python3
# ============================================================================
# reset_four_state.py: four-state reset simulation of the RTL
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from verdict import failures, fail, finish

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "reset_x_tb.sv"
CELL_MODEL = ROOT / "flow" / "checks" / "ICGx2_ASAP7_75t_L.sv"
RUN_SECONDS = 600

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, nargs="+")
parser.add_argument("--models", required=True, nargs="+", help="SRAM behavioral models")
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

sources = [*args.rtl, *args.models, str(CELL_MODEL), str(BENCH)]
for path in sources:
    if not Path(path).is_file():
        fail(f"input missing: {path}")
if failures:
    finish("reset four-state")

image = work / "reset_x.vvp"
image.unlink(missing_ok=True)
start = time.time()
compiled = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image), *sources],
                          capture_output=True, text=True)
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)

# Icarus warns about every $error in an always_ff, which the RTL's
# immediate assertions use on purpose
for line in (compiled.stdout + compiled.stderr).splitlines():
    if "cannot be synthesized in an always_ff process" in line:
        continue
    if re.search(r"\berror\b|sorry", line, re.IGNORECASE):
        print(f"iverilog: {line}")
if compiled.returncode or not image.is_file():
    fail(f"iverilog could not compile the design, see {work / 'compile.log'}")
    finish("reset four-state")
print(f"iverilog compile: {time.time() - start:.1f} s")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start = time.time()
try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_SECONDS)
    output = result.stdout + result.stderr
except subprocess.TimeoutExpired:
    fail(f"simulation did not end within {RUN_SECONDS} s")
    finish("reset four-state")
(work / "run.log").write_text(output)
print(f"vvp run: {time.time() - start:.1f} s")

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

core_release = None
summary = None
shown = 0
assertions = []
lines = output.splitlines()
for index, line in enumerate(lines):
    released = re.match(r"core_rst_n released at (\d+) ps", line)
    if released:
        core_release = int(released.group(1))
    if re.match(r"(both reset pins|core_rst_n released|fab_rst_n released|level row|burst of|checked) ", line):
        print(line)
    if line.startswith("FAIL"):
        shown += 1
        print(line)
    counted = re.match(r"reset_x: (\d+) failures", line)
    if counted:
        summary = int(counted.group(1))
    if line.startswith("ERROR:"):
        stamp = re.search(r"Time: (\d+)", lines[index + 1] if index + 1 < len(lines) else "")
        assertions.append((int(stamp.group(1)) if stamp else None, line[len("ERROR:"):].strip()))

if summary is None:
    fail(f"simulation ended without its summary, see {work / 'run.log'}")
elif summary:
    failures.append(f"{summary} bench checks")
    print(f"bench: {summary} failed checks, {shown} shown, see {work / 'run.log'}")

# Assertions may fire on unknown state before the reset reaches the logic.
# Once the pin has risen every flop must be known, so a later one fails.
for stamp, message in assertions:
    if core_release is not None and stamp is not None and stamp < core_release:
        print(f"note  assertion before reset release at {stamp} ps: {message}")
    else:
        fail(f"assertion at {stamp} ps: {message}")

finish("reset four-state")

#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py: scan shift simulation of a gate netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from verdict import failures, fail, finish

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
CHAIN_COUNTS = {"mlse_tile": 3, "portree_mlse": 28}
MIN_OVERLAP = 256

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, choices=sorted(CHAIN_COUNTS))
parser.add_argument("--netlist", required=True, nargs="+", help="netlists, the checked level first")
parser.add_argument("--chains", required=True, nargs="+", help="scan_chains.txt of each netlist, in order")
parser.add_argument("--liberty", required=True, nargs="+")
parser.add_argument("--models", nargs="*", default=[], help="SRAM behavioral models")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--seeds", default="1,2", help="random initial states, one run each")
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for path in [*args.netlist, *args.chains, *args.liberty, *args.models]:
    if not Path(path).is_file():
        fail(f"input missing: {path}")
if failures:
    finish(f"scan shift {args.design}")

if len(args.chains) != len(args.netlist):
    fail("one chain list is needed for each netlist")
    finish(f"scan shift {args.design}")


def read_chains(path):
    lengths = {}
    names = set()
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            continue
        port, position = int(fields[0]), int(fields[1])
        lengths[port] = max(lengths.get(port, 0), position + 1)
        names.add(fields[2].replace("\\", ""))
    return lengths, names


# Instances of a netlist, with an empty-pin flag per master
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;",
                              re.MULTILINE | re.DOTALL)
module_pattern = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
masters = {}
netlist_modules = set()
lengths_by_module = {}
for netlist, chains in zip(args.netlist, args.chains):
    text = Path(netlist).read_text()
    modules = module_pattern.findall(text)
    netlist_modules.update(modules)
    scan_flops = set()
    for master, instance, pins in instance_pattern.findall(text):
        if master == "module":
            continue
        masters[master] = masters.get(master, True) and pins.strip() == ""
        if master.startswith("SDFH"):
            scan_flops.add(instance.replace("\\", "").strip())
    lengths, listed = read_chains(chains)
    name = modules[0] if modules else netlist
    lengths_by_module[name] = lengths
    print(f"{name}: {len(scan_flops)} scan flops in the netlist, {len(listed)} on {len(lengths)} listed chains")
    unlisted = scan_flops - listed
    missing = listed - scan_flops
    if unlisted:
        fail(f"{name}: {len(unlisted)} scan flops are on no listed chain, e.g. {sorted(unlisted)[0]}")
    if missing:
        fail(f"{name}: {len(missing)} listed chain flops are not scan flops of the netlist, e.g. {sorted(missing)[0]}")

# Expected length of each scan port. At the top, tile t's chains are on
# ports 3t to 3t+2 and the top's own on 24 to 27.
chain_count = CHAIN_COUNTS[args.design]
if args.design not in lengths_by_module:
    fail(f"module {args.design} not found in {args.netlist[0]}")
    finish(f"scan shift {args.design}")
expected = dict(lengths_by_module[args.design])
if args.design == "portree_mlse":
    tile_lengths = lengths_by_module.get("mlse_tile", {})
    for tile in range(8):
        for chain, length in tile_lengths.items():
            expected[3 * tile + chain] = length

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Kit cells from their Liberty functions. Clock gates have no function that
# read_liberty accepts, so they get a latch model here.
cells = work / "cells.v"
script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}; " for lib in args.liberty)
script += f"write_verilog -noattr {cells}"
if run(["yosys", "-q", "-p", script], work / "cells.log"):
    fail(f"yosys could not read the Liberty files, see {work / 'cells.log'}")
    finish(f"scan shift {args.design}")
cell_modules = set(module_pattern.findall(cells.read_text()))
model_modules = set()
for path in args.models:
    model_modules.update(module_pattern.findall(Path(path).read_text()))

extra = ["// Clock gates and physical cells of the scan shift simulation"]
for master, empty in sorted(masters.items()):
    if master in cell_modules or master in model_modules or master in netlist_modules:
        continue
    if re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", master):
        extra += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                  "  logic enable_latch;",
                  "  always_latch if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;",
                  "endmodule"]
    elif empty:
        extra += [f"module {master} ();", "endmodule"]
    else:
        fail(f"no model for cell {master}")
if failures:
    finish(f"scan shift {args.design}")
extras = work / "extra_cells.sv"
extras.write_text("\n".join(extra) + "\n")

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

# The data-flow optimizer takes about ten minutes on the top netlist and
# gains nothing for a few thousand cycles, so it is off
build_dir = work / "obj"
binary = build_dir / "scan_shift_sim"
command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
           "--top-module", "scan_shift_tb", "--Mdir", str(build_dir), "-o", binary.name,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
           "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1", "-fno-dfg"]
if args.design == "portree_mlse":
    command.append("+define+SCAN_TOP")
command += [str(cells), str(extras), *args.models, *args.netlist, str(BENCH)]
start = time.time()
if run(command, work / "verilator.log"):
    fail(f"verilator build failed, see {work / 'verilator.log'}")
    finish(f"scan shift {args.design}")
print(f"verilator build: {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------

# The pattern outlasts the longest chain, so every chain shows it whole
longest = max(expected.values()) if expected else 0
cycles = 2 * longest + 2 * MIN_OVERLAP


def delay_of(inputs, outputs, length_limit):
    """Smallest delay and inversion under which outputs follow inputs."""
    inverted_inputs = inputs.translate(str.maketrans("01", "10"))
    for delay in range(0, length_limit + 1):
        tail = outputs[delay:]
        if tail == inputs[:len(tail)]:
            return delay, False
        if tail == inverted_inputs[:len(tail)]:
            return delay, True
    return None


traces = []
for seed in [int(value) for value in args.seeds.split(",")]:
    trace = work / f"trace_{seed}.txt"
    start = time.time()
    status = run([str(binary), f"+cycles={cycles}", f"+trace={trace}", "+verilator+rand+reset+2",
                  f"+verilator+seed+{seed}"], work / f"run_{seed}.log")
    lines = trace.read_text().split() if trace.is_file() else []
    if status or len(lines) != 2 * cycles:
        fail(f"shift run with seed {seed} did not finish, see {work / f'run_{seed}.log'}")
        continue
    print(f"shift run, seed {seed}: {cycles} cycles in {time.time() - start:.0f} s")
    outputs = [line[::-1] for line in lines[0::2]]
    inputs = [line[::-1] for line in lines[1::2]]
    traces.append((seed, [[row[c] for row in inputs] for c in range(chain_count)],
                   [[row[c] for row in outputs] for c in range(chain_count)]))
if not traces:
    finish(f"scan shift {args.design}")

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

limit = cycles - MIN_OVERLAP


def diagnosis(port, inputs, chain_out):
    for other in range(chain_count):
        crossed = delay_of("".join(inputs[other]), chain_out, limit) if other != port else None
        if crossed:
            return f", output follows scan_in[{other}] after {crossed[0]} cycles"
    settled = chain_out[limit:]
    if len(set(settled)) == 1:
        return f", output stuck at {settled[0]}"
    return ""


print(f"{'chain':>5} {'listed':>7} {'measured':>9} {'inverts':>8}  result")
for port in range(chain_count):
    length = expected.get(port)
    measured = set()
    settled = set()
    problems = []
    for seed, inputs, outputs in traces:
        chain_in = "".join(inputs[port])
        chain_out = "".join(outputs[port])
        settled.add(chain_out[limit:])
        if any(bit not in "01" for bit in chain_out[length or 0:]):
            problems.append(f"unknown output after the chain has filled (seed {seed})")
            continue
        found = delay_of(chain_in, chain_out, limit)
        if found is None:
            problems.append(f"broken (seed {seed}){diagnosis(port, inputs, chain_out)}")
            continue
        measured.add(found)

    # Verilator has no X, so each run starts from other random values. An
    # output that differs between them comes from state the pattern never set.
    if len(settled) > 1:
        problems.append("output depends on the random initial state")
    if length is None:
        problems.append("not in the chain list")
    for delay, inverts in measured:
        if delay != length:
            problems.append(f"length {delay}, listed {length}")
        if inverts != bool(delay % 2):
            problems.append(f"inversion {inverts} does not match length {delay}")
    if len(measured) > 1:
        problems.append(f"seeds disagree: {sorted(measured)}")
    shown = ", ".join(f"{delay:>9} {str(inverts).lower():>8}" for delay, inverts in sorted(measured)) \
        or f"{'-':>9} {'-':>8}"
    print(f"{port:>5} {str(length):>7} {shown}  {'ok' if not problems else 'FAIL'}", flush=True)
    for problem in problems:
        fail(f"chain {port}: {problem}")

finish(f"scan shift {args.design}")

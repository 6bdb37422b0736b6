#!/usr/bin/env python3
# ============================================================================
# scan_swap.py: netlist copy with two chains crossed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains", help="scan_chains.txt of the netlist")
parser.add_argument("output")
parser.add_argument("--first", type=int, default=0, help="first chain")
parser.add_argument("--second", type=int, default=1, help="second chain")
parser.add_argument("--position", type=int, default=600, help="flop position in both chains")
args = parser.parse_args()

flops = {}
for line in open(args.chains):
    fields = line.split()
    if len(fields) == 3:
        flops[(int(fields[0]), int(fields[1]))] = fields[2].replace("\\", "")

text = Path(args.netlist).read_text()


def scan_input(name):
    """Span of the net on the SI pin of the named flop."""
    head = re.search(r"^\s*SDFH\w+\s+(\\" + re.escape(name) + r" |" + re.escape(name) + r"\b)", text, re.MULTILINE)
    if not head:
        sys.exit(f"scan_swap: flop {name} not found in {args.netlist}")
    pin = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\s*\)").search(text, head.end())
    if not pin or ";" in text[head.end():pin.start()]:
        sys.exit(f"scan_swap: flop {name} has no SI connection")
    return pin.span(1)


# The SI nets of one flop in each chain trade places, so that each chain's
# tail is fed from the other chain's head
names = []
for chain in (args.first, args.second):
    if (chain, args.position) not in flops:
        sys.exit(f"scan_swap: chain {chain} has no flop at position {args.position}")
    names.append(flops[(chain, args.position)])
spans = sorted([scan_input(name) for name in names])
nets = [text[start:end] for start, end in spans]
(first_start, first_end), (second_start, second_end) = spans
text = text[:first_start] + nets[1] + text[first_end:second_start] + nets[0] + text[second_end:]

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"scan_swap: SI of {names[0]} (chain {args.first}) and {names[1]} (chain {args.second}) "
      f"swapped at position {args.position}")

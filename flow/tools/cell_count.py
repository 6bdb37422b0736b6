#!/usr/bin/env python3
# ============================================================================
# cell_count.py: synthesized cells by kind from yosys statistics
# ============================================================================

import json
import re
import sys

KIT_CELL = r"_ASAP7_75t_"

KINDS = (
    ("flop", r"^(DFF|SDF)"),
    ("clock gate", r"^ICG"),
    ("buffer", r"^(BUF|INV|HB)"),
    ("tie", r"^TIE"),
    ("logic", KIT_CELL),
)


def kind_of(name):
    # Any cell outside the kit is a hard macro, the SRAMs and the tile alike
    if not re.search(KIT_CELL, name):
        return "macro"
    return next(kind for kind, pattern in KINDS if re.search(pattern, name))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py STAT_JSON REPORT")
    text = open(sys.argv[1]).read()
    statistics = json.loads(text[text.index("\n{") + 1:])
    cells = statistics["design"]["num_cells_by_type"]

    counts = {kind: 0 for kind, _ in KINDS}
    counts["macro"] = 0
    fast_vt = 0
    modules = {name.lstrip("\\") for name in statistics["modules"]}
    for name, count in cells.items():
        if name.lstrip("\\") in modules:
            continue
        counts[kind_of(name)] += count
        if name.endswith("_SL"):
            fast_vt += count

    standard = sum(count for kind, count in counts.items() if kind != "macro")
    lines = [f"{'kind':<20} {'cells':>8}"]
    lines += [f"{kind:<20} {count:>8}" for kind, count in counts.items()]
    lines += [
        f"{'standard cells':<20} {standard:>8}",
        f"{'cell area':<20} {statistics['design']['area']:>8.1f} um2",
        f"{'SLVT share':<20} {100.0 * fast_vt / max(standard, 1):>8.1f} %",
    ]
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

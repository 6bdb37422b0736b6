#!/usr/bin/env python3
# ============================================================================
# log_check.py: fail on constraints that match nothing
# ============================================================================

import re
import sys

# OpenSTA warns and carries on when a name in the SDC matches no object
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: log_check.py LOG...")
    found = []
    for name in sys.argv[1:]:
        with open(name) as log:
            found += [f"{name}: {line.strip()}" for line in log if UNMATCHED.search(line)]
    for line in found:
        print(line)
    if found:
        sys.exit(f"log_check: {len(found)} constraints match nothing")
    print(f"log_check: every constraint in {' '.join(sys.argv[1:])} matched")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# design_files.py: RTL file list of a design description
# ============================================================================

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py DESIGN_JSON")
print(" ".join(json.load(open(sys.argv[1]))["files"]))

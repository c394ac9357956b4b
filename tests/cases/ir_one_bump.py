#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_one_bump.py  Feed points of a single bump per rail
# ---------------------------------------------------------------------------
# Bad input for scripts/ir_loads.sh: keeps, of each rail's feed points in
# the given file, only those within one pad of its first point, so that the
# whole block draws its current through one bump and the drop check fails.

import re
import sys

PAD_UM = 16.0

text = open(sys.argv[1]).read()
print("# Feed points of one bump per rail, written by tests/cases/ir_one_bump.py")
print("[power]")
for net in ("VDD", "VSS"):
    match = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, text, re.S)
    if not match:
        sys.exit(f"ir_one_bump: no sources.{net} in {sys.argv[1]}")
    points = [(float(x), float(y)) for x, y in
              re.findall(r'\[\s*"M9"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]', match.group(1))]
    if not points:
        sys.exit(f"ir_one_bump: sources.{net} holds no point")
    first_x, first_y = points[0]
    kept = [(x, y) for x, y in points if abs(x - first_x) <= PAD_UM and abs(y - first_y) <= PAD_UM]
    print(f"sources.{net} = [")
    print(",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in kept) + ",")
    print("]")

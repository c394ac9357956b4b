#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_margin.py  Static drop per rail at 1.25 times full load
# ---------------------------------------------------------------------------
# Reads the per-pin voltages of sign-off's drop analysis (ir/VDD.voltage.csv
# and ir/VSS.voltage.csv in a run's folder). Static drop is linear in the
# current, so the drop at 1.25 times full load is 1.25 times the one read.

import csv
import sys
from pathlib import Path

SUPPLY_V = 0.70
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0


def fail(message):
    print(f"ir_margin: FAIL, {message}")
    sys.exit(1)


def voltages(path):
    if not path.is_file():
        fail(f"{path} not found")
    values = []
    with path.open() as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames:
            fail(f"{path} has no Voltage column")
        for line, row in enumerate(reader, start=2):
            try:
                values.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                fail(f"{path} line {line}: voltage '{row.get('Voltage')}' unreadable")
    if not values:
        fail(f"{path} holds no pin")
    return values


folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full") / "ir"
supply = voltages(folder / "VDD.voltage.csv")
ground = voltages(folder / "VSS.voltage.csv")

# The feed points sit at the supply, so the highest VDD pin must be close to it
if abs(max(supply) - SUPPLY_V) > 0.01 * SUPPLY_V:
    fail(f"highest VDD pin reads {max(supply):.4f} V, not the {SUPPLY_V} V supply")

failures = 0
for rail, drop in (("VDD", SUPPLY_V - min(supply)), ("VSS", max(ground))):
    scaled = 100.0 * LOAD_FACTOR * drop / SUPPLY_V
    verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
    failures += verdict == "FAIL"
    print(f"ir_margin: {rail} {1000 * drop:.2f} mV at full load, "
          f"{scaled:.2f}% at {LOAD_FACTOR} times (at most {LIMIT_PCT}%) {verdict}")

if failures:
    fail(f"{failures} rail(s) over {LIMIT_PCT}%")
print("ir_margin: PASS")

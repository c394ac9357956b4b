#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_ports.py  Liberty view against the block's own port timing
# ---------------------------------------------------------------------------
# python3 scripts/handoff_ports.py HANDOFF_DIR CORNER [PORT ...], after
# make handoff and scripts/handoff_ports.tcl. A report: it sets no limit.

import re
import sys

LOAD_FF = 4.0


def fail(message):
    print(f"handoff_ports: FAIL, {message}")
    sys.exit(1)


def interpolate(index, values, x):
    for left in range(len(index) - 1):
        if x <= index[left + 1] or left == len(index) - 2:
            x0, x1 = index[left], index[left + 1]
            y0, y1 = values[left], values[left + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def read_liberty(path):
    arcs = {}
    text = open(path).read()
    for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}\n', text, re.S):
        port, body = match.groups()
        # The view counts its own wire to the pin as the pin's capacitance,
        # which the top adds to the load
        own = float(re.search(r"capacitance : ([\d.]+);", body).group(1))
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", block).group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{(.*?)\}", block, re.S):
                name, template, content = table.groups()
                values = numbers(re.search(r'values\(([^)]*)\)', content).group(1))
                if template == "scalar":
                    tables[name] = values[0]
                else:
                    index = numbers(re.search(r'index_1\(([^)]*)\)', content).group(1))
                    tables[name] = interpolate(index, values, LOAD_FF + own)
            if kind in ("setup_rising", "hold_rising"):
                arcs[(port, kind.split("_")[0])] = max(tables["rise_constraint"], tables["fall_constraint"])
            elif kind == "rising_edge":
                arcs[(port, "delay_max")] = max(tables["cell_rise"], tables["cell_fall"])
                arcs[(port, "delay_min")] = min(tables["cell_rise"], tables["cell_fall"])
    return arcs


if len(sys.argv) < 3:
    fail("usage: handoff_ports.py HANDOFF_DIR CORNER [PORT ...]")
folder, corner = sys.argv[1], sys.argv[2]
named = " ".join(sys.argv[3:]).split()
liberty = f"{folder}/quendar_spe_{corner}.lib"
table = f"{folder}/work/ports_{corner}.tsv"
try:
    arcs = read_liberty(liberty)
    rows = [line.rstrip("\n").split("\t") for line in open(table)][1:]
except OSError as error:
    fail(str(error))
if not arcs or not rows:
    fail(f"nothing read from {liberty} or {table}")

# Differences
# signed: the block as signed off, derated and with clock uncertainty;
# nominal: the block without either, as the view is written
worst_view = {}
worst_margin = {}
shown = []
for port, check, clock, signed, nominal, register in rows:
    signed, nominal = float(signed), float(nominal)
    if (port, check) not in arcs:
        fail(f"{port} {check}: the block has a path and the view no arc")
    view = arcs[(port, check)]
    key = (check, clock)
    if key not in worst_view or abs(view - nominal) > abs(worst_view[key][0]):
        worst_view[key] = (view - nominal, port)
    # The earliest output delay grows more negative when derated
    margin = signed - nominal if check != "delay_min" else nominal - signed
    if key not in worst_margin or margin > abs(worst_margin[key][0]):
        worst_margin[key] = (signed - nominal, port)
    if port in named:
        shown.append((port, check, clock, signed, nominal, view, register))

print(f"handoff_ports: {corner}, {len(rows)} port checks, outputs at {LOAD_FF} fF and their own pin capacitance")
print(f"{'port':<16} {'check':<9} {'clock':<8} {'signed':>8} {'nominal':>8} {'view':>8} {'view-nom':>8}  register")
for port, check, clock, signed, nominal, view, register in shown:
    print(f"{port:<16} {check:<9} {clock:<8} {signed:8.2f} {nominal:8.2f} {view:8.2f} {view - nominal:8.2f}  {register}")
print(f"{'check':<9} {'clock':<8} {'view-nominal':>12} {'at':<16} {'signed-nominal':>14} {'at':<16}")
for key in sorted(worst_view):
    difference, port = worst_view[key]
    margin, margin_port = worst_margin[key]
    print(f"{key[0]:<9} {key[1]:<8} {difference:12.2f} {port:<16} {margin:14.2f} {margin_port:<16}")

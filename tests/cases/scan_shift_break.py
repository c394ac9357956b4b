#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_break.py  Broken scan chain copies of a netlist
# ---------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("bypass", "open", "swap"):
    sys.exit("usage: scan_shift_break.py bypass|open|swap NETLIST OUTPUT")
mode, source, target = sys.argv[1:]
text = open(source).read()

if mode in ("bypass", "open"):
    # The first flop, by name, whose SI hangs straight on another flop's QN.
    # Bypass gives it that flop's SI, so its chain loses exactly one stage.
    # Open leaves its SI on an undriven net.
    flops = {}
    for match in re.finditer(r"\n\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", match.group(3), re.S))
        flops[match.group(2)] = (pins, match)
    driver = {pins["QN"]: name for name, (pins, _) in flops.items() if "QN" in pins}
    for name in sorted(flops):
        pins, match = flops[name]
        skipped = driver.get(pins.get("SI"))
        if skipped and skipped != name:
            break
    else:
        sys.exit("scan_shift_break: no flop-to-flop scan link found")
    new_net = flops[skipped][0]["SI"] if mode == "bypass" else "scan_shift_open"
    statement = match.group(0)
    edited = statement.replace(".SI(" + pins["SI"] + ")", ".SI(" + new_net + ")")
    if edited == statement:
        sys.exit("scan_shift_break: SI of %s not found" % name)
    text = text[:match.start()] + edited + text[match.end():]
    if mode == "bypass":
        print("scan_shift_break: %s bypassed, %s takes its SI" % (skipped, name))
    else:
        print("scan_shift_break: SI of %s left open" % name)
else:
    # Every connection to scan_in[0] goes to scan_in[1] and back
    pattern = re.compile(r"\((\s*)scan_in\[(0|1)\](\s*)\)")
    body = text.index(");") + 2
    swapped, count = pattern.subn(lambda m: "(%sscan_in[%d]%s)" % (m.group(1), 1 - int(m.group(2)), m.group(3)),
                                  text[body:])
    if count < 2:
        sys.exit("scan_shift_break: scan_in[0] and scan_in[1] connections not found")
    text = text[:body] + swapped
    print("scan_shift_break: %d connections of scan_in[0] and scan_in[1] swapped" % count)

open(target, "w").write(text)

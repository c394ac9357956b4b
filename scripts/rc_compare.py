#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_compare.py  Layer RC fitted from extraction against global route
# ---------------------------------------------------------------------------
"""Usage: rc_compare.py ESTIMATE_SPEF EXTRACTED_SPEF GUIDES ROUTED_DEF CLOCK_NETS [OUT.tcl]"""

import math
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}

# The estimates' present values (the platform's setRC.tcl), per um
PLATFORM_R = {"M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
PLATFORM_C = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}


def fail(message):
    sys.exit(f"rc_compare: {message}")


# SPEF: total capacitance (fF) and summed resistance (ohm) per net
def read_spef(path):
    names = {}
    nets = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None and line.strip():
                nets[net][1] += float(line.split()[3]) * r_scale
            elif line.startswith("*") and line[1:2].isdigit() and net is None:
                key, name = line.split()
                names[key] = name
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


# Guides: routed length per layer, a box spans its gcells along the layer
def read_guides(path):
    lengths = {}
    net = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0].replace("\\", "")
                lengths[net] = {}
            elif len(fields) == 5:
                x0, y0, x1, y1 = map(int, fields[:4])
                layer = fields[4]
                span = abs(y1 - y0) if layer in VERTICAL else abs(x1 - x0)
                across = abs(x1 - x0) if layer in VERTICAL else abs(y1 - y0)
                lengths[net][layer] = lengths[net].get(layer, 0) + max(span - across, 0)
    if not lengths:
        fail(f"{path}: no guides")
    return lengths


# DEF: routed length per layer and via count
def read_def(path):
    lengths = {}
    vias = {}
    units = None
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as def_file:
        statement = []
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split()
            net = head[1].replace("\\", "")
            lengths[net] = {}
            vias[net] = 0
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ NOSHIELD|NEW", text)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                rest = part[part.index(layer) + len(layer):]
                rest = re.sub(r"TAPER\w*|STYLE \d+|RECT \( [^)]* \)|VIRTUAL \( [^)]* \)", "", rest)
                coords = point.findall(rest)
                x_last = y_last = None
                for x, y in coords:
                    x = x_last if x == "*" else int(x)
                    y = y_last if y == "*" else int(y)
                    if x_last is not None:
                        lengths[net][layer] = lengths[net].get(layer, 0) + abs(x - x_last) + abs(y - y_last)
                    x_last, y_last = x, y
                after = rest[rest.rfind(")") + 1:].split() if coords else []
                if after and after[0] not in (";", "+") and not after[0].startswith("M"):
                    vias[net] += 1
    if units is None or not lengths:
        fail(f"{path}: no units or no nets")
    return lengths, vias, units


def fit(rows, values):
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(values, dtype=float)
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    return solution, predicted


def ratio_summary(label, estimate, extracted):
    ratios = sorted(e / x for e, x in zip(estimate, extracted) if x > 0)
    if not ratios:
        fail(f"{label}: no nets to compare")
    median = ratios[len(ratios) // 2]
    total = sum(estimate) / sum(extracted)
    return f"{label:<28} {len(ratios):>6} nets, estimate/extracted median {median:5.3f}, sum {total:5.3f}"


def main():
    if len(sys.argv) < 6:
        fail(__doc__)
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    guides = read_guides(sys.argv[3])
    routed, vias, units = read_def(sys.argv[4])
    with open(sys.argv[5]) as names:
        clock_nets = {line.strip().replace("\\", "") for line in names if line.strip()}
    if not clock_nets:
        fail("no clock nets")

    # Nets present in all four views, with some wire
    common = [net for net in extracted
              if net in estimate and net in guides and net in routed
              and sum(guides[net].get(layer, 0) for layer in LAYERS) > 0]
    # Nets inside one gcell have no global-route length and are left out
    missing = len(extracted) - len(common)
    share = sum(extracted[n][0] for n in common) / sum(value[0] for value in extracted.values())
    print(f"nets: {len(extracted)} extracted, {len(common)} compared ({100 * share:.1f}% of the extracted"
          f" capacitance), {missing} inside one gcell or without a match")
    if share < 0.9:
        fail("the compared nets hold less than 90% of the extracted capacitance")

    print()
    print("Estimate against extraction, per net (present layer RC)")
    for label, members in (("signal", [n for n in common if n not in clock_nets]),
                           ("clock", [n for n in common if n in clock_nets])):
        print(ratio_summary(f"{label} capacitance", [estimate[n][0] for n in members], [extracted[n][0] for n in members]))
        print(ratio_summary(f"{label} resistance", [estimate[n][1] for n in members], [extracted[n][1] for n in members]))

    fitted = {}
    for label, members in (("signal", [n for n in common if n not in clock_nets]),
                           ("clock", [n for n in common if n in clock_nets])):
        print()
        print(f"{label} nets ({len(members)}): per-layer fit, um of global route and of routed wire")
        scale = 1.0 / units
        rows_guide = [[guides[n].get(layer, 0) * scale for layer in LAYERS] for n in members]
        rows_routed = [[routed[n].get(layer, 0) * scale for layer in LAYERS] + [vias[n]] for n in members]
        c_values = [extracted[n][0] for n in members]
        r_values = [extracted[n][1] for n in members]
        c_guide, c_guide_fit = fit(rows_guide, c_values)
        r_guide, r_guide_fit = fit(rows_guide, r_values)
        c_routed, _ = fit(rows_routed, c_values)
        r_routed, _ = fit(rows_routed, r_values)
        guide_total = numpy.array(rows_guide).sum(axis=0)
        routed_total = numpy.array(rows_routed)[:, :-1].sum(axis=0)
        print(f"{'layer':<6} {'guide um':>10} {'routed um':>10} {'routed/guide':>12}"
              f" {'C platform':>10} {'C routed':>9} {'C guide':>8} {'R platform':>10} {'R routed':>9} {'R guide':>8}")
        for index, layer in enumerate(LAYERS):
            ratio = routed_total[index] / guide_total[index] if guide_total[index] else math.nan
            print(f"{layer:<6} {guide_total[index]:>10.0f} {routed_total[index]:>10.0f} {ratio:>12.3f}"
                  f" {PLATFORM_C[layer]:>10.4f} {c_routed[index]:>9.4f} {c_guide[index]:>8.4f}"
                  f" {PLATFORM_R[layer]:>10.2f} {r_routed[index]:>9.2f} {r_guide[index]:>8.2f}")
        print(f"{'vias':<6} {'':>10} {int(numpy.array(rows_routed)[:, -1].sum()):>10} {'':>12}"
              f" {'':>10} {c_routed[-1]:>9.4f} {'':>8} {'':>10} {r_routed[-1]:>9.2f}")
        print(ratio_summary(f"{label} C, guide fit", list(c_guide_fit), c_values))
        print(ratio_summary(f"{label} R, guide fit", list(r_guide_fit), r_values))
        fitted[label] = (c_guide, r_guide, guide_total)

    # Layer values for the estimates, weighted by the wire each class has there
    if len(sys.argv) > 6:
        with open(sys.argv[6], "w") as out:
            out.write("# Generated by scripts/rc_compare.py from the comparison of global-route\n")
            out.write(f"# estimates and extraction ({sys.argv[2]}); values per um\n")
            for index, layer in enumerate(LAYERS):
                c_value, r_value = fitted["signal"][0][index], fitted["signal"][1][index]
                if c_value <= 0 or r_value <= 0:
                    fail(f"{layer}: fitted value not positive (C {c_value:.4f}, R {r_value:.2f})")
                out.write(f"set_layer_rc -layer {layer} -resistance {r_value / 1000:.5E} -capacitance {c_value:.5E}\n")


if __name__ == "__main__":
    main()

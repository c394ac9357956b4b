#!/usr/bin/env python3
"""spef_merge.py  One SPEF from two estimates of the same netlist.

Usage: spef_merge.py BASE.spef OVER.spef NETS.txt OUT.spef

OUT is BASE with the *D_NET section of every net listed in NETS.txt (one
name a line) taken from OVER instead. Both files must come from the same
netlist in one session, so that their name maps are equal. The script
stops with an error where the name maps differ, where a file has no
*D_NET section, where a listed net has a section in one file only, where
more than a tenth of the listed nets have none, or where a section does
not end.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Header lines, name map and {net: section lines} of a SPEF, in order."""
    head = []
    name_map = {}
    sections = {}
    order = []
    in_map = False
    section = None
    lines = []
    with open(path) as src:
        for line in src:
            if section is None and not line.startswith("*D_NET"):
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not line[1:2].isdigit():
                    in_map = False
                if in_map and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    name_map[key] = unescape(value.strip())
                if not order:
                    head.append(line)
                elif line.strip():
                    sys.exit(f"spef_merge: {path}: line outside a section: {line.strip()}")
                continue
            if line.startswith("*D_NET"):
                if section is not None:
                    sys.exit(f"spef_merge: {path}: section {section} does not end")
                token = line.split()[1]
                section = name_map.get(token, unescape(token))
                lines = []
            lines.append(line)
            if line.startswith("*END"):
                sections[section] = lines
                order.append(section)
                section = None
    if section is not None:
        sys.exit(f"spef_merge: {path}: section {section} does not end")
    if not order:
        sys.exit(f"spef_merge: {path} holds no *D_NET section")
    return head, name_map, sections, order


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    base_path, over_path, nets_path, out_path = argv[1:]
    wanted = [unescape(line.strip()) for line in open(nets_path) if line.strip()]
    if not wanted:
        sys.exit(f"spef_merge: {nets_path} names no net")
    head, base_map, base, order = read_spef(base_path)
    _, over_map, over, _ = read_spef(over_path)
    if base_map != over_map:
        sys.exit(f"spef_merge: the name maps of {base_path} and {over_path} differ")
    # A listed net without a section in either file has no estimate (no
    # route, such as a net between abutting pins); one with a section in
    # only one file means the files do not match
    uneven = [net for net in wanted if (net in base) != (net in over)]
    if uneven:
        sys.exit(f"spef_merge: {len(uneven)} listed nets have a section in one file only: "
                 f"{' '.join(uneven[:10])}")
    absent = [net for net in wanted if net not in base]
    if len(absent) * 10 > len(wanted):
        sys.exit(f"spef_merge: {len(absent)} of {len(wanted)} listed nets have no section")
    chosen = {net for net in wanted if net in base}
    with open(out_path, "w") as out:
        out.writelines(head)
        for net in order:
            out.writelines(over[net] if net in chosen else base[net])
            out.write("\n")
    print(f"spef_merge: {len(chosen)} of {len(order)} nets from {over_path}, "
          f"the rest from {base_path}, written to {out_path}; {len(absent)} listed "
          f"nets have no section in either: {' '.join(absent[:10])}")


if __name__ == "__main__":
    main(sys.argv)

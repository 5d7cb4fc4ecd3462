#!/usr/bin/env python3
"""Hold-fix share of a level's cell area, from its final DEF and the LEFs."""

import argparse
import fnmatch
import re
import sys

# Delay cells serve only hold, so they count whatever repair named them
# (it also turns port buffers into delay cells).
DELAY_CELLS = ("sky130_fd_sc_hd__dlygate*", "sky130_fd_sc_hd__dlymetal*", "sky130_fd_sc_hd__clkdlybuf*")
LEFT_OUT = {"CORE WELLTAP": "taps", "CORE SPACER": "fill", "BLOCK": "blocks"}


def read_lef(path, masters):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and masters[name]["area"] is None:
                masters[name]["area"] = float(words[1]) * float(words[3])


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"cannot read the component entry '{entry.strip()[:80]}'")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--limit", type=float, default=2.0, help="share in percent that must not be reached")
    options = parser.parse_args()

    masters = {}
    for path in options.lef:
        read_lef(path, masters)
    components = read_components(options.def_path)

    left_out = {kind: 0 for kind in LEFT_OUT.values()}
    cell_area = 0.0
    counted = 0
    hold_area = 0.0
    reasons = {"name": 0, "master": 0, "both": 0}
    hold_masters = {}
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            raise ValueError(f"{name}: master {master} is in no LEF read")
        kind = LEFT_OUT.get(masters[master]["class"])
        if kind:
            left_out[kind] += 1
            continue
        area = masters[master]["area"]
        cell_area += area
        counted += 1
        by_name = name.startswith(options.prefix)
        by_master = any(fnmatch.fnmatchcase(master, pattern) for pattern in DELAY_CELLS)
        if not (by_name or by_master):
            continue
        reasons["both" if by_name and by_master else "name" if by_name else "master"] += 1
        hold_area += area
        count, total = hold_masters.get(master, (0, 0.0))
        hold_masters[master] = (count + 1, total + area)
    if counted == 0 or cell_area <= 0:
        raise ValueError(f"{options.def_path} holds no cell to count")

    holds = sum(reasons.values())
    share = 100.0 * hold_area / cell_area
    print(f"hold share {options.block} {options.def_path}")
    print(f"cells counted {counted} of {len(components)}, left out: "
          + ", ".join(f"{count} {kind}" for kind, count in left_out.items()))
    print(f"cell area {cell_area:.1f} um2")
    print(f"hold cells {holds}: {reasons['name']} by the name prefix '{options.prefix}', "
          f"{reasons['master']} delay cells by master alone, {reasons['both']} both; {hold_area:.1f} um2")
    for master, (count, area) in sorted(hold_masters.items()):
        print(f"  {master:36} {count:6d} {area:10.1f} um2")
    ok = share < options.limit
    print(f"check hold_share {'pass' if ok else 'FAIL'} {options.block} {share:.2f}% of the cell area, "
          f"limit under {options.limit:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"check hold_share FAIL cannot check: {error}")
        sys.exit(1)

#!/usr/bin/env python3
"""Feed points of the top's supplies for sign-off's IR-drop run.

The chip's grid meets the strip along its north and south edges, so each
supply is fed on its northernmost and southernmost met5 strap that runs the
whole width, at a fixed pitch. Prints the [power] sources lines for
signoff/tlk_top.toml.

    python3 scripts/power_sources.py DEF [PITCH_UM]
"""

import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: power_sources.py DEF [PITCH_UM]")
    text = open(sys.argv[1]).read()
    pitch = float(sys.argv[2]) if len(sys.argv) == 3 else 173.4
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die or "\nSPECIALNETS" not in text:
        sys.exit("power_sources: no units, die area or special nets in the DEF")
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    nets = re.split(r"\n\s*- ", special)[1:]
    found = {}
    for net in nets:
        name = net.split()[0]
        if "USE POWER" not in net and "USE GROUND" not in net:
            continue
        straps = []
        for x0, y0, x1, y1 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net):
            x0, y0, x1 = int(x0), int(y0), int(x1)
            if x1 - x0 > 0.9 * (die[2] - die[0]):
                straps.append((y0, x0, x1))
        if len(straps) < 2:
            sys.exit(f"power_sources: {name} has {len(straps)} full-width met5 straps, not 2 or more")
        straps.sort()
        points = []
        for y, x0, x1 in (straps[0], straps[-1]):
            x = x0 / units + pitch / 2
            while x < x1 / units:
                points.append((round(x, 2), round(y / units, 2)))
                x += pitch
        found[name] = points
    if not found:
        sys.exit("power_sources: no supply net in the DEF")
    for name, points in sorted(found.items()):
        body = ", ".join(f'["met5", {x}, {y}]' for x, y in points)
        print(f"sources.{name} = [{body}]")


if __name__ == "__main__":
    main()

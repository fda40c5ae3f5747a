#!/usr/bin/env python3
# Writes the [power] section of signoff/reef_hdrm.toml, the supply feeds.
#
# Each net is fed from bumps on a 21.6 um grid, each bump an 8 um pad over
# one vertical M9 strap of its net, joining the strap along 7.2 um (three
# points 3.6 um apart). VSS columns sit 8.2 um right of the VDD columns, so
# the pads of the two nets never overlap and share their rows. The top row
# ends at the north end of the straps, because the SRAM row, its clock gates
# and the interface flops in the channels draw most of the current there.
# The straps are read from a DEF of the block (the floorplan or any later
# stage), so the grid follows the outline.
#
# Usage: scripts/power_sources.py BLOCK.def > section.toml

import math
import re
import sys

PITCH = 21.6
PAD_POINTS = (-3.6, 0.0, 3.6)
FIRST_COLUMN = {"VDD": 10.76, "VSS": 18.96}


def read_straps(path):
    straps = {net: [] for net in FIRST_COLUMN}
    units = 1000.0
    net = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            shape = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if shape and net in straps:
                x = int(shape.group(1)) / units
                y0 = int(shape.group(2)) / units
                y1 = y0 if shape.group(4) == "*" else int(shape.group(4)) / units
                straps[net].append((x, min(y0, y1), max(y0, y1)))
    return straps


def points(net, straps):
    if not straps[net]:
        sys.exit(f"no M9 straps of {net} in the DEF")
    bottom = max(low for _, low, _ in straps[net])
    top = min(high for _, _, high in straps[net])
    columns = {round(x, 2) for x, _, _ in straps[net]}
    result = []
    y = math.floor((top - PAD_POINTS[-1]) * 100) / 100
    while y + PAD_POINTS[0] >= bottom:
        x = FIRST_COLUMN[net]
        while x <= max(columns):
            if round(x, 2) in columns:
                result.extend((round(x, 2), round(y + d, 2)) for d in PAD_POINTS)
            x += PITCH
        y = round(y - PITCH, 2)
    return result


def main():
    straps = read_straps(sys.argv[1])
    print("# SUPPLY FEEDS (written by scripts/power_sources.py; see there)")
    print("[power]")
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(net, straps)]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 3):
            print("    " + ", ".join(entries[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()

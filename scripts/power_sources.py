#!/usr/bin/env python3
# Writes the [power] section of signoff/reef_hdrm.toml, the supply feeds.
#
# Each net is fed from bumps on a 43.2 um grid (--pitch), each bump an 8 um
# pad over one vertical M9 strap of its net, joining the strap along 7.2 um
# (three points 3.6 um apart). Release 1.0 was fed on a 21.6 um grid, four
# times as many points; the denser M5 and M6 straps of release 1.1 hold the
# drop with a quarter of them (doc/integration.rst, Power). VSS columns sit 8.2 um right of the VDD columns, so
# the pads of the two nets never overlap and share their rows. The top row
# ends at the north end of the straps, because the SRAM row, its clock gates
# and the interface flops in the channels draw most of the current there.
# The straps are read from a DEF of the block (the floorplan or any later
# stage), so the grid follows the outline.
#
# Usage: scripts/power_sources.py [--pitch UM] BLOCK.def > section.toml

import argparse
import math
import re
import sys

PITCH = 43.2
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


def points(net, straps, pitch):
    if not straps[net]:
        sys.exit(f"no M9 straps of {net} in the DEF")
    bottom = max(low for _, low, _ in straps[net])
    top = min(high for _, _, high in straps[net])
    columns = {round(x, 2) for x, _, _ in straps[net]}
    result = []
    # Columns and rows are counted from their first one, so that rounding
    # does not add up along the grid.
    top_row = math.floor((top - PAD_POINTS[-1]) * 100) / 100
    row = 0
    while round(top_row - row * pitch, 2) + PAD_POINTS[0] >= bottom:
        y = round(top_row - row * pitch, 2)
        column = 0
        while round(FIRST_COLUMN[net] + column * pitch, 2) <= max(columns):
            x = round(FIRST_COLUMN[net] + column * pitch, 2)
            if x in columns:
                result.extend((x, round(y + d, 2)) for d in PAD_POINTS)
            column += 1
        row += 1
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes the supply feeds of the block from its DEF.")
    parser.add_argument("--pitch", type=float, default=PITCH, help="grid of the bumps in um, both ways")
    parser.add_argument("def_file", help="DEF of the block with its M9 straps")
    args = parser.parse_args()
    straps = read_straps(args.def_file)
    print("# SUPPLY FEEDS (written by scripts/power_sources.py --pitch %g; see there)" % args.pitch)
    print("[power]")
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(net, straps, args.pitch)]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 3):
            print("    " + ", ".join(entries[start:start + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the [power] section of signoff/reef_hdrm.toml: the supply feeds.

The block is fed from bumps on a 43.2 um grid for each net, each bump a
16 um pad over one vertical M9 strap of its net, where that strap crosses an
M8 strap of the same net. VDD and VSS bumps alternate by 21.6 um both ways.
A pad joins its strap along 14.4 um, given as five points 3.6 um apart.
The strap positions follow flow/pdn.tcl (M9 straps every 21.6 um from
6.0 um, 1.6 um wide, VSS 2.6 um right of VDD, plus the 2.16 um core margin).

Usage: scripts/power_sources.py > section.toml
"""

PITCH = 43.2
COLUMNS = 8
ROWS = 4
PAD_POINTS = (-7.2, -3.6, 0.0, 3.6, 7.2)
FIRST = {"VDD": (10.76, 30.36), "VSS": (29.76, 49.36)}


def points(net):
    x0, y0 = FIRST[net]
    result = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = x0 + column * PITCH
            y = y0 + row * PITCH
            result.extend((round(x, 2), round(y + d, 2)) for d in PAD_POINTS)
    return result


def main():
    print("# SUPPLY FEEDS (written by scripts/power_sources.py; see there)")
    print("[power]")
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(net)]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 5):
            print("    " + ", ".join(entries[start:start + 5]) + ",")
        print("]")


if __name__ == "__main__":
    main()

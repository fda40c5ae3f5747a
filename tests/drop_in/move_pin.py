#!/usr/bin/env python3
"""Deliberate test bug for the drop-in check: writes a LEF with one pin moved.

Shifts every rectangle of the named pin by DX um along x and prints the
result, so that scripts/compare_lef.py must fail on it. A pin that is not in
the LEF, or has no rectangle, stops the script.

Usage: tests/drop_in/move_pin.py IN.lef PIN DX > OUT.lef
"""
import sys


def main():
    path, pin, dx = sys.argv[1], sys.argv[2], float(sys.argv[3])
    inside = False
    moved = 0
    out = []
    for line in open(path):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x0 + dx:g} {y0:g} {x1 + dx:g} {y1:g} ;\n"
            moved += 1
        out.append(line)
    if not moved:
        sys.exit(f"move_pin: no rectangle of pin {pin} in {path}")
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()

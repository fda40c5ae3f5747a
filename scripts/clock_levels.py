#!/usr/bin/env python3
"""Clock tree power by level, and each clock gate's place against its flops.

Walks the final netlist from each clock port down through the clock
buffers, inverters and clock gates to the flops and SRAM clock pins. A
level counts the buffers and gates between the port and a cell. The power
of each cell comes from the instance table of sign-off's power check; the
places come from the final DEF. For each clock gate the table gives its
flops, the distance from the gate to their centroid, and the longest
distance to one of them (Manhattan, um). A netlist, DEF or table that does
not read fails.

Usage: scripts/clock_levels.py --netlist FINAL.v --def FINAL.def --power INSTANCES.tsv [--gates N]
"""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402

CLOCK_PORTS = ("clk", "ring_clk")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
SINK = re.compile(r"^(DFF|SDF|fakeram|DLL|DHL)")


class InputError(Exception):
    pass


def read_places(path):
    places, scale = {}, None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    if not places or not scale:
        raise InputError("%s: no components or no units" % path)
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power[row["instance"]] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise InputError("%s: row %s does not read" % (path, row))
    if not power:
        raise InputError("%s: no rows" % path)
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--gates", type=int, default=20)
    args = parser.parse_args()
    try:
        instances, _ = hold_buffers.read_netlist(args.netlist)
        places = read_places(args.def_file)
        power = read_power(args.power)
    except (InputError, hold_buffers.InputError, OSError) as error:
        print("FAIL clock levels: %s" % error)
        return 1

    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "clk"):
                loads[net].append(name)

    def output(name):
        pins = instances[name][1]
        return pins.get("Y") or pins.get("GCLK")

    levels = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    gate_flops = collections.defaultdict(list)
    seen = set()
    for port in CLOCK_PORTS:
        front = [(name, 1, None) for name in loads.get(port, [])]
        while front:
            name, level, gate = front.pop()
            if name in seen:
                continue
            seen.add(name)
            master = instances[name][0]
            if SINK.match(master):
                if gate:
                    gate_flops[gate].append(name)
                continue
            if not (BUFFER.match(master) or GATE.match(master)):
                continue
            row = levels[(port, level)]
            if GATE.match(master):
                row[2] += 1
                row[3] += power.get(name, 0.0)
                gate = name
            else:
                row[0] += 1
                row[1] += power.get(name, 0.0)
            net = output(name)
            for load in loads.get(net, []):
                front.append((load, level + 1, gate))
    if not levels:
        print("FAIL clock levels: no clock buffer under %s" % ", ".join(CLOCK_PORTS))
        return 1

    print("clock tree by level (buffers and inverters, clock gates)")
    total = 0.0
    for (port, level) in sorted(levels):
        buffers, buffer_w, gates, gate_w = levels[(port, level)]
        total += buffer_w + gate_w
        print("  %-8s level %2d: %4d buffers %6.3f mW, %3d gates %6.3f mW" % (
            port, level, buffers, buffer_w * 1e3, gates, gate_w * 1e3))
    print("  total %.3f mW" % (total * 1e3))

    rows = []
    for gate, flops in gate_flops.items():
        if gate not in places:
            continue
        spots = [places[flop] for flop in flops if flop in places]
        if not spots:
            continue
        cx = sum(x for x, _ in spots) / len(spots)
        cy = sum(y for _, y in spots) / len(spots)
        gx, gy = places[gate]
        far = max(abs(x - gx) + abs(y - gy) for x, y in spots)
        rows.append((len(flops), gate, abs(cx - gx) + abs(cy - gy), far))
    rows.sort(reverse=True)
    print("clock gates against their flops (flops, gate to centroid, gate to farthest, um)")
    for count, gate, centre, far in rows[:args.gates]:
        print("  %-55s %6d %7.1f %7.1f" % (re.sub(r"\.u_icg$", "", gate), count, centre, far))
    return 0


if __name__ == "__main__":
    sys.exit(main())

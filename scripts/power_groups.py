#!/usr/bin/env python3
"""Power on the workload by group of cells, from sign-off's instance table.

Reads power/instances.tsv of a sign-off folder (instance, cell and its
internal, switching, leakage and total power in W) and sums it by what the
flow made each cell for: scan flops, SRAMs (their Liberty part; the
power.macro_mw of the configuration comes on top, as the sign-off figure
power_mw counts it), clock-tree buffers and SRAM clock repeaters, clock gates,
hold buffers (hold*), setup-repair buffers (rebuffer*, split*), and the other
logic cells. With --netlist, the inverters that a flop's output drives
directly (the scan flops have QN only, so these restore the stored polarity)
are taken out of the other logic as a group of their own. A table without
rows, or a row that does not read, fails.

Usage: scripts/power_groups.py SIGNOFF_FOLDER [--netlist FINAL.v] [--macro-mw MW]
"""
import argparse
import csv
import os
import re
import sys

GROUPS = ["scan flops", "SRAMs, Liberty part", "clock buffers", "clock gates",
          "hold buffers", "setup-repair buffers", "inverters behind QN", "other logic"]


def flop_inverters(path):
    """Names of the inverters whose input a flop's QN drives."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import hold_buffers
    instances, _ = hold_buffers.read_netlist(path)
    flop_nets = {pins["QN"] for master, pins in instances.values()
                 if master.startswith(("SDF", "DFF")) and "QN" in pins}
    return {name for name, (master, pins) in instances.items()
            if master.startswith("INV") and pins.get("A") in flop_nets}


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs, Liberty part"
    if cell.startswith(("FILL", "DECAP", "TAP")):
        return None
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(rebuffer|split)\d", instance):
        return "setup-repair buffers"
    if cell.startswith(("SDF", "DFF")):
        return "scan flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if "clkbuf" in instance or "clkload" in instance or instance.startswith("sram_clock"):
        return "clock buffers"
    return "other logic"


def hold_buffers_error():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import hold_buffers
    return hold_buffers.InputError


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="sign-off folder that holds power/instances.tsv")
    parser.add_argument("--netlist", help="final netlist, to count the inverters behind flop outputs apart")
    parser.add_argument("--macro-mw", type=float, default=29.5,
                        help="power.macro_mw of the SRAMs together (7 x 2.5 + 3 x 4 mW)")
    args = parser.parse_args()
    path = os.path.join(args.folder, "power", "instances.tsv")
    sums = {name: [0, 0.0] for name in GROUPS}
    try:
        inverters = flop_inverters(args.netlist) if args.netlist else set()
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                name = group(row["instance"], row["cell"])
                if name == "other logic" and row["instance"].replace("\\", "") in inverters:
                    name = "inverters behind QN"
                if name is None:
                    continue
                sums[name][0] += 1
                sums[name][1] += float(row["total_w"]) * 1e3
    except (OSError, KeyError, ValueError, TypeError, hold_buffers_error()) as error:
        print("FAIL power groups: %s" % error)
        return 1
    if not any(count for count, _ in sums.values()):
        print("FAIL power groups: no cells in %s" % path)
        return 1
    total = sum(mw for _, mw in sums.values())
    for name in GROUPS:
        print("%-22s %7d cells %8.2f mW" % (name, sums[name][0], sums[name][1]))
    print("%-22s %7s       %8.2f mW" % ("SRAMs, power.macro_mw", "", args.macro_mw))
    print("%-22s %7s       %8.2f mW" % ("total", "", total + args.macro_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())

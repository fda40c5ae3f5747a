#!/usr/bin/env python3
"""Summarize the table of scripts/scan_links.tcl by class of link.

Links within one clock leaf net, and links across leaf nets whose capture
clock comes later than the launch clock or not, each with the links that
carry hold buffers, the buffers, the mean distance between the two flops and
the least hold slack; then the links across leaves by how much later the
capture clock comes. A table without links or with an unreadable row fails.
"""
import csv
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: scan_links_summary.py TABLE")
        return 1
    try:
        rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
        links = [row for row in rows if row["launch_ps"] != "-"]
        for row in links:
            for key in ("later_ps", "distance_um", "slack_ps"):
                row[key] = float(row[key])
            row["hold_buffers"] = int(row["hold_buffers"])
    except (OSError, KeyError, ValueError) as error:
        print("FAIL scan links: %s" % error)
        return 1
    if not links:
        print("FAIL scan links: no links in %s" % sys.argv[1])
        return 1

    classes = [
        ("within one leaf net", [r for r in links if r["same_net"] == "1"]),
        ("across leaves, capture later", [r for r in links if r["same_net"] == "0" and r["later_ps"] > 0]),
        ("across leaves, capture not later", [r for r in links if r["same_net"] == "0" and r["later_ps"] <= 0]),
    ]
    print("%-34s %7s %12s %8s %10s %10s" % ("class", "links", "with buffers", "buffers", "mean um", "least ps"))
    for name, group in classes:
        if not group:
            print("%-34s %7d" % (name, 0))
            continue
        print("%-34s %7d %12d %8d %10.1f %10.1f" % (
            name, len(group), sum(1 for r in group if r["hold_buffers"]),
            sum(r["hold_buffers"] for r in group),
            sum(r["distance_um"] for r in group) / len(group), min(r["slack_ps"] for r in group)))
    print("%-34s %7d %12d %8d" % ("all", len(links), sum(1 for r in links if r["hold_buffers"]),
                                  sum(r["hold_buffers"] for r in links)))
    print()
    print("links across leaves by capture clock later than launch (ps): links, with buffers, buffers")
    bins = {}
    for row in links:
        if row["same_net"] != "0":
            continue
        low = max(-20, min(20, 5 * int((row["later_ps"] + 100) // 5) - 100))
        entry = bins.setdefault(low, [0, 0, 0])
        entry[0] += 1
        entry[1] += 1 if row["hold_buffers"] else 0
        entry[2] += row["hold_buffers"]
    for low in sorted(bins):
        label = ("under -15" if low == -20 else "20 and more" if low == 20 else "%d to %d" % (low, low + 5))
        print("  %-12s %7d %7d %7d" % (label, *bins[low]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

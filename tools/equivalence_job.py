#!/usr/bin/env python3

import argparse


def main():
    parser = argparse.ArgumentParser(description="Writes the equivalence job: the RTL reference against the placed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    libs = ", ".join("'%s'" % lib for lib in args.libs)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/placed.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        # Two asynchronous clocks: glitches and crossings are left to the CDC check.
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()

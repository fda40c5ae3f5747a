#!/usr/bin/env python3
"""Flops by the gate that clocks them, on the sustained workload.

Two steps around one gate-level simulation of the locked testbench's
workload on the synthesized netlist:

  monitor  reads the synthesized netlist (flat, flops and clock gates as
           instantiated) and writes a monitor module, bound into the
           testbench, and the list of flops and gates it samples. At every
           rising edge of its clock port, while both resets are released,
           the monitor counts for each flop the cycles in which D differs
           from Q (D equal to QN, since the flops have QN only) and the
           cycles in which Q changed since the edge before; for each clock
           gate it counts the rising edges of its gated clock.
  table    reads those counts, the final netlist (to find the clock buffers
           under each gate) and the instance table of sign-off's power check,
           and tables the flops by gate: flops, the share of cycles in which
           the gate is open, the share in which D differs from Q, the share
           in which Q changes, and the power of the flops and of the clock
           buffers under the gate. Each gate's flops are also split by how
           often their value changes against how often the gate opens.

A flop, gate or count that does not read fails the step.

Usage:
  scripts/flop_table.py monitor --netlist SYNTH.v --out DIR
  scripts/flop_table.py table --dir DIR --final FINAL.v --power INSTANCES.tsv
                              [--title TEXT] [--rst OUT.rst] [--tsv OUT.tsv]
"""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402

TB_DUT = "reef_hdrm_tb.dut"
CLOCK_PORTS = ("clk", "ring_clk")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
RAW_CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s*|[^()\s]*(?:\s*\[\s*\d+\s*\])?)?\s*\)")
DECLARATION = re.compile(r"^(wire|input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$", re.S)


class InputError(Exception):
    pass


def read_raw(path):
    """Instances as name -> (master, {pin: raw net text}), and vector names."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    vectors = set()
    for statement in hold_buffers.split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(2):
                for name in re.split(r"[\s,]+", declaration.group(3)):
                    if name:
                        vectors.add(name)
            continue
        word = statement.split(None, 1)[0]
        if word in hold_buffers.KEYWORDS or word.startswith("endmodule"):
            continue
        match = hold_buffers.INSTANCE.match(statement)
        if not match:
            raise InputError("%s: unparsed statement '%s'" % (path, statement[:60]))
        pins = {}
        for pin, net in RAW_CONNECTION.findall(match.group(3)):
            net = (net or "").strip()
            if net:
                pins[pin] = net
        instances[hold_buffers.clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise InputError("%s: no instances" % path)
    return instances, vectors


def reference(raw, vectors):
    """The monitor's expression for a net of the netlist."""
    if re.match(r"^\d+'[bh][0-9a-fA-F]+$", raw):
        return raw
    if raw.startswith("\\"):
        return "%s.%s " % (TB_DUT, raw)
    bit = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]$", raw)
    if bit and bit.group(1) in vectors:
        return "%s.%s[%s]" % (TB_DUT, bit.group(1), bit.group(2))
    if re.match(r"^[A-Za-z_][\w$]*$", raw):
        return "%s.%s" % (TB_DUT, raw)
    raise InputError("net '%s' does not read" % raw)


def plain(raw):
    return re.sub(r"\s+", "", hold_buffers.clean(raw))


def clock_roots(instances):
    """Each flop's gate (an ICG instance, or a clock port) and each gate's root port."""
    drivers = {}
    for name, (master, pins) in instances.items():
        if GATE.match(master) and "GCLK" in pins:
            drivers[plain(pins["GCLK"])] = name
    flops, gates = {}, {}
    for name, (master, pins) in sorted(instances.items()):
        if GATE.match(master):
            net = plain(pins.get("CLK", ""))
            seen = set()
            while net in drivers and net not in seen:
                seen.add(net)
                net = plain(instances[drivers[net]][1].get("CLK", ""))
            if net not in CLOCK_PORTS:
                raise InputError("clock gate %s is not under a clock port (%s)" % (name, net))
            gates[name] = net
    for name, (master, pins) in sorted(instances.items()):
        if not FLOP.match(master):
            continue
        for pin in ("CLK", "D", "QN"):
            if pin not in pins:
                raise InputError("flop %s has no %s" % (name, pin))
        clock = plain(pins["CLK"])
        if clock in drivers:
            flops[name] = drivers[clock]
        elif clock in CLOCK_PORTS:
            flops[name] = clock
        else:
            raise InputError("flop %s is clocked by %s, neither a gate nor a clock port" % (name, clock))
    return flops, gates


def monitor(args):
    instances, vectors = read_raw(args.netlist)
    flops, gates = clock_roots(instances)
    os.makedirs(args.out, exist_ok=True)
    rows = []
    lines = ["// Written by scripts/flop_table.py monitor from %s; not edited." % os.path.basename(args.netlist),
             "module flop_monitor;"]
    for port in CLOCK_PORTS:
        names = [name for name in sorted(flops) if (gates.get(flops[name], flops[name])) == port]
        count = len(names)
        if not count:
            continue
        lines += [
            "    // %d flops under %s" % (count, port),
            "    bit [%d:0] %s_last;" % (count - 1, port),
            "    bit [%d:0] %s_before_last;" % (count - 1, port),
            "    int unsigned %s_lane_changes [%d];" % (port, count),
            "    int unsigned %s_differs [%d];" % (port, count),
            "    int unsigned %s_changes [%d];" % (port, count),
            "    int unsigned %s_cycles = 0;" % port,
            "    bit %s_started = 1'b0;" % port,
            "    always @(posedge %s.%s) begin" % (TB_DUT, port),
            "        if (%s.rst_n === 1'b1 && %s.ring_rst_n === 1'b1) begin" % (TB_DUT, TB_DUT),
            "            %s_cycles = %s_cycles + 1;" % (port, port),
        ]
        for index, name in enumerate(names):
            d = reference(instances[name][1]["D"], vectors)
            qn = reference(instances[name][1]["QN"], vectors)
            lines.append("            if (%s === %s) %s_differs[%d]++;" % (d, qn, port, index))
            lines.append("            if (%s_started && %s !== %s_last[%d]) %s_changes[%d]++;" % (
                port, qn, port, index, port, index))
            lines.append("            if (%s_cycles > 2 && %s !== %s_before_last[%d]) %s_lane_changes[%d]++;" % (
                port, qn, port, index, port, index))
        lines.append("            %s_started = 1'b1;" % port)
        lines.append("        end")
        lines.append("        %s_before_last = %s_last;" % (port, port))
        for index, name in enumerate(names):
            lines.append("        %s_last[%d] = %s;" % (port, index, reference(instances[name][1]["QN"], vectors)))
        lines.append("    end")
        for index, name in enumerate(names):
            rows.append((port, index, name, flops[name]))
    gate_names = sorted(gates)
    lines.append("    int unsigned gate_opens [%d];" % len(gate_names))
    for index, name in enumerate(gate_names):
        gclk = reference(instances[name][1]["GCLK"], vectors)
        lines += [
            "    always @(posedge %s)" % gclk,
            "        if (%s.rst_n === 1'b1 && %s.ring_rst_n === 1'b1) gate_opens[%d] = gate_opens[%d] + 1;" % (
                TB_DUT, TB_DUT, index, index),
        ]
    lines.append("    final begin")
    lines.append("        int file;")
    lines.append("        string path;")
    lines.append("        if (!$value$plusargs(\"flop_counts=%s\", path)) path = \"flop_counts.txt\";")
    lines.append("        file = $fopen(path, \"w\");")
    for port in CLOCK_PORTS:
        if any(row[0] == port for row in rows):
            count = sum(1 for row in rows if row[0] == port)
            lines += [
                "        $fwrite(file, \"cycles %s %%0d\\n\", %s_cycles);" % (port, port),
                "        for (int i = 0; i < %d; i++) $fwrite(file, \"flop %s %%0d %%0d %%0d %%0d\\n\", i, %s_differs[i], %s_changes[i], %s_lane_changes[i]);" % (
                    count, port, port, port, port),
            ]
    lines.append("        for (int i = 0; i < %d; i++) $fwrite(file, \"gate %%0d %%0d\\n\", i, gate_opens[i]);" % len(gate_names))
    lines.append("        $fwrite(file, \"end\\n\");")
    lines.append("        $fclose(file);")
    lines.append("    end")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind reef_hdrm_tb flop_monitor u_flop_monitor ();")
    with open(os.path.join(args.out, "flop_monitor.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "flops.tsv"), "w") as handle:
        handle.write("port\tindex\tflop\tgate\n")
        for row in rows:
            handle.write("%s\t%d\t%s\t%s\n" % row)
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("index\tgate\tport\n")
        for index, name in enumerate(gate_names):
            handle.write("%d\t%s\t%s\n" % (index, name, gates[name]))
    print("flop monitor: %d flops, %d clock gates" % (len(rows), len(gate_names)))
    return 0


def read_counts(path):
    cycles, flops, gates, ended = {}, {}, {}, False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cycles" and len(fields) == 3:
                cycles[fields[1]] = int(fields[2])
            elif fields[0] == "flop" and len(fields) == 6:
                flops[(fields[1], int(fields[2]))] = (int(fields[3]), int(fields[4]), int(fields[5]))
            elif fields[0] == "gate" and len(fields) == 3:
                gates[int(fields[1])] = int(fields[2])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise InputError("%s: line '%s' does not read" % (path, line.strip()))
    if not ended:
        raise InputError("%s: no end line (the simulation did not finish)" % path)
    return cycles, flops, gates


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise InputError("%s: row %s does not read" % (path, row))
    if not power:
        raise InputError("%s: no rows" % path)
    return power


def clock_buffers(path):
    """Clock buffers of the final netlist by the gate or port above them, with their depth."""
    instances, _ = hold_buffers.read_netlist(path)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    above = {}

    def root(name):
        if name in above:
            return above[name]
        master, pins = instances[name]
        net = pins.get("A", "")
        depth = 1
        while net in drivers and BUFFER.match(instances[drivers[net]][0]):
            net = instances[drivers[net]][1].get("A", "")
            depth += 1
        top = drivers.get(net, net)
        above[name] = (top, depth)
        return above[name]

    result = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if BUFFER.match(master) and ("clkbuf" in name or "clkload" in name or name.startswith("sram_clock")):
            top, depth = root(name)
            result[top].append((name, depth))
    return result


def register_name(flop):
    """A flop's register: its name without the cell suffix and the indices after the last dot."""
    name = re.sub(r"\$.*$", "", flop)
    return re.sub(r"(\[\d+\])+$", "", name)


def classify(opens, changes):
    if changes == 0:
        return "never changes"
    ratio = changes / opens if opens else 1.0
    if ratio >= 0.5:
        return "changes in half the open cycles or more"
    if ratio >= 0.1:
        return "changes in a tenth to half"
    return "changes in under a tenth"


CLASSES = ["changes in half the open cycles or more", "changes in a tenth to half",
           "changes in under a tenth", "never changes"]


def table(args):
    rows = []
    with open(os.path.join(args.dir, "flops.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append(row)
    gate_list = []
    with open(os.path.join(args.dir, "gates.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            gate_list.append(row)
    cycles, counts, opens = read_counts(os.path.join(args.dir, "flop_counts.txt"))
    power = read_power(args.power)
    buffers = clock_buffers(args.final)
    gate_port = {row["gate"]: row["port"] for row in gate_list}
    gate_opens = {row["gate"]: opens[int(row["index"])] for row in gate_list}
    for port in CLOCK_PORTS:
        gate_port[port] = port
        gate_opens[port] = cycles.get(port, 0)
    groups = collections.OrderedDict()
    registers = {}
    missing = []
    for row in rows:
        key = (row["port"], int(row["index"]))
        if key not in counts:
            raise InputError("no count for flop %s" % row["flop"])
        differs, changes, lane_changes = counts[key]
        gate = row["gate"]
        if row["flop"] not in power:
            missing.append(row["flop"])
            continue
        group = groups.setdefault(gate, {"flops": 0, "differs": 0, "changes": 0, "lane_changes": 0, "power": 0.0,
                                         "classes": collections.Counter(), "class_power": collections.Counter()})
        group["flops"] += 1
        group["differs"] += differs
        group["changes"] += changes
        group["lane_changes"] += lane_changes
        group["power"] += power[row["flop"]]
        register = registers.setdefault(register_name(row["flop"]), {
            "gate": gate, "flops": 0, "differs": 0, "changes": 0, "lane_changes": 0, "power": 0.0})
        register["flops"] += 1
        register["differs"] += differs
        register["changes"] += changes
        register["lane_changes"] += lane_changes
        register["power"] += power[row["flop"]]
        kind = classify(gate_opens[gate], changes)
        group["classes"][kind] += 1
        group["class_power"][kind] += power[row["flop"]]
    if missing:
        raise InputError("%d flops have no row in the power table (first %s)" % (len(missing), missing[0]))
    clock_power = {}
    for gate in groups:
        names = [name for name, _ in buffers.get(gate, [])]
        clock_power[gate] = (len(names), sum(power.get(name, 0.0) for name in names))

    def share(value, port):
        return value / cycles[port] if cycles.get(port) else 0.0

    ordered = sorted(groups, key=lambda gate: -groups[gate]["power"])
    out = []
    for gate in ordered:
        group = groups[gate]
        port = gate_port[gate]
        out.append({
            "gate": gate, "port": port, "flops": group["flops"],
            "open": share(gate_opens[gate], port),
            "differs": share(group["differs"] / group["flops"], port),
            "changes": share(group["changes"] / group["flops"], port),
            "lane_changes": share(group["lane_changes"] / group["flops"], port),
            "flop_mw": group["power"] * 1e3,
            "clock_buffers": clock_power[gate][0], "clock_mw": clock_power[gate][1] * 1e3,
            "classes": group["classes"], "class_power": group["class_power"],
        })
    register_rows = []
    for name, register in registers.items():
        port = gate_port[register["gate"]]
        register_rows.append({
            "register": name, "gate": register["gate"], "flops": register["flops"],
            "open": share(gate_opens[register["gate"]], port),
            "differs": share(register["differs"] / register["flops"], port),
            "changes": share(register["changes"] / register["flops"], port),
            "lane_changes": share(register["lane_changes"] / register["flops"], port),
            "flop_mw": register["power"] * 1e3,
        })
    register_rows.sort(key=lambda row: -row["flop_mw"])

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("gate\tport\tflops\topen\td_differs\tq_changes\tq_changes_two_cycles\tflop_mw\t"
                         "clock_buffers\tclock_mw\t" + "\t".join("flops %s" % c for c in CLASSES) + "\n")
            for row in out:
                handle.write("%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.3f\t%d\t%.3f\t%s\n" % (
                    row["gate"], row["port"], row["flops"], row["open"], row["differs"], row["changes"],
                    row["lane_changes"], row["flop_mw"], row["clock_buffers"], row["clock_mw"],
                    "\t".join(str(row["classes"][c]) for c in CLASSES)))
            handle.write("\nregister\tgate\tflops\topen\td_differs\tq_changes\tq_changes_two_cycles\tflop_mw\n")
            for row in register_rows:
                handle.write("%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.3f\n" % (
                    row["register"], row["gate"], row["flops"], row["open"], row["differs"], row["changes"],
                    row["lane_changes"], row["flop_mw"]))
    total_flops = sum(row["flops"] for row in out)
    total_mw = sum(row["flop_mw"] for row in out)
    total_clock = sum(row["clock_mw"] for row in out)
    by_class = collections.Counter()
    by_class_mw = collections.Counter()
    for row in out:
        by_class.update(row["classes"])
        for kind, value in row["class_power"].items():
            by_class_mw[kind] += value * 1e3

    def gate_label(gate):
        if gate in CLOCK_PORTS:
            return "``%s`` (ungated)" % gate
        return "``%s``" % re.sub(r"\.u_icg$", "", gate)

    if args.rst:
        gated = sum(1 for row in out if row["gate"] not in CLOCK_PORTS)
        lines = [".. Written by scripts/flop_table.py table; not edited.", ""]
        if args.title:
            lines += [args.title, "~" * len(args.title), ""]
        lines += [
            "%d flops under %d clock gates and the two clock ports, on %d cycles of ``clk`` and %d of "
            "``ring_clk`` with both resets released. The flops draw %.2f mW and the clock buffers under "
            "them %.2f mW. Shares are of the cycles of the gate's clock port; *two cycles apart* counts "
            "the cycles in which Q differs from its value two cycles before, that is from the same "
            "lane's value." % (total_flops, gated, cycles.get("clk", 0), cycles.get("ring_clk", 0),
                               total_mw, total_clock),
            "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - gate", "     - flops", "     - open", "     - D differs from Q", "     - Q changes",
            "     - Q changes, two cycles apart", "     - flops (mW)", "     - clock buffers (mW)",
        ]
        for row in out:
            if row["flop_mw"] < args.least_mw:
                continue
            lines += [
                "   * - %s" % gate_label(row["gate"]),
                "     - %d" % row["flops"],
                "     - %.1f%%" % (100 * row["open"]),
                "     - %.1f%%" % (100 * row["differs"]),
                "     - %.1f%%" % (100 * row["changes"]),
                "     - %.1f%%" % (100 * row["lane_changes"]),
                "     - %.2f" % row["flop_mw"],
                "     - %d, %.2f" % (row["clock_buffers"], row["clock_mw"]),
            ]
        rest = [row for row in out if row["flop_mw"] < args.least_mw]
        if rest:
            lines += ["", "%d gates with under %.2f mW of flops each are left out of the table: %d flops, "
                      "%.2f mW, clock buffers %.2f mW." % (
                          len(rest), args.least_mw, sum(r["flops"] for r in rest),
                          sum(r["flop_mw"] for r in rest), sum(r["clock_mw"] for r in rest))]
        lines += ["", "Flops by how often their value changes against how often their gate opens:", "",
                  ".. list-table::", "   :header-rows: 1", "", "   * - class", "     - flops", "     - mW"]
        for kind in CLASSES:
            lines += ["   * - %s" % kind, "     - %d" % by_class[kind], "     - %.2f" % by_class_mw[kind]]
        lines += ["", "The %d registers that draw most:" % args.registers, "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - register", "     - gate", "     - flops", "     - open", "     - D differs from Q",
                  "     - Q changes", "     - two cycles apart", "     - mW"]
        for row in register_rows[:args.registers]:
            lines += [
                "   * - ``%s``" % row["register"],
                "     - %s" % gate_label(row["gate"]).replace("u_pyramid.", ""),
                "     - %d" % row["flops"],
                "     - %.1f%%" % (100 * row["open"]),
                "     - %.1f%%" % (100 * row["differs"]),
                "     - %.1f%%" % (100 * row["changes"]),
                "     - %.1f%%" % (100 * row["lane_changes"]),
                "     - %.3f" % row["flop_mw"],
            ]
        lines.append("")
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines))
    print("flop table: %d flops, %.2f mW; clock buffers %.2f mW" % (total_flops, total_mw, total_clock))
    for row in out[:args.show]:
        print("  %-55s %6d open %5.1f%% differs %5.1f%% changes %5.1f%% two apart %5.1f%% flops %6.2f mW clock %3d %5.2f mW" % (
            row["gate"], row["flops"], 100 * row["open"], 100 * row["differs"], 100 * row["changes"],
            100 * row["lane_changes"], row["flop_mw"], row["clock_buffers"], row["clock_mw"]))
    for kind in CLASSES:
        print("  %-45s %6d flops %6.2f mW" % (kind, by_class[kind], by_class_mw[kind]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("monitor")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out", required=True)
    second = sub.add_parser("table")
    second.add_argument("--dir", required=True)
    second.add_argument("--final", required=True)
    second.add_argument("--power", required=True)
    second.add_argument("--title")
    second.add_argument("--rst")
    second.add_argument("--tsv")
    second.add_argument("--show", type=int, default=30)
    second.add_argument("--registers", type=int, default=40)
    second.add_argument("--least-mw", type=float, default=0.05)
    args = parser.parse_args()
    try:
        return monitor(args) if args.step == "monitor" else table(args)
    except (InputError, hold_buffers.InputError, OSError) as error:
        print("FAIL flop table: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())

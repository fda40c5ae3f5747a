#!/usr/bin/env python3
"""Count the hold buffers of flat netlists by what each one drives.

A hold buffer is a cell that hold repair inserted, named hold<N>. Each is put
in one class by the loads of its output net:

  scan input    every load is the SI pin of a scan flop
  hold buffer   every load is another hold buffer
  data input    any other load (a data, enable or reset pin, a port)

A hold buffer is on a scan link when every path through hold buffers from its
output ends at SI pins only; those are the buffers that a chain order can
spare. With --before and --after, the count on scan links of the second
netlist is held to at most --share of the first's.
"""
import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s*|[^()\s]*(?:\s*\[\s*\d+\s*\])?)?\s*\)")
HOLD = re.compile(r"^hold\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


class InputError(Exception):
    pass


def split_statements(text):
    # An escaped name ends at white space and may hold a semicolon.
    statements = []
    start = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match.group() == ";":
            statements.append(text[start:match.start()])
            start = match.end()
    statements.append(text[start:])
    return statements


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    ports = set()
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in {"output", "inout"}:
            for name in re.split(r"[\s,]+", re.sub(r"\[\s*\d+\s*:\s*\d+\s*\]", " ", statement[len(word):])):
                if name:
                    ports.add(clean(name))
            continue
        if word in KEYWORDS or word.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError("%s: unparsed statement '%s'" % (path, statement[:60]))
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = re.sub(r"\s+", "", clean(net or ""))
            if net:
                pins[pin] = net
        if body.strip() and not pins and "." in body:
            raise InputError("%s: no connection read on %s" % (path, name))
        instances[name] = (master, pins)
    if not instances:
        raise InputError("%s: no instances" % path)
    return instances, ports


def classify(path):
    instances, ports = read_netlist(path)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            loads.setdefault(net, []).append((name, master, pin))
    holds = {name: pins.get("Y") for name, (master, pins) in instances.items() if HOLD.match(name)}
    missing = [name for name, net in holds.items() if not net]
    if missing:
        raise InputError("%s: hold buffer %s has no output net" % (path, missing[0]))

    classes = {"scan input": 0, "hold buffer": 0, "data input": 0}
    kind = {}
    for name, net in holds.items():
        readers = loads.get(net, [])
        if net in ports:
            kind[name] = "data input"
        elif readers and all(m.startswith("SDF") and p == "SI" for _, m, p in readers):
            kind[name] = "scan input"
        elif readers and all(HOLD.match(n) for n, _, _ in readers):
            kind[name] = "hold buffer"
        else:
            kind[name] = "data input"
        classes[kind[name]] += 1

    # On a scan link: every path through hold buffers ends at SI pins.
    scan_link = {}

    def on_link(name, depth=0):
        if name in scan_link:
            return scan_link[name]
        if depth > 200:
            raise InputError("%s: hold buffers in a loop at %s" % (path, name))
        if kind[name] == "scan input":
            result = True
        elif kind[name] == "hold buffer":
            result = all(on_link(n, depth + 1) for n, _, _ in loads.get(holds[name], []))
        else:
            result = False
        scan_link[name] = result
        return result

    for name in holds:
        on_link(name)
    cells = sum(1 for master, _ in instances.values() if not re.match(r"^(TAPCELL|FILLER|DECAP)", master))
    return {"cells": cells, "hold": len(holds), "classes": classes,
            "scan_link": sum(1 for value in scan_link.values() if value)}


def describe(label, path, counts):
    classes = counts["classes"]
    print("%s: %s: %d hold buffers among %d cells; driving a scan input %d, another hold buffer %d, "
          "a data input %d; on scan links %d" %
          (label, path, counts["hold"], counts["cells"], classes["scan input"], classes["hold buffer"],
           classes["data input"], counts["scan_link"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="*", help="flat Verilog netlists to count")
    parser.add_argument("--before", help="netlist of the earlier layout")
    parser.add_argument("--after", help="netlist of the later layout")
    parser.add_argument("--share", type=float, default=0.5,
                        help="largest share of the earlier count of hold buffers on scan links")
    args = parser.parse_args()
    if bool(args.before) != bool(args.after):
        print("FAIL hold buffers: --before and --after go together")
        return 1
    if not args.netlists and not args.before:
        print("FAIL hold buffers: no netlist given")
        return 1
    try:
        for path in args.netlists:
            describe("count", path, classify(path))
        if args.before:
            before = classify(args.before)
            after = classify(args.after)
            describe("before", args.before, before)
            describe("after", args.after, after)
    except (InputError, OSError, ValueError, KeyError) as error:
        print("FAIL hold buffers: %s" % error)
        return 1
    if args.before:
        bound = args.share * before["scan_link"]
        verdict = "PASS" if before["scan_link"] and after["scan_link"] <= bound else "FAIL"
        print("%s hold buffers: %d on scan links after, against %d before (at most %.0f, %.0f%%)" %
              (verdict, after["scan_link"], before["scan_link"], bound, 100 * args.share))
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

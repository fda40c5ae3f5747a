#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class InputError(Exception):
    pass


# READERS

def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statements = split_statements(text)
    masters = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in KEYWORDS or word.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError("%s: unparsed statement '%s'" % (path, statement[:60]))
        masters.append(match.group(1))
    return masters


# An escaped name ends at white space and may hold a semicolon.
def split_statements(text):
    statements = []
    start = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match.group() == ";":
            statements.append(text[start:match.start()])
            start = match.end()
    statements.append(text[start:])
    return statements


def def_masters(path):
    masters = []
    declared = None
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise InputError("%s: unparsed component line '%s'" % (path, line.strip()))
                masters.append(words[2])
    if declared is None:
        raise InputError("%s: no COMPONENTS section" % path)
    if declared != len(masters):
        raise InputError("%s: COMPONENTS declares %d, %d read" % (path, declared, len(masters)))
    return masters


# SHARES

def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design)
    except (InputError, OSError, ValueError, IndexError) as error:
        print("FAIL slvt share: %s" % error)
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master in masters:
        match = FLAVOR.search(master)
        if not match:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        print("FAIL slvt share: no standard cells in %s" % args.design)
        return 1

    shares = {flavor: 100.0 * count / total for flavor, count in counts.items()}
    print("cells: %d standard (%d RVT, %d LVT, %d SLVT), %d taps, fillers and decaps left out, %d others (%s)" %
          (total, counts["R"], counts["L"], counts["SL"], physical, sum(others.values()),
           ", ".join(sorted(others)) or "none"))
    verdict = "PASS" if shares["SL"] <= args.limit else "FAIL"
    print("%s slvt share: SLVT %.1f%% (limit %.0f%%), RVT %.1f%%, LVT %.1f%% of %d cells" %
          (verdict, shares["SL"], args.limit, shares["R"], shares["L"], total))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

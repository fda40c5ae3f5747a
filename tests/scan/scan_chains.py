#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")


class NetlistError(Exception):
    pass


# PARSING

def net_name(tokens, index):
    """Returns the net at tokens[index] and the index after it, or None for a constant."""
    token = tokens[index]
    if token[0] == "\\":
        name = token[1:]
    elif re.match(r"[A-Za-z_]", token):
        name = token
    else:
        return None, index + 1
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name += "[%s]" % tokens[index + 1]
        index += 3
    return name, index


def read_netlist(path, top):
    """Returns the instances {name: (master, raw name, {pin: net})} and the net aliases of assigns."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    instances = {}
    aliases = []
    modules = 0
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "module":
            modules += 1
            if modules > 1 or tokens[index + 1] != top:
                raise NetlistError("%s: expected one flat module %s" % (path, top))
            index = tokens.index(";", index) + 1
            continue
        if token in ("endmodule", ";"):
            index += 1
            continue
        if token in KEYWORDS:
            index = tokens.index(";", index) + 1
            continue
        if token == "assign":
            left, after = net_name(tokens, index + 1)
            if tokens[after] != "=":
                raise NetlistError("%s: unreadable assign near %s" % (path, left))
            right, after = net_name(tokens, after + 1)
            if tokens[after] != ";":
                raise NetlistError("%s: assign of %s is not a single net" % (path, left))
            if left is not None and right is not None:
                aliases.append((left, right))
            index = after + 1
            continue

        # INSTANCE
        master = token
        raw = tokens[index + 1]
        name = raw[1:] if raw.startswith("\\") else raw
        if tokens[index + 2] != "(":
            raise NetlistError("%s: unreadable statement at %s %s" % (path, master, raw))
        pins = {}
        index += 3
        depth = 1
        while depth:
            token = tokens[index]
            if token == "." and depth == 1:
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise NetlistError("%s: unreadable pin %s of %s" % (path, pin, name))
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                net, after = net_name(tokens, index + 3)
                if tokens[after] == ")":
                    pins[pin] = net
                    index = after + 1
                else:
                    depth += 1
                    index += 3
                continue
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            index += 1
        if tokens[index] != ";":
            raise NetlistError("%s: missing ; after %s" % (path, name))
        index += 1
        instances[name] = (master, raw, pins)
    if not modules:
        raise NetlistError("%s: no module %s" % (path, top))
    return instances, aliases


# CHAIN WALK

class Design:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            self.parent[self.root(left)] = self.root(right)
        self.loads = {}
        for name, (master, _, pins) in instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if (SCAN_FLOP.match(master) and pin == "SI") or \
                        ((BUFFER.match(master) or INVERTER.match(master)) and pin == "A") or \
                        (AND_GATE.match(master) and pin in ("A", "B")):
                    self.loads.setdefault(self.root(net), []).append((name, pin))
        self.scan_enables = self.buffered("scan_en")

    def buffered(self, net):
        """The net and every copy of it made by buffers."""
        copies = set()
        front = [self.root(net)]
        while front:
            net = front.pop()
            if net in copies:
                continue
            copies.add(net)
            for name, pin in self.loads.get(net, []):
                master, _, pins = self.instances[name]
                if BUFFER.match(master) and pins.get("Y") is not None:
                    front.append(self.root(pins["Y"]))
        return copies

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def successors(self, net, scan_outs):
        """Chain steps reachable from a net: (kind, name, inversions) through buffers and inverters."""
        found = []
        front = [(self.root(net), 0)]
        seen = set()
        while front:
            net, inversions = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append(("out", scan_outs[net], inversions))
            for name, pin in self.loads.get(net, []):
                master, _, pins = self.instances[name]
                if pin == "SI":
                    found.append(("flop", name, inversions))
                elif AND_GATE.match(master):
                    # The layout gates each chain end with scan_en so that
                    # scan_out stays low in functional mode.
                    other = pins.get("B" if pin == "A" else "A")
                    if other is not None and self.root(other) in self.scan_enables and pins.get("Y") is not None:
                        front.append((self.root(pins["Y"]), inversions))
                elif "Y" in pins and pins["Y"] is not None:
                    step = 1 if INVERTER.match(master) else 0
                    front.append((self.root(pins["Y"]), inversions + step))
        return found

    def walk(self, chain, scan_outs):
        """Returns [(flop, cumulative inversions)] and the inversions at scan_out."""
        flops = []
        visited = set()
        net = "scan_in[%d]" % chain
        inversions = 0
        while True:
            steps = self.successors(net, scan_outs)
            if not steps:
                raise NetlistError("chain %d stops after %d flops at net %s" % (chain, len(flops), net))
            if len(steps) > 1:
                raise NetlistError("chain %d forks after %d flops at net %s: %s" %
                                   (chain, len(flops), net, ", ".join(step[1] for step in steps[:4])))
            kind, name, step = steps[0]
            inversions += step
            if kind == "out":
                if name != chain:
                    raise NetlistError("chain %d ends at scan_out[%d] after %d flops" % (chain, name, len(flops)))
                return flops, inversions
            if name in visited:
                raise NetlistError("chain %d loops at %s" % (chain, name))
            visited.add(name)
            inversions += 1
            flops.append((name, inversions))
            net = self.instances[name][2].get("QN")
            if net is None:
                raise NetlistError("chain %d: %s has no QN net" % (chain, name))


# TESTBENCH INCLUDE

def write_include(path, chains, instances):
    lengths = [len(flops) for flops, _ in chains]
    with open(path, "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int LONGEST = %d;\n" % max(lengths))
        handle.write("localparam int FLOPS = %d;\n" % sum(lengths))
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(n) for n in lengths))
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" %
                     ", ".join(str(out % 2) for _, out in chains))
        handle.write("\ntask automatic check_flops();\n")
        for chain, (flops, _) in enumerate(chains):
            for position, (name, inversions) in enumerate(flops, 1):
                raw = instances[name][1]
                if raw.startswith("\\"):
                    raw += " "
                handle.write("    check_flop(%d, %d, %d, dut.%s.QN);\n" % (chain, position, inversions % 2, raw))
        handle.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description="Walks the scan chains of a flat netlist for the shift testbench.")
    parser.add_argument("--netlist", required=True, help="flat netlist with stitched chains")
    parser.add_argument("--top", default="reef_hdrm")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", required=True, help="testbench include to write")
    args = parser.parse_args()

    try:
        instances, aliases = read_netlist(args.netlist, args.top)
        design = Design(instances, aliases)
        scan_outs = {design.root("scan_out[%d]" % chain): chain for chain in range(args.chains)}
        if len(scan_outs) != args.chains:
            raise NetlistError("two scan outputs share one net")
        chains = [design.walk(chain, scan_outs) for chain in range(args.chains)]
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print("FAIL scan chains: %s" % error)
        return 1

    chained = {name for flops, _ in chains for name, _ in flops}
    loose = sorted(name for name, (master, _, _) in instances.items()
                   if SCAN_FLOP.match(master) and name not in chained)
    if loose:
        print("FAIL scan chains: %d scan flops on no chain, such as %s" % (len(loose), loose[0]))
        return 1

    write_include(args.include, chains, instances)
    for chain, (flops, inversions) in enumerate(chains):
        print("chain %d: %d flops, %d inversions, scan_out %s" %
              (chain, len(flops), inversions, "inverted" if inversions % 2 else "true"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

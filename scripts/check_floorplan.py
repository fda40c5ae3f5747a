#!/usr/bin/env python3

import argparse
import math
import re
import shlex
import sys

MACRO_ORDER = ["u_row_s0", "u_row_s1", "u_row_r0", "u_row_r1", "u_row_l0",
               "u_row_l1", "u_wgt", "u_lvl1", "u_lvl2", "u_col"]
SMALL_MACRO = "fakeram_256x128"
TOP_SIGNAL_LAYER = 7
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.005
CHANNEL_TOLERANCE = 2.0
PIN_TRACK_PITCH = 0.144
SPARE_SHARE_MIN = 0.005             # of the placed cells
SPARE_SHARE_MAX = 0.015
CLOCK_PORTS = ("clk", "ring_clk")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


class Misses:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def check(self, condition, text):
        if not condition:
            self.add(text)
        return condition


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> (direction, use, [(layer, x0, y0, x1, y1)])


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        current = None
        pin = None
        layer = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and current is None and len(words) == 2:
                    site = words[1]
                elif site and key == "SIZE" and current is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                elif key == "MACRO":
                    current = masters.setdefault(words[1], Master(words[1]))
                elif current is None:
                    continue
                elif key == "CLASS" and pin is None:
                    current.cls = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    current.pins[pin] = ["", "SIGNAL", []]
                elif pin is not None and key == "DIRECTION":
                    current.pins[pin][0] = words[1]
                elif pin is not None and key == "USE":
                    current.pins[pin][1] = words[1]
                elif pin is not None and key == "LAYER":
                    layer = words[1]
                elif pin is not None and key == "RECT" and layer:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    current.pins[pin][2].append((layer, x0, y0, x1, y1))
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                        layer = None
                    elif words[1] == current.name:
                        current = None
    return masters, sites


# DEF

def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [statement.strip() for statement in re.split(r";\s*\n", body) if statement.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "sites": int(count_x) * int(count_y), "step": int(step_x) / scale})
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        entry = {"master": master, "status": None}
        if placed:
            entry.update(status=placed.group(1), x=int(placed.group(2)) / scale,
                         y=int(placed.group(3)) / scale, orient=placed.group(4))
        components[name] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "layers": layers,
                      "x": int(placed.group(2)) / scale if placed else None,
                      "y": int(placed.group(3)) / scale if placed else None}
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    design["nets"] = nets
    return design


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_plan(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            edge, anchor, pitch = words[0], words[1], float(words[2])
            names = []
            for word in words[3:]:
                bus = re.match(r"^(.+)\[(\d+):(\d+)\]$", word)
                if bus:
                    base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                    step = 1 if first <= last else -1
                    names.extend("%s[%d]" % (base, index) for index in range(first, last + step, step))
                else:
                    names.append(word)
            groups.append({"edge": edge, "anchor": anchor, "pitch": pitch, "pins": names})
    return groups


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def placed_box(component, master):
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, master):
    """The edge of a placed macro on which its signal pins lie."""
    xs = []
    for direction, use, shapes in master.pins.values():
        if use in ("POWER", "GROUND"):
            continue
        for _layer, x0, _y0, x1, _y1 in shapes:
            xs.append((x0 + x1) / 2.0)
    if not xs:
        return None
    west = sum(xs) / len(xs) < master.width / 2.0
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


# CHECKS

def check_settings(settings, misses):
    misses.check(settings.get("MAX_ROUTING_LAYER") == "M7",
                 "flow settings: MAX_ROUTING_LAYER is %s, not M7" % settings.get("MAX_ROUTING_LAYER"))
    misses.check(int(settings.get("REEF_SCAN_CHAINS", "0")) == 8,
                 "flow settings: REEF_SCAN_CHAINS is %s, not 8" % settings.get("REEF_SCAN_CHAINS"))


def core_box(design, settings):
    margin = float(settings["REEF_CORE_MARGIN"])
    lx, ly, ux, uy = design["die"]
    return (lx + margin, ly + margin, ux - margin, uy - margin)


def utilization_of(design, settings, masters, misses):
    """Cells (without taps) and macros over the core."""
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            misses.add("outline: no LEF for %s (%s)" % (component["master"], name))
            continue
        area = master.width * master.height
        if master.cls.startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master.cls and "SPACER" not in master.cls:
            cell_area += area
    return (cell_area + macro_area) / core_area, cell_area, macro_area, core_area


def check_outline(design, start, settings, masters, misses):
    lx, ly, ux, uy = design["die"]
    aspect = (ux - lx) / (uy - ly)
    target = float(settings["REEF_ASPECT"])
    misses.check(abs(aspect - target) <= ASPECT_TOLERANCE * target,
                 "outline: aspect %.4f, not %.2f" % (aspect, target))
    misses.check(start["die"] == design["die"], "outline: the floorplan and the placed design differ in size")

    # The starting utilization is that of the floorplan, before placement
    # adds buffers and resizes cells.
    utilization, cell_area, macro_area, core_area = utilization_of(start, settings, masters, misses)
    placed = utilization_of(design, settings, masters, misses)[0]
    target = float(settings["REEF_UTILIZATION"])
    misses.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "outline: starting utilization %.2f%%, not %.0f%% within 1 point" % (100 * utilization, 100 * target))
    return ("die %.2f x %.2f um, aspect %.3f, utilization %.2f%% at the start (cells %.0f um2, macros %.0f um2, "
            "core %.0f um2) and %.2f%% placed") % (
        ux - lx, uy - ly, aspect, 100 * utilization, cell_area, macro_area, core_area, 100 * placed)


def check_macros(design, settings, masters, sites, misses):
    core = core_box(design, settings)
    components = design["components"]
    blocks = {name: component for name, component in components.items()
              if component["master"] in masters and masters[component["master"]].cls.startswith("BLOCK")}
    misses.check(len(blocks) == len(MACRO_ORDER), "macros: %d in the layout, not %d" % (len(blocks), len(MACRO_ORDER)))

    row_site = design["rows"][0]["site"] if design["rows"] else None
    site_width, row_height = sites.get(row_site, (0.054, 0.27))
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])

    ordered = []
    for wrapper in MACRO_ORDER:
        found = [name for name in blocks if re.search(r"(^|[./])%s[./]u_macro$" % wrapper, name)]
        if not misses.check(len(found) == 1, "macros: %d instances for %s" % (len(found), wrapper)):
            return "macros not found"
        ordered.append(found[0])

    boxes = {}
    for name in ordered:
        component = blocks[name]
        master = masters[component["master"]]
        if not misses.check(component["status"] in ("FIXED", "FIRM", "PLACED"), "macros: %s is not placed" % name):
            continue
        box = placed_box(component, master)
        boxes[name] = box
        misses.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                     box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                     "macros: %s lies outside the core" % name)
        misses.check(core[3] - box[3] < row_height + 1e-6,
                     "macros: %s is %.2f um below the north edge of the core" % (name, core[3] - box[3]))
        # The macro stands on the site grid across, and on a row up to the
        # part of a track that puts its M4 pins on the routing tracks.
        across = (box[0] - core[0]) / site_width
        up = (box[1] - core[1]) / row_height
        misses.check(abs(across - round(across)) < 1e-3 and
                     -1e-3 < (box[1] - core[1]) - math.floor(up + 1e-6) * row_height < PIN_TRACK_PITCH,
                     "macros: %s is off the placement grid (%.3f, %.3f)" % (name, box[0], box[1]))
    if len(boxes) != len(ordered):
        return "macros not all placed"

    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            overlap = min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6
            misses.check(not overlap, "macros: %s overlaps %s" % (names[first], names[second]))

    channels = []
    for index in range(0, len(ordered), 2):
        first, second = ordered[index], ordered[index + 1]
        misses.check(boxes[first][2] <= boxes[second][0], "macros: %s is not west of %s" % (first, second))
        first_side = pin_side(blocks[first], masters[blocks[first]["master"]])
        second_side = pin_side(blocks[second], masters[blocks[second]["master"]])
        misses.check(first_side == "east" and second_side == "west",
                     "macros: pins of %s (%s) and %s (%s) do not face their channel" %
                     (first, first_side, second, second_side))
        width = boxes[second][0] - boxes[first][2]
        small = all(blocks[name]["master"] == SMALL_MACRO for name in (first, second))
        nominal = float(settings["REEF_NARROW_CHANNEL" if small else "REEF_WIDE_CHANNEL"])
        misses.check(width >= nominal - CHANNEL_TOLERANCE,
                     "macros: channel between %s and %s is %.2f um, under %.0f - %.0f um" %
                     (first, second, width, nominal, CHANNEL_TOLERANCE))
        channels.append(width)
        if index + 2 < len(ordered):
            gap = boxes[ordered[index + 2]][0] - boxes[second][2] - float(settings["REEF_MACRO_GAP"])
            misses.check(-1e-6 <= gap < site_width,
                         "macros: %s and %s do not stand back to back (gap %.3f um)" %
                         (second, ordered[index + 2], gap))

    # Rows stay clear of the keep-out around each macro, and none is short.
    least = float(settings["REEF_ROW_MIN_WIDTH"])
    short = 0
    for row in design["rows"]:
        length = row["sites"] * row["step"]
        if length < least - 1e-6:
            short += 1
        top = row["y"] + row_height
        right = row["x"] + length
        for name, box in boxes.items():
            if (min(right, box[2] + halo_x) - max(row["x"], box[0] - halo_x) > 1e-6 and
                    min(top, box[3] + halo_y) - max(row["y"], box[1] - halo_y) > 1e-6):
                misses.add("macros: a row at (%.3f, %.3f) enters the keep-out of %s" % (row["x"], row["y"], name))
    misses.check(short == 0, "rows: %d rows are shorter than %.0f um" % (short, least))
    return "macros in order, channels " + " ".join("%.2f" % width for width in channels) + " um"


def check_pins(design, groups, misses):
    lx, ly, ux, uy = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    planned = [name for group in groups for name in group["pins"]]
    misses.check(len(planned) == len(set(planned)), "pins: the plan names a pin twice")
    for name in sorted(set(pins) - set(planned)):
        misses.add("pins: port %s is not in the plan" % name)
    for name in sorted(set(planned) - set(pins)):
        misses.add("pins: planned %s is no port" % name)
    for name, pin in pins.items():
        for layer in pin["layers"]:
            misses.check(layer_number(layer) <= TOP_SIGNAL_LAYER, "pins: %s is on %s, above M7" % (name, layer))

    macro_bottom = min((component["y"] for component in design["components"].values()
                        if component.get("orient") and component["master"].startswith("fakeram")), default=uy)
    positions = {}
    for group in groups:
        edge = group["edge"]
        coordinates = []
        for name in group["pins"]:
            pin = pins.get(name)
            if pin is None or pin["x"] is None:
                misses.add("pins: %s is not placed" % name)
                continue
            if edge == "south":
                on_edge = abs(pin["y"] - ly) < 0.5
                coordinates.append(pin["x"])
            elif edge == "west":
                on_edge = abs(pin["x"] - lx) < 0.5
                coordinates.append(pin["y"])
                misses.check(pin["y"] < macro_bottom, "pins: %s lies beside the macro row" % name)
            else:
                on_edge = False
            misses.check(on_edge, "pins: %s is not on the %s edge" % (name, edge))
        misses.check(all(a < b for a, b in zip(coordinates, coordinates[1:])),
                     "pins: the %s group on the %s edge is out of order" % (group["anchor"], edge))
        if coordinates:
            positions.setdefault(edge, []).append((group["anchor"], min(coordinates), max(coordinates)))

    for edge, spans in positions.items():
        low, high = (lx, ux) if edge == "south" else (ly, macro_bottom)
        middle = ((lx + ux) if edge == "south" else (ly + uy)) / 2.0
        for anchor, first, last in spans:
            if anchor in ("west", "south"):
                misses.check(last < middle, "pins: the %s group of the %s edge reaches past its middle" % (anchor, edge))
            elif anchor in ("east", "north"):
                misses.check(first > middle, "pins: the %s group of the %s edge reaches past its middle" % (anchor, edge))
            else:
                # Centred on the middle of the edge, or as near as the macro row allows.
                half = (last - first) / 2.0
                expected = min(max(middle, low + half), high - half)
                misses.check(abs((first + last) / 2.0 - expected) <= 1.0,
                             "pins: the middle group of the %s edge is off the middle" % edge)
        ordered = sorted(spans, key=lambda span: span[1])
        misses.check(all(a[2] < b[1] for a, b in zip(ordered, ordered[1:])),
                     "pins: groups on the %s edge overlap" % edge)

    # The two ready pins sit next to each other.
    south = sorted((pin["x"], name) for name, pin in pins.items()
                   if pin["x"] is not None and abs(pin["y"] - ly) < 0.5)
    order = [name for _x, name in south]
    if "in_ready" in order and "out_ready" in order:
        misses.check(abs(order.index("in_ready") - order.index("out_ready")) == 1,
                     "pins: in_ready and out_ready are not adjacent")
    return "%d pins on plan" % len(planned)


def connections_of(design, masters):
    components = design["components"]
    pin_nets = {}
    readers = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else readers).setdefault(net, []).append((inst, pin))
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            direction = master.pins.get(pin, ["INPUT"])[0] if master else "INPUT"
            (drivers if direction == "OUTPUT" else readers).setdefault(net, []).append((inst, pin))
    return pin_nets, readers, drivers


def check_scan(design, masters, connections, misses):
    components = design["components"]
    pin_nets, readers, drivers = connections

    def is_register(inst):
        return REGISTER.match(components[inst]["master"]) or components[inst]["master"].startswith("fakeram")

    roots = {}

    def clock_root(inst):
        if inst in roots:
            return roots[inst]
        pin = "CLK" if (inst, "CLK") in pin_nets else "clk"
        net = pin_nets.get((inst, pin))
        root = None
        for _depth in range(32):
            if net is None:
                break
            source = drivers.get(net, [])
            if not source:
                break
            driver, _pin = source[0]
            if driver == "PIN":
                root = _pin
                break
            master = components[driver]["master"]
            if master.startswith("ICG"):
                net = pin_nets.get((driver, "CLK"))
            elif BUFFER.match(master):
                net = pin_nets.get((driver, "A"))
            else:
                break
        roots[inst] = root
        return root

    # A scan output port may sit behind a port buffer. The nets ahead of such
    # buffers count as the port's own net.
    buffer_drivers = {net: inst for (inst, pin), net in pin_nets.items() if pin == "Y"}

    def port_nets(net):
        nets = set()
        while net is not None and net not in nets:
            nets.add(net)
            driver = buffer_drivers.get(net)
            if driver is None or not re.match(r"^BUF", components[driver]["master"]):
                break
            net = pin_nets.get((driver, "A"))
        return nets

    scan_outputs = set()
    for chain in range(8):
        scan_outputs |= port_nets(pin_nets.get(("PIN", "scan_out[%d]" % chain)))

    def feeds_flops_only(inst):
        front = [pin_nets.get((inst, "QN"))]
        flops = 0
        for _depth in range(8):
            following = []
            for net in front:
                if net is None:
                    return False
                for load, pin in readers.get(net, []):
                    # The chain's own links do not count.
                    if pin == "SI" or (load == "PIN" and pin.startswith("scan_out[")):
                        continue
                    if load != "PIN" and pin_nets.get((load, "Y")) in scan_outputs:
                        continue
                    if load == "PIN":
                        return False
                    master = components[load]["master"]
                    if re.match(r"^(DFF|SDF)", master) and pin == "D":
                        flops += 1
                    elif re.match(r"^(BUF|INV|HB)", master):
                        following.append(pin_nets.get((load, "Y")))
                    else:
                        return False
            front = following
            if not front:
                break
        return flops > 0 and not front

    def first_stage(inst):
        if not feeds_flops_only(inst):
            return False
        root = clock_root(inst)
        front = [pin_nets.get((inst, "D"))]
        seen = set()
        others = 0
        for _depth in range(6):
            following = []
            for net in front:
                if net is None or net in seen:
                    continue
                seen.add(net)
                for driver, _pin in drivers.get(net, []):
                    if driver == "PIN":
                        return False
                    if is_register(driver):
                        if clock_root(driver) == root:
                            return False
                        others += 1
                    else:
                        master = masters.get(components[driver]["master"])
                        for pin, (direction, use, _shapes) in (master.pins.items() if master else []):
                            if direction == "INPUT" and use not in ("POWER", "GROUND"):
                                following.append(pin_nets.get((driver, pin)))
            front = following
            if not front:
                break
        return not front and others > 0

    summary = []
    links = {}
    for chain in range(8):
        net = pin_nets.get(("PIN", "scan_in[%d]" % chain))
        flops = []
        end = pin_nets.get(("PIN", "scan_out[%d]" % chain))
        ends = port_nets(end)
        for link in ends | {net}:
            links[link] = chain
        visited = set()
        while net is not None and net not in ends:
            nexts = [inst for inst, pin in readers.get(net, []) if pin == "SI"]
            if not nexts and flops:
                # The last link may leave through the gate that holds the
                # output low in functional mode.
                gates = [inst for inst, pin in readers.get(net, [])
                         if inst != "PIN" and components[inst]["master"].startswith("AND2")
                         and pin_nets.get((inst, "Y")) in ends]
                if len(gates) == 1:
                    net = end
                break
            if len(nexts) != 1 or nexts[0] in visited:
                break
            flop = nexts[0]
            visited.add(flop)
            flops.append(flop)
            net = pin_nets.get((flop, "QN"))
            links[net] = chain
        if not misses.check(flops and net in ends and net is not None,
                            "scan: chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain)):
            continue
        clock = "ring_clk" if chain == 7 else "clk"
        wrong = [flop for flop in flops if clock_root(flop) != clock]
        misses.check(not wrong, "scan: chain %d holds %d flops off %s, such as %s" %
                     (chain, len(wrong), clock, wrong[0] if wrong else ""))
        misses.check(not first_stage(flops[-1]), "scan: chain %d ends on a synchronizer's first stage %s" %
                     (chain, flops[-1]))
        summary.append(str(len(flops)))
    links.pop(None, None)
    return "scan chains of " + " ".join(summary) + " flops", links


def spare_statuses(path):
    """Placement status of each spare cell, read from the components alone."""
    statuses = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) > 1 and unescape(words[1]).startswith("spare_"):
                status = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b", " ".join(words))
                statuses[unescape(words[1])] = status.group(1) if status else None
    return statuses


def check_spares(design, masters, connections, links, final_def, misses):
    components = design["components"]
    pin_nets, _readers, drivers = connections

    def cls(name):
        master = masters.get(components[name]["master"])
        return master.cls if master else ""

    def more(found):
        others = len(found) - 1
        return " (and %d more pin%s)" % (others, "s" if others > 1 else "") if others else ""

    # CELLS AND GROUPS
    spares = sorted(name for name in components if name.startswith("spare_"))
    if not misses.check(spares, "spares: no spare cell in the layout"):
        return "no spare cells"
    groups = {}
    for name in spares:
        match = re.match(r"^(spare_g\d+)_", name)
        if misses.check(match, "spares: %s belongs to no group" % name):
            groups.setdefault(match.group(1), []).append(name)
    ties = [name for name in spares if "TIE" in cls(name)]

    placed = [name for name, component in components.items()
              if component["status"] and cls(name) and not re.search(r"BLOCK|WELLTAP|SPACER", cls(name))]
    loose = [name for name in spares if not components[name]["status"]]
    misses.check(not loose, "spares: %d spare cells are not placed, such as %s" %
                 (len(loose), loose[0] if loose else ""))
    share = (len(spares) - len(loose)) / max(len(placed), 1)
    misses.check(SPARE_SHARE_MIN <= share <= SPARE_SHARE_MAX,
                 "spares: %d spare cells are %.2f%% of %d placed cells, not %.1f%% to %.1f%%" %
                 (len(spares) - len(loose), 100 * share, len(placed), 100 * SPARE_SHARE_MIN, 100 * SPARE_SHARE_MAX))

    # TIES
    for group, names in sorted(groups.items()):
        tie_low = group + "_tielo"
        if not misses.check(tie_low in names and cls(tie_low).endswith("TIELOW"),
                            "spares: group %s has no TIELO %s" % (group, tie_low)):
            continue
        outputs = [pin for pin, (direction, use, _shapes) in masters[components[tie_low]["master"]].pins.items()
                   if direction == "OUTPUT"]
        tie_net = pin_nets.get((tie_low, outputs[0])) if outputs else None
        off = []
        for name in names:
            master = masters.get(components[name]["master"])
            if master is None or "TIE" in master.cls:
                continue
            for pin, (direction, use, _shapes) in sorted(master.pins.items()):
                if direction == "INPUT" and use not in ("POWER", "GROUND") and \
                        (tie_net is None or pin_nets.get((name, pin)) != tie_net):
                    off.append((name, pin, pin_nets.get((name, pin)) or "no net"))
        if off:
            misses.add("spares: %s %s of group %s is on %s, not on its tie net %s" %
                       (off[0][0], off[0][1], group, off[0][2], tie_net) + more(off))

    # CLOCK AND SCAN NETS
    # Both are traced back from their pins through buffers (and clock gates,
    # for the clock), so that the same check holds after the tree is built.
    def fan_in(net, nets):
        while net is not None and net not in nets:
            nets.add(net)
            source = drivers.get(net, [])
            if not source or source[0][0] == "PIN":
                break
            driver = source[0][0]
            master = components[driver]["master"]
            if master.startswith("ICG"):
                net = pin_nets.get((driver, "CLK"))
            elif BUFFER.match(master):
                net = pin_nets.get((driver, "A"))
            else:
                break

    clocks = set()
    enables = set()
    for (inst, pin), net in pin_nets.items():
        if inst == "PIN":
            if pin in CLOCK_PORTS:
                clocks.add(net)
            continue
        master = components[inst]["master"]
        if (pin == "CLK" and REGISTER.match(master)) or (pin == "clk" and master.startswith("fakeram")):
            fan_in(net, clocks)
        elif pin == "SE" and REGISTER.match(master):
            fan_in(net, enables)

    scan = {net: "a link of chain %d" % chain for net, chain in links.items()}
    for net in enables:
        scan.setdefault(net, "the scan enable")
    for (inst, pin), net in pin_nets.items():
        if inst == "PIN" and re.match(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$", pin):
            scan.setdefault(net, "the net of port %s" % pin)
        elif pin == "SI" and inst != "PIN" and REGISTER.match(components[inst]["master"]):
            scan.setdefault(net, "the scan input of %s" % inst)

    on_clock = []
    on_scan = []
    for (inst, pin), net in sorted(pin_nets.items()):
        if not inst.startswith("spare_"):
            continue
        if net in clocks:
            on_clock.append((inst, pin, net))
        if net in scan:
            on_scan.append((inst, pin, net, scan[net]))
    if on_clock:
        misses.add("spares: %s %s is on clock net %s" % on_clock[0] + more(on_clock))
    if on_scan:
        misses.add("spares: %s %s is on %s, %s" % on_scan[0] + more(on_scan))

    line = "%d spare cells in %d groups (%d logic, %d tie), %.2f%% of %d placed cells" % (
        len(spares), len(groups), len(spares) - len(ties), len(ties), 100 * share, len(placed))

    # FINAL DEF
    # Spare cells are still PLACED after global placement. The detailed
    # placement fixes them, so only the final DEF must hold them FIXED.
    if final_def:
        statuses = spare_statuses(final_def)
        misses.check(set(statuses) == set(spares), "spares: the final DEF holds %d spare cells, the placed DEF %d" %
                     (len(statuses), len(spares)))
        unfixed = sorted(name for name, status in statuses.items() if status != "FIXED")
        if misses.check(not unfixed, "spares: %d of %d spare cells are not FIXED in the final DEF, such as %s (%s)" %
                        (len(unfixed), len(statuses), unfixed[0] if unfixed else "",
                         statuses[unfixed[0]] if unfixed else "")) and statuses:
            line += ", all FIXED in the final DEF"
    return line


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the flow settings to the floorplan, scan and spare targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", dest="start_def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final-def", dest="final_def", help="the routed DEF, whose spare cells must be FIXED")
    args = parser.parse_args()

    misses = Misses()
    settings = read_settings(args.config)
    for key in ("REEF_UTILIZATION", "REEF_ASPECT", "REEF_CORE_MARGIN", "REEF_NARROW_CHANNEL",
                "REEF_WIDE_CHANNEL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "REEF_ROW_MIN_WIDTH",
                "MAX_ROUTING_LAYER", "REEF_SCAN_CHAINS", "REEF_MACRO_GAP"):
        if key not in settings:
            print("check_floorplan: %s is not set in %s" % (key, args.config))
            return 1
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    start = read_def(args.start_def)
    groups = read_pin_plan(args.pins)

    check_settings(settings, misses)
    connections = connections_of(design, masters)
    results = [check_outline(design, start, settings, masters, misses),
               check_macros(design, settings, masters, sites, misses),
               check_pins(design, groups, misses)]
    scan, links = check_scan(design, masters, connections, misses)
    results += [scan, check_spares(design, masters, connections, links, args.final_def, misses)]
    for line in results:
        print("check_floorplan: " + line)
    for item in misses.items:
        print("check_floorplan: MISS " + item)
    if misses.items:
        print("check_floorplan: %d misses" % len(misses.items))
        return 1
    print("check_floorplan: all floorplan, scan and spare targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

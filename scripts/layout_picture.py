#!/usr/bin/env python3

import argparse
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# UNITS BY REGISTER NAME
# Logic cells lose their names in synthesis, so only registers carry the unit.
UNITS = [
    ("u_input", 0xE8A33D),
    ("u_weights", 0xC0504D),
    ("u_pyramid.u_row_buffer", 0x4F81BD),
    ("u_pyramid.u_level0", 0x9BBB59),
    ("u_pyramid.u_level1", 0x8064A2),
    ("u_pyramid.u_level2", 0x4BACC6),
    ("u_pyramid.u_collapse", 0xF79646),
    ("u_output", 0xD65FA8),
]
OTHER_REGISTERS = 0x7F7F7F
LOGIC = 0xC8C8C8
MACRO = 0x2F3E4E
STRAP = {"M9": 0x8B6508}
PIN = 0xE00000
SPARE = 0x00A651
SPARE_GROUP = re.compile(r"^(spare_g\d+)_")
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_def(path):
    plan = {"cells": [], "pins": [], "straps": [], "die": None, "units": 1000.0}
    section = None
    pin = None
    layer = None
    width = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            plan["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            plan["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "PLACED" in words or section == "COMPONENTS" and "FIXED" in words and words[0] == "-":
            key = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            plan["cells"].append((words[1], words[2], int(words[key + 2]), int(words[key + 3]), words[key + 5]))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "shapes": [], "at": None, "power": "POWER" in words or "GROUND" in words}
                plan["pins"].append(pin)
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                pin["power"] = True
            if "LAYER" in words:
                at = words.index("LAYER")
                pin["shapes"].append((words[at + 1], int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8])))
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                pin["at"] = (int(words[at + 2]), int(words[at + 3]))
        elif section == "SPECIALNETS":
            if ("ROUTED" in words or "NEW" in words) and len(words) > 3:
                at = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                layer = words[at + 1]
                width = int(words[at + 2])
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if "STRIPE" in words and layer in STRAP and len(points) == 2:
                x0, y0 = int(points[0][0]), int(points[0][1])
                x1 = x0 if points[1][0] == "*" else int(points[1][0])
                y1 = y0 if points[1][1] == "*" else int(points[1][1])
                plan["straps"].append((layer, x0, y0, x1, y1, width))
    return plan


def unit_of(name):
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix + "."):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    plan = read_def(args.def_file)
    scale = 1000.0 / plan["units"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plan")
    layers = {}
    numbers = {}

    def layer(key):
        if key not in layers:
            numbers[key] = len(layers) + 1
            layers[key] = layout.layer(numbers[key], 0, key)
        return layers[key]

    # DIE
    die = db.Box(*(round(v * scale) for v in plan["die"]))
    top.shapes(layer("die")).insert(die)

    # CELLS AND MACROS
    labels = []
    spare_groups = {}
    for name, master, x, y, orient in plan["cells"]:
        if SKIPPED_CELLS.match(name) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(round(x * scale), round(y * scale), round(x * scale + w * 1000), round(y * scale + h * 1000))
        group = SPARE_GROUP.match(name)
        if group:
            spare_groups.setdefault(group.group(1), db.Box())
            spare_groups[group.group(1)] += box
        elif w > 10 and h > 10:
            top.shapes(layer("macro")).insert(box)
            labels.append((name.split(".")[-2].replace("u_row_", "").replace("u_", ""), box))
        elif "$" in name or "_reg" in name or "[" in name:
            unit = unit_of(name)
            top.shapes(layer("other registers" if unit is None else UNITS[unit][0])).insert(box)
        else:
            top.shapes(layer("logic")).insert(box)
    for text, box in labels:
        top.shapes(layer("macro name")).insert(db.Text(text, db.Trans(box.center())))

    # Spare groups are drawn larger than they are, so that each shows.
    for box in spare_groups.values():
        top.shapes(layer("spare group")).insert(box.enlarged(1200, 1500))

    # STRAPS AND PINS
    # Straps are drawn as thin lines at their centres, so that the cells
    # below stay visible.
    for name, x0, y0, x1, y1, width in plan["straps"]:
        half = 200
        box = db.Box(min(x0, x1) * scale - half, min(y0, y1) * scale - half, max(x0, x1) * scale + half, max(y0, y1) * scale + half)
        top.shapes(layer(name)).insert(box)
    for pin in plan["pins"]:
        if pin["power"] or pin["at"] is None:
            continue
        px, py = pin["at"]
        for _, a, b, c, d in pin["shapes"]:
            grow = 1500
            box = db.Box(round((px + a) * scale) - grow, round((py + b) * scale) - grow, round((px + c) * scale) + grow, round((py + d) * scale) + grow)
            top.shapes(layer("pin")).insert(box)

    # DRAWING
    colors = {"die": 0x000000, "logic": LOGIC, "other registers": OTHER_REGISTERS, "macro": MACRO,
              "macro name": 0xFFFFFF, "pin": PIN, "spare group": SPARE}
    colors.update(dict(UNITS))
    colors.update(STRAP)
    order = ["die", "logic", "other registers"] + [prefix for prefix, _ in UNITS] + ["macro", "M8", "M9", "spare group", "pin", "macro name"]
    with tempfile.NamedTemporaryFile(suffix=".oas") as handle:
        layout.write(handle.name)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "1")
        view.set_config("default-text-size", "3")
        view.load_layout(handle.name, False)
        view.clear_layers()
        for key in order:
            if key not in layers:
                continue
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % numbers[key]
            node.fill_color = colors[key]
            node.frame_color = colors[key]
            node.width = 1
            node.dither_pattern = 0
            if key == "die":
                node.dither_pattern = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_fit()
        height = round(args.width * die.height() / die.width())
        view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()

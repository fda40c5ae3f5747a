#!/usr/bin/env python3
"""Drop-in check of two grades of one block.

Compares the LEF of a grade with the LEF of the reference grade: the macro's
name, class and size, the set of pins, and for each pin its direction, use
and shapes (layer and rectangle, in database units), and the layers of the
obstructions. With --config, the supply feeds of the two sign-off
configurations ([power] sources) are compared too. Any difference fails, and
so does a file that does not read: no macro, no pins, or a line inside a
macro that the reader does not know.

Usage: scripts/compare_lef.py REFERENCE.lef GRADE.lef [--config REF.toml GRADE.toml]
"""
import argparse
import sys
import tomllib


class InputError(Exception):
    pass


def read_lef(path):
    macro = None
    pins = {}
    obs_layers = set()
    pin = None
    layer = None
    in_port = False
    in_obs = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    units = 1000
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "class": None}
            elif key == "DATABASE" and len(words) >= 3:
                units = int(words[2])
            continue
        if pin is not None:
            if key == "END" and len(words) == 1:
                in_port = False
                layer = None
            elif key == "END" and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE":
                pin["shape"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "LAYER" and in_port:
                layer = words[1]
            elif key == "RECT" and in_port and layer is not None:
                rect = tuple(round(float(value) * units) for value in words[1:5])
                pin["shapes"].append((layer, rect))
            elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                pass
            else:
                raise InputError(f"{path}:{number}: unread line in pin {pin['name']}: {line}")
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            elif key == "LAYER":
                obs_layers.add(words[1])
            elif key != "RECT":
                raise InputError(f"{path}:{number}: unread line in OBS: {line}")
            continue
        if key == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
        elif key == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key in ("ORIGIN", "SYMMETRY", "SITE"):
            macro[key.lower()] = " ".join(words[1:])
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro["closed"] = True
            break
        else:
            raise InputError(f"{path}:{number}: unread line in macro {macro['name']}: {line}")
    if macro is None:
        raise InputError(f"{path}: no MACRO")
    if not macro.pop("closed", False):
        raise InputError(f"{path}: macro {macro['name']} is not closed by END {macro['name']}")
    if macro["size"] is None:
        raise InputError(f"{path}: macro {macro['name']} has no SIZE")
    if not pins:
        raise InputError(f"{path}: macro {macro['name']} has no PIN")
    for item in pins.values():
        item["shapes"].sort()
    return macro, pins, obs_layers


def compare_lefs(reference_path, grade_path):
    differences = []
    ref_macro, ref_pins, ref_obs = read_lef(reference_path)
    macro, pins, obs = read_lef(grade_path)
    for key in sorted(set(ref_macro) | set(macro)):
        if ref_macro.get(key) != macro.get(key):
            differences.append(f"macro {key}: {ref_macro.get(key)} against {macro.get(key)}")
    for name in sorted(set(ref_pins) - set(pins)):
        differences.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(ref_pins)):
        differences.append(f"pin {name}: not in the reference")
    for name in sorted(set(ref_pins) & set(pins)):
        for key in ("direction", "use", "shape", "shapes"):
            if ref_pins[name][key] != pins[name][key]:
                differences.append(f"pin {name} {key}: {ref_pins[name][key]} against {pins[name][key]}")
    if ref_obs != obs:
        differences.append(f"obstruction layers: {sorted(ref_obs)} against {sorted(obs)}")
    return differences, len(pins), sum(len(item["shapes"]) for item in pins.values())


def feed_points(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    if not sources:
        raise InputError(f"{path}: no [power] sources")
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


def main():
    parser = argparse.ArgumentParser(description="Compares a grade's LEF and supply feeds with the reference grade's.")
    parser.add_argument("reference", help="LEF of the reference grade")
    parser.add_argument("grade", help="LEF of the grade under test")
    parser.add_argument("--config", nargs=2, metavar=("REF_TOML", "GRADE_TOML"),
                        help="sign-off configurations whose [power] sources must be equal")
    args = parser.parse_args()
    try:
        differences, pin_count, shape_count = compare_lefs(args.reference, args.grade)
        feeds = ""
        if args.config:
            ref_feeds = feed_points(args.config[0])
            grade_feeds = feed_points(args.config[1])
            if ref_feeds != grade_feeds:
                for net in sorted(set(ref_feeds) | set(grade_feeds)):
                    if ref_feeds.get(net) != grade_feeds.get(net):
                        differences.append(f"feed points of {net} differ between {args.config[0]} and {args.config[1]}")
            feeds = ", feed points of %s equal (%d)" % (
                " and ".join(sorted(ref_feeds)), sum(len(points) for points in ref_feeds.values()))
    except (InputError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL drop-in: {error}")
        return 1
    for difference in differences[:40]:
        print(f"differs: {difference}")
    if differences:
        print(f"FAIL drop-in: {len(differences)} differences between {args.reference} and {args.grade}")
        return 1
    print(f"PASS drop-in: {args.grade} matches {args.reference}: size, {pin_count} pins with "
          f"{shape_count} shapes, obstruction layers{feeds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


class PlantError(Exception):
    pass


def nets_section(text):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise PlantError("no NETS section")
    return match.start(1), match.end(1)


def statements(text, start, end):
    """Yields (name, first, last) of every net statement between start and end."""
    for match in re.finditer(r"^\s*- (\S+)\s.*?;[ \t]*$", text[start:end], re.S | re.M):
        yield match.group(1), start + match.start(), start + match.end()


def plant(text, kind, target=None):
    start, end = nets_section(text)
    tie = None
    link = None
    for name, first, last in statements(text, start, end):
        body = text[first:last]
        if tie is None and re.match(r"^spare_g\d+_low$", name):
            inputs = re.findall(r"\(\s*(spare_g\d+_(?!tielo\b)\S+)\s+(\S+)\s*\)", body)
            if inputs:
                tie = (name, first, last, inputs[0])
        if target is None and kind == "scan" and link is None and \
                re.search(r"\(\s*\S+\s+QN\s*\)", body) and re.search(r"\(\s*\S+\s+SI\s*\)", body):
            link = name
        if tie and (target or kind == "clock" or link):
            break
    if tie is None:
        raise PlantError("no spare input on a spare_gNN_low net")
    target = target or ("clk" if kind == "clock" else link)
    if target is None:
        raise PlantError("no net from a QN pin to an SI pin")

    tie_name, first, last, (cell, pin) = tie
    connection = re.compile(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(cell), re.escape(pin)))
    text = text[:first] + connection.sub("", text[first:last], count=1) + text[last:]

    start, end = nets_section(text)
    for name, first, last in statements(text, start, end):
        if name == target:
            head = re.match(r"^\s*- \S+", text[first:last]).end() + first
            text = "%s ( %s %s )%s" % (text[:head], cell, pin, text[head:])
            return text, "%s %s moved from %s to %s" % (cell, pin, tie_name, target)
    raise PlantError("no net %s" % target)


def main():
    parser = argparse.ArgumentParser(description="Moves one spare input off its tie net in a copy of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("kind", choices=("clock", "scan"))
    parser.add_argument("--net", help="the net to move the input onto")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    try:
        text, note = plant(text, args.kind, args.net)
    except PlantError as error:
        sys.exit("plant_spare: %s: %s" % (args.def_file, error))
    sys.stdout.write(text)
    print("plant_spare: " + note, file=sys.stderr)


if __name__ == "__main__":
    main()

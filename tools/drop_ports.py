#!/usr/bin/env python3

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        sys.exit("drop_ports: not every named port is in the header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name)
        text, count = re.subn(pattern, r"\1wire\2%s;" % name, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: no output declaration of %s" % name)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

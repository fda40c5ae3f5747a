#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="The base's design description, with its RTL and bench files read from the ECO's patched copy.")
    parser.add_argument("base", help="the grade's design description")
    parser.add_argument("--source", required=True, help="the ECO's patched copy of rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    def moved(path):
        copy = os.path.join(args.source, path)
        if path.startswith(("rtl/", "tb/")):
            if not os.path.isfile(copy):
                sys.exit("eco_design: %s has no copy in %s" % (path, args.source))
            return copy
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

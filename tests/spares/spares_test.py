#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLANT = os.path.join(HERE, "plant_spare.py")
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")

# Each copy must fail on its own line. The tie miss that comes with it is
# not enough, because it would fail the copy even if the clock or scan
# tracing were lost.
CASES = [
    ("unmodified", None, None),
    ("spare_on_clock", "clock", r"^check_floorplan: MISS spares: spare_\S+ \S+ is on clock net "),
    ("spare_on_scan", "scan", r"^check_floorplan: MISS spares: spare_\S+ \S+ is on \S+, a link of chain \d+"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Runs the floorplan check on a placed DEF and on two copies with a spare input moved "
                    "onto a clock net and onto a scan link. Arguments after -- go to the check.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies and the logs")
    parser.add_argument("check_args", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    check_args = args.check_args[1:] if args.check_args[:1] == ["--"] else args.check_args
    os.makedirs(args.out, exist_ok=True)

    runs = []
    for name, kind, expected in CASES:
        path = args.def_file
        if kind:
            path = os.path.join(args.out, name + ".def")
            with open(path, "w") as copy:
                planted = subprocess.run([sys.executable, PLANT, args.def_file, kind], stdout=copy,
                                         stderr=subprocess.PIPE, text=True)
            print("spares-test: %s: %s" % (name, planted.stderr.strip()))
            if planted.returncode:
                return 1
        log = open(os.path.join(args.out, name + ".log"), "w")
        command = [sys.executable, CHECK, "--def", path] + check_args
        runs.append((name, expected, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    # RESULTS
    failed = 0
    for name, expected, log, process in runs:
        status = process.wait()
        log.close()
        with open(log.name) as handle:
            lines = handle.read().splitlines()
        misses = [line for line in lines if " MISS " in line]
        if expected is None:
            good = status == 0 and not misses
            shown = [line for line in lines if "spare" in line]
        else:
            shown = [line for line in misses if re.search(expected, line)]
            good = status != 0 and bool(shown)
        failed += not good
        print("spares-test: %s: exit %d, %s" % (name, status, "as expected" if good else "NOT as expected"))
        for line in shown or lines[-5:]:
            print("    " + line)
    print("spares-test: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

FROZEN = '''
# FROZEN BASE
# The ECO is made by metal alone on the routed base. Its global route uses M2
# to M5, and the router joins a net that gains a pin to its old wire where
# that wire is nearest, which can put a V5 via onto an M6 wire. M7 to M9 and
# the vias V6 to V9 must stay as the base has them: they carry the macro
# crossings and the upper clock wiring on M7 and the M8 and M9 supply mesh,
# and keeping them holds the ECO to the masks up to M6.
[frozen]
start = "$build/final/reef_hdrm.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 1 changes metal only, up to M6"
'''

FAULT = '''
# An ECO script that decodes the wrong address bit must fail equivalence.
[[fault]]
patch = "tests/faults/eco1_wrong_address_bit.patch"
build = "make {grade}ECO=eco1 eco-netlist"
fails = "equiv"
'''


def eco_config(text, base, grade):
    def replace(pattern, new):
        nonlocal text
        text, count = re.subn(pattern, new, text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"{base}: no line matches {pattern}")

    replace(r'^include = \[(.*)\]$', r'include = [\1, "signoff/targets_eco1.toml"]')
    replace(r'^name = "(\w+)-\$targets"$', r'name = "\1_eco1-$targets"')
    replace(r'^design = ".*"$', 'design = "$build/eco1/design.json"')
    for key in ("synth", "def", "gds"):
        replace(rf'^{key} = "\$build/(\w+)/', rf'{key} = "$build/eco1/\1/')
    grade_flag = f"GRADE={grade} " if grade else ""
    replace(r'^(patch = "tests/faults/ring_decode_in_reset.patch")$',
            rf'\1\nbuild = "make {grade_flag}ECO=eco1 eco-source"')
    header = (f"# ECO 1 on the frozen base of {base}, written from it by scripts/eco_config.py\n"
              f"# (make eco-config). Edit {base} or the script, not this file.\n")
    return header + text.rstrip("\n") + "\n" + FROZEN + FAULT.format(grade=grade_flag)


def main():
    parser = argparse.ArgumentParser(description="Writes an ECO's sign-off configuration from its base's.")
    parser.add_argument("base")
    parser.add_argument("--grade", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    with open(args.base) as handle:
        text = eco_config(handle.read(), args.base, args.grade)
    if args.check:
        with open(args.out) as handle:
            if handle.read() != text:
                sys.exit(f"eco_config: {args.out} is not what {args.base} gives; run make eco-config")
        print(f"eco_config: {args.out} follows {args.base}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Run one of the project's own checks and hold its result to signoff/pending.

A check that fails passes here only when its key stands in signoff/pending,
and a listed key whose check passes fails, because that row must go.
"""
import subprocess
import sys


def listed_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: run_listed.py KEY -- COMMAND ...")
    key = sys.argv[1]
    status = subprocess.call(sys.argv[3:])
    listed = key in listed_keys("signoff/pending")
    if status == 0 and listed:
        print(f"FAIL {key}: the check passes, so its row in signoff/pending must be removed")
        sys.exit(1)
    if status != 0 and listed:
        print(f"LISTED {key}: the check fails (exit {status}) and stands in signoff/pending")
        sys.exit(0)
    if status != 0:
        print(f"FAIL {key}: exit {status}, and no row in signoff/pending")
        sys.exit(1)
    print(f"PASS {key}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check that a utilization fault case sits in the window it is meant for.

usage: utilization_window.py LOG TEXT UPPER

LOG is the log of a utilization check run on a crowded engine. Its first line
that starts with FAIL and holds TEXT must give the engine's share as the first
"NN.NN%" and the check's bound as "below NN.N%". The case passes when the share
lies from the bound up to UPPER, so that the check fails on an engine that a
bound of UPPER would have let through. Any other case, a missing line or a line
that does not parse, fails.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    log, text, upper = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"WINDOW FAIL {log} not read: {error}")
        return 1
    line = next((line for line in lines if line.startswith("FAIL") and text in line), None)
    if line is None:
        print(f"WINDOW FAIL no FAIL line with '{text}' in {log}")
        return 1
    share = re.search(r"(\d+\.\d+)%", line)
    bound = re.search(r"below (\d+(?:\.\d+)?)%", line)
    if not share or not bound:
        print(f"WINDOW FAIL line not parsed: {line}")
        return 1
    share, bound = float(share.group(1)), float(bound.group(1))
    if not bound <= share <= upper:
        print(f"WINDOW FAIL crowded engine at {share:.2f}%, outside {bound:g}% to {upper:g}%")
        return 1
    print(f"WINDOW PASS crowded engine at {share:.2f}%, from the bound {bound:g}% up to {upper:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

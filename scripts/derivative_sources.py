#!/usr/bin/env python3
"""Compare the derivative's RTL copy with the 1 GHz copy it was patched from."""

import argparse
import filecmp
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--derivative", required=True, type=pathlib.Path)
    parser.add_argument("--released", required=True, type=pathlib.Path)
    parser.add_argument("--engine-files", required=True)
    parser.add_argument("--top-units", required=True)
    args = parser.parse_args()

    engine_files = set(args.engine_files.split())
    top_units = set(args.top_units.split())
    failures = []

    if not engine_files:
        failures.append("no engine files given")
    if "demapper_pkg.sv" not in engine_files:
        failures.append("the package is not among the engine files")

    released = {path.name for path in args.released.glob("*.sv")}
    derivative = {path.name for path in args.derivative.glob("*.sv")}
    if not released:
        failures.append(f"no sources in {args.released}")
    for name in sorted(released - derivative):
        failures.append(f"{name} is missing from the derivative")
    for name in sorted(derivative - released):
        failures.append(f"{name} is new in the derivative")
    for name in sorted(engine_files - released):
        failures.append(f"engine file {name} is not in {args.released}")

    changed = []
    for name in sorted(released & derivative):
        same = filecmp.cmp(args.released / name, args.derivative / name, shallow=False)
        if same:
            continue
        if name in top_units and name not in engine_files:
            changed.append(name)
        else:
            failures.append(f"{name} differs from the 1 GHz copy")

    for name in sorted(top_units - set(changed)):
        failures.append(f"top unit {name} is unchanged, so the derivative patch did not reach it")

    kept = len(released & derivative) - len(changed)
    print(f"derivative sources: {len(changed)} top units changed ({' '.join(changed)}), {kept} files equal, "
          f"{len(engine_files & derivative)} of them engine files")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS the package and every engine file equal the 1 GHz copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import spares

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
ORDER = ("lane", spares.GRID) + spares.TOP_REGIONS


def cell_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_spares(path):
    units = 1000
    found = []
    section = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = PLACED.match(line)
            if match and match.group(1).startswith("spare_"):
                name, master, x, y = match.groups()
                found.append((name, master, int(x) / units, int(y) / units))
    return found


def group_key(group):
    stem = group.rstrip("0123456789")
    number = group[len(stem):]
    return (ORDER.index(stem) if stem in ORDER else len(ORDER), stem, int(number or 0))


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


def main():
    parser = argparse.ArgumentParser(description="spare groups of a placed or routed DEF, as a reStructuredText table")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cell sizes")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    groups = {}
    misnamed = []
    for name, master, x, y in placed_spares(args.def_file):
        match = spares.NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        if master not in sizes:
            sys.exit(f"spare_list: {name} is a {master}, which the LEF does not define")
        width, height = sizes[master]
        group = groups.setdefault(match.group(1) + match.group(2), {"cells": Counter(), "box": [x, y, x, y]})
        group["cells"][master] += 1
        box = group["box"]
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    if misnamed:
        sys.exit(f"spare_list: spare cells off the naming rule: {spares.listed(misnamed)}")
    if not groups:
        sys.exit(f"spare_list: no spare cells in {args.def_file}")

    # types in the order of the spare mix, flop and tie last
    order = spares.LOGIC_TYPES + (spares.FLOP, spares.TIE)
    present = [master for master in order if any(group["cells"][master] for group in groups.values())]
    present += sorted({master for group in groups.values() for master in group["cells"]} - set(present))

    rows = [["group", "x (um)", "y (um)"] + [spares.short(master) for master in present] + ["cells"]]
    total = Counter()
    for name in sorted(groups, key=group_key):
        group = groups[name]
        x0, y0, x1, y1 = group["box"]
        total.update(group["cells"])
        rows.append([name, f"{x0:.1f} to {x1:.1f}", f"{y0:.1f} to {y1:.1f}"]
                    + [str(group["cells"][master]) for master in present] + [str(sum(group["cells"].values()))])
    rows.append(["all", "", ""] + [str(total[master]) for master in present]
                + [str(sum(total.values()))])
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in total.items())
    print(table(rows))
    print(f"\n{sum(total.values())} spare cells with their ties, {area:.1f} um2")


if __name__ == "__main__":
    main()

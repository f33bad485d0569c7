#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)

# instance lines: MASTER NAME ( ... where NAME may be escaped
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description="copies of netlists without the cells that have no model and connect nothing")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    defined = set()
    for path in args.models + args.netlists:
        defined.update(MODULE.findall(Path(path).read_text()))

    # tap, fill and decap cells run to hundreds of thousands in a routed level and hold no logic
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for index, path in enumerate(args.netlists):
        text = Path(path).read_text()
        empty = set()
        for master, _, first in INSTANCE.findall(text):
            if master in KEYWORDS or master in defined:
                continue
            if first != ")":
                sys.exit(f"drop physical: no model for {master}, which {path} connects")
            empty.add(master)
        dropped = 0
        if empty:
            physical = re.compile(rf"^\s*(?:{'|'.join(map(re.escape, sorted(empty)))})\s+\S+\s*\(\s*\);\s*$\n?", re.M)
            text, dropped = physical.subn("", text)
        copy = out / f"{index}_{Path(path).name}"
        copy.write_text(text)
        copies.append(str(copy))
        print(f"drop physical: {path} as {copy}, {dropped} cells of {len(empty)} masters left out")

    (out / "files.f").write_text("\n".join(copies) + "\n")


if __name__ == "__main__":
    main()

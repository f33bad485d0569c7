#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DEFINITION = re.compile(r"^\s*(?:module|package|interface)\s+([A-Za-z_][\w$]*)", re.M)

# strings and comments are copied as they are, so that messages keep their text
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|.', re.S)


def main():
    parser = argparse.ArgumentParser(description="copy of a design with a prefix on every module and package name")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    texts = {path: Path(path).read_text() for path in args.files}
    names = set()
    for text in texts.values():
        names.update(DEFINITION.findall(text))
    if not names:
        sys.exit("prefix modules: no module in the files")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    renamed = 0
    for path, text in texts.items():
        pieces = []
        for token in TOKEN.findall(text):
            if token in names:
                pieces.append(args.prefix + token)
                renamed += 1
            else:
                pieces.append(token)
        copy = out / Path(path).name
        if copy in [Path(entry) for entry in listed]:
            sys.exit(f"prefix modules: two files named {copy.name}")
        copy.write_text("".join(pieces))
        listed.append(str(copy))

    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"prefix modules: {len(names)} modules and packages, {renamed} references, {len(listed)} files in {out}")


if __name__ == "__main__":
    main()

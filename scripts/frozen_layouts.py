#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import sys
from pathlib import Path

# routed layouts of the 900 MHz revisions, under the build folder
LAYOUTS = [
    "engine/final/engine.def",
    "engine/final/engine.gds",
    "demapper/7_route.def",
    "demapper/final/demapper.def",
    "demapper/final/demapper.gds",
    "eco/engine/final/engine.def",
    "eco/engine/final/engine.gds",
    "eco/demapper/final/demapper.def",
    "eco/demapper/final/demapper.gds",
]

# routed layouts of the 1 GHz revisions, under the build folder
LAYOUTS_1G = ["1g/" + name for name in LAYOUTS]

# GDS records that carry the writer's dates
BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    # The stream writer stamps the library and every structure with the time
    # of writing, so those two date fields are zeroed before hashing. Every
    # other byte counts.
    data = bytearray(path.read_bytes())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:
            break
    return hashlib.sha256(data).hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_reference(path):
    reference = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected file and digest, got {line!r}")
        reference[fields[0]] = fields[1]
    return reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write", "copy", "link", "compare"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--source", default="")
    parser.add_argument("--to")
    parser.add_argument("--other", help="compare: a second build of both grades")
    arguments = parser.parse_args()
    build = Path(arguments.build)

    if arguments.action == "compare":
        # the routed layouts of both grades in two builds, file by file
        other = Path(arguments.other)
        differ = 0
        for name in LAYOUTS + LAYOUTS_1G:
            mine, theirs = build / name, other / name
            if not mine.is_file() or not theirs.is_file():
                print(f"FAIL  {name}: missing from {build if not mine.is_file() else other}")
                differ += 1
            elif digest(mine) == digest(theirs):
                print(f"same  {name}")
            else:
                print(f"FAIL  {name}: differs between {build} and {other}")
                differ += 1
        total = len(LAYOUTS) + len(LAYOUTS_1G)
        if differ:
            print(f"COMPARE FAIL {differ} of {total} layouts differ or are missing")
            return 1
        print(f"COMPARE PASS {total} layouts the same in {build} and {other}")
        return 0

    if arguments.action == "copy":
        for name in LAYOUTS:
            target = Path(arguments.to) / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(build / name, target)
        return 0

    if arguments.action == "link":
        # links to both grades' layouts, for a fault case to replace one
        for name in LAYOUTS + LAYOUTS_1G:
            target = Path(arguments.to) / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to((build / name).resolve())
        return 0

    if arguments.action == "write":
        lines = [f"# routed layouts of the 900 MHz revisions, release 1.0.1 build {arguments.source}",
                 "# written by scripts/frozen_layouts.py write; GDS digests are taken with the date fields zeroed"]
        for name in LAYOUTS:
            lines.append(f"{name}\t{digest(build / name)}")
        Path(arguments.reference).write_text("\n".join(lines) + "\n")
        return 0

    reference = read_reference(Path(arguments.reference))
    failures = 0
    for name in LAYOUTS:
        path = build / name
        if name not in reference:
            print(f"FAIL  {name}: no digest in {arguments.reference}")
            failures += 1
        elif not path.is_file():
            print(f"FAIL  {name}: missing from {build}")
            failures += 1
        else:
            found = digest(path)
            if found == reference[name]:
                print(f"same  {name}")
            else:
                print(f"FAIL  {name}: digest {found[:16]} differs from release 1.0.1's {reference[name][:16]}")
                failures += 1
    extra = sorted(set(reference) - set(LAYOUTS))
    for name in extra:
        print(f"FAIL  {name}: listed in {arguments.reference} but not checked")
        failures += 1
    if failures:
        print(f"FROZEN FAIL {failures} of {len(LAYOUTS)} layouts differ from release 1.0.1")
        return 1
    print(f"FROZEN PASS {len(LAYOUTS)} layouts as in release 1.0.1")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# faults for the scan shift check in a copy of a placed or final netlist: an
# open SI (cut), or a stage and the next one exchanged while the chain table
# keeps the old order (swap)

import re
import sys
from pathlib import Path


def stage_names(table, chain):
    names = {}
    for row in Path(table).read_text().splitlines()[1:]:
        number, position, flop = row.split("\t")
        if int(number) == chain:
            names[int(position)] = flop.replace("\\[", "[").replace("\\]", "]")
    return names


def instance_span(text, name):
    match = re.search(r"\s\\" + re.escape(name) + r" \s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"scan fault: no instance {name}")
    return match.span()


def scan_input(text, name):
    start, end = instance_span(text, name)
    found = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    return start + found.start(1), start + found.end(1), found.group(1)


def set_scan_input(text, name, net):
    start, end, _ = scan_input(text, name)
    return text[:start] + net + text[end:]


if len(sys.argv) != 7:
    sys.exit("usage: scan_fault.py NETLIST CHAIN_TABLE OUT cut|swap CHAIN POSITION")
netlist, table, out, kind, chain, position = sys.argv[1:]
chain = int(chain)
position = int(position)
names = stage_names(table, chain)
text = Path(netlist).read_text()

if kind == "cut":
    text = set_scan_input(text, names[position], "")
elif kind == "swap":
    # before: a -> first -> second -> b, after: a -> second -> first -> b
    first = names[position]
    second = names[position + 1]
    after = names[position + 2]
    into_first = scan_input(text, first)[2]
    first_out = scan_input(text, second)[2]
    second_out = scan_input(text, after)[2]
    text = set_scan_input(text, second, into_first)
    text = set_scan_input(text, first, second_out)
    text = set_scan_input(text, after, first_out)
else:
    sys.exit(f"scan fault: no fault named {kind}")

Path(out).write_text(text)
print(f"scan fault: {kind} at chain {chain} position {position}")

#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
ENDPOINT = re.compile(r"^llr_high\[\d+\]$")


def cell_pins(lef):
    """Pin directions and area of each macro of a LEF."""
    masters = {}
    name = None
    pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"outputs": set(), "area": 0.0}
        elif name and words[0] == "SIZE":
            masters[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            masters[name]["outputs"].add(pin)
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
    return masters


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, masters):
        text = open(path).read()
        self.inputs = set()
        for direction, high, low, port in PORT.findall(text):
            if direction != "input":
                continue
            if high:
                step = 1 if int(low) <= int(high) else -1
                self.inputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                self.inputs.add(port)
        self.aliases = {unescape(left): unescape(right) for left, right in ASSIGN.findall(text)}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in CELL.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in masters:
                raise ValueError(f"{path}: {master} of {unescape(name)} is not in the LEF")
            name = unescape(name)
            pins = {pin: self.resolve(unescape(net)) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in masters[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def register_names(path):
    """Source name of each register instance, from the register record."""
    names = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def trace(netlist, masters, names):
    endpoints = []
    for instance, source in names.items():
        if ENDPOINT.match(source):
            master, pins = netlist.cells[instance]
            endpoints.append({"register": source, "instance": instance, "pin": "D", "net": pins["D"]})
    if not endpoints:
        raise ValueError("no llr_high registers in the netlist")
    endpoints.sort(key=lambda entry: int(re.search(r"\d+", entry["register"]).group()))

    cone = {}
    boundary = {}
    pending = [entry["net"] for entry in endpoints]
    while pending:
        net = pending.pop()
        if net in boundary:
            continue
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if is_register(master):
                boundary[net] = {"net": net, "register": names.get(name, name), "instance": name, "pin": pin}
            elif name not in cone:
                cone[name] = (master, pins)
                pending += [value for key, value in pins.items() if key not in masters[master]["outputs"]]
        elif net in netlist.inputs:
            boundary[net] = {"net": net, "port": net}
        elif re.fullmatch(r"1'b[01]", net):
            boundary[net] = {"net": net, "constant": int(net[-1])}
        else:
            raise ValueError(f"net {net} of the cone has no driver")

    # cells whose outputs also reach logic outside the cone
    inside = set(cone) | {entry["instance"] for entry in endpoints}
    shared = []
    for name, (master, pins) in cone.items():
        for pin, net in pins.items():
            if pin in masters[master]["outputs"]:
                if any(load not in inside for load, _ in netlist.loads.get(net, [])):
                    shared.append(name)
    return endpoints, cone, sorted(boundary.values(), key=lambda entry: entry["net"]), sorted(set(shared))


def mix_rows(cone, types):
    counts = {}
    for master, _ in cone.values():
        counts[master] = counts.get(master, 0) + 1
    foreign = sorted(set(counts) - set(types))
    if foreign:
        raise ValueError(f"the cone uses types that are not spares: {' '.join(foreign)}")
    return [(name, counts.get(name, 0), max(1, math.ceil(1.5 * counts.get(name, 0)))) for name in types]


def table_text(rows, netlist_path):
    lines = [f"# generated by scripts/spare_cone.py from {netlist_path}, the cone of llr_high in one lane",
             "type\tcone\tcluster"]
    lines += [f"{name}\t{count}\t{cluster}" for name, count, cluster in rows]
    return "\n".join(lines) + "\n"


def read_table(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("type\t") or not line.strip():
            continue
        name, count, cluster = line.split()
        rows[name] = (int(count), int(cluster))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--registers", help="register record; by default beside the netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--types", required=True, help="the spare types, in the order of the table")
    parser.add_argument("--json")
    parser.add_argument("--table")
    parser.add_argument("--check", help="a committed table that must equal the one of this cone")
    arguments = parser.parse_args()

    masters = cell_pins(arguments.lef)
    netlist = Netlist(arguments.netlist, masters)
    registers = arguments.registers or re.sub(r"\.v$", ".registers.tsv", arguments.netlist)
    names = register_names(registers)
    endpoints, cone, boundary, shared = trace(netlist, masters, names)
    types = arguments.types.split()
    rows = mix_rows(cone, types)

    if arguments.json:
        cells = [{"name": name, "master": master, "pins": pins} for name, (master, pins) in sorted(cone.items())]
        record = {"netlist": arguments.netlist, "module": "llr_combiner", "cells": cells, "boundary": boundary,
                  "endpoints": endpoints, "shared": shared}
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(record, indent=1) + "\n")

    area = {name: count * masters[name]["area"] for name, count, _ in rows}
    cluster_area = sum(cluster * masters[name]["area"] for name, _, cluster in rows)
    for name, count, cluster in rows:
        print(f"{name:<24} {count:>4} {cluster:>4}")
    print(f"cone: {len(cone)} cells, {sum(area.values()):.4f} um2; cluster: {sum(row[2] for row in rows)} cells, "
          f"{cluster_area:.4f} um2; {len(boundary)} boundary nets, {len(endpoints)} D pins, {len(shared)} shared cells")

    if arguments.table:
        Path(arguments.table).write_text(table_text(rows, arguments.netlist))

    if arguments.check:
        committed = read_table(arguments.check)
        failed = False
        for name, count, cluster in rows:
            if committed.get(name) != (count, cluster):
                print(f"FAIL  {name}: the table gives {committed.get(name)}, the cone ({count}, {cluster})")
                failed = True
        for name in sorted(set(committed) - set(types)):
            print(f"FAIL  {name}: in the table, not a spare type")
            failed = True
        if Path(arguments.check).read_text() != table_text(rows, arguments.netlist):
            if not failed:
                print(f"FAIL  {arguments.check}: differs from the generated table in its text")
            failed = True
        if failed:
            sys.exit(1)
        print(f"spare mix: {arguments.check} matches the cone")


if __name__ == "__main__":
    main()

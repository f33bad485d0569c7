#!/usr/bin/env python3
"""Share of a level's registers behind clock gates, and each gate's enable
duty in a sign-off run's workload.

Reads the level's final netlist and the activity that sign-off's power check
was given (its activity/activity.tcl, one line a pin with density and duty).
Each register's clock pin is traced back through buffers and inverters to a
clock gate or to the clock port. Prints one line a gate and a summary, and
fails on a register whose clock it cannot trace, or a gate whose enable has
no activity.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"GATING FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl of the same build")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    for path in (args.netlist, args.activity):
        if not Path(path).is_file():
            fail(f"no file {path}")

    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(Path(args.netlist).read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)

    activity = {}
    for line in Path(args.activity).read_text().splitlines():
        found = re.match(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}', line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{args.activity} holds no activity")

    def is_register(master):
        return re.match(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)", master) is not None

    def source(net):
        seen = 0
        while seen < 64:
            seen += 1
            if net == args.clock:
                return "port"
            if net not in driver:
                return None
            name, _ = driver[net]
            master, pins = cells[name]
            if master.startswith("ICG"):
                return name
            if re.match(r"^(BUF|INV|CKINV|HB)", master) and "A" in pins:
                net = pins["A"]
                continue
            return None
        return None

    gates = {}
    free = 0
    registers = 0
    for name, (master, pins) in cells.items():
        if not is_register(master):
            continue
        registers += 1
        clock = pins.get("CLK")
        if clock is None:
            fail(f"register {name} has no CLK pin")
        origin = source(clock)
        if origin is None:
            fail(f"the clock of register {name} ({clock}) traces to no gate and no port")
        if origin == "port":
            free += 1
        else:
            gates[origin] = gates.get(origin, 0) + 1
    if registers == 0:
        fail(f"no register in {args.netlist}")

    behind = sum(gates.values())
    weighted = 0.0
    print("gate\tregisters\tenable_duty")
    for gate, count in sorted(gates.items()):
        key = f"{gate}.ENA"
        if key not in activity:
            fail(f"gate {gate} has no enable activity in {args.activity}")
        duty = activity[key][1]
        weighted += duty * count
        print(f"{gate}\t{count}\t{duty:.4f}")
    print(f"GATING registers {registers}, behind {len(gates)} gates {behind} ({100 * behind / registers:.1f}%), "
          f"on the free clock {free}; enable duty weighted by registers "
          f"{weighted / behind if behind else 0:.4f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
KINDS = ("internal", "switching", "leakage")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

ENGINE_UNITS = [
    (r"^g_lane\[\d+\]\.u_lane\.u_(forward|backward)\.", "lane loops"),
    (r"^g_lane\[\d+\]\.u_lane\.u_branch_metric\.", "branch metrics"),
    (r"^g_lane\[\d+\]\.u_lane\.u_(llr_)?combiner\.", "combiner"),
    (r"^g_lane\[\d+\]\.u_lane\.u_level_lookup\.", "level lookup"),
    (r"^g_lane\[\d+\]\.u_lane\.", "lane control"),
]
TOP_UNITS = [
    (r"^u_ingress\.", "ingress"),
    (r"^u_dispatch\.", "dispatch"),
    (r"^u_table_store\.", "table store"),
    (r"^u_egress\.", "egress"),
    (r"^u_(control_registers|\w+_sync)\.", "control"),
]
LEVELS = {
    "engine": {"units": ENGINE_UNITS, "control": "engine control"},
    "demapper": {"units": TOP_UNITS, "control": "control"},
}
CLOCK = "clock network"
BLOCKS = "engines"
MACROS = "SRAM macros"
SPARES = "spares"
FILL = "fill/tap"
UNASSIGNED = "unassigned"
PORT = "<port>"
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


class Failure(Exception):
    pass


def within(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-6


def find_file(relative, run):
    for folder in list(run.resolve().parents) + [Path.cwd()]:
        if (folder / relative).is_file():
            return folder / relative
    return None


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} does not parse: {error}")
    figures = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure {name}")
        figures[name] = float(value)
    return report, figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"missing file {path}")
    rows = []
    with path.open() as table:
        lines = table.read().split("\n")
    if lines[0].split("\t") != INSTANCE_HEADER:
        raise Failure(f"{path}:1 is not the header {' '.join(INSTANCE_HEADER)}")
    if lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number} has {len(fields)} fields, not 6: {line[:80]}")
        try:
            milliwatts = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number} does not parse: {line[:80]}")
        if not within(milliwatts[3], sum(milliwatts[:3])):
            raise Failure(f"{path}:{number} total is not the sum of its parts: {line[:80]}")
        rows.append((fields[0], fields[1], milliwatts))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def macro_figures(report, run, config):
    if config is None:
        config = find_file(Path("signoff") / f"{report['name']}.toml", run)
        if config is None:
            raise Failure(f"no configuration signoff/{report['name']}.toml above {run} or here; name it with --config")
    root = config.resolve().parent.parent
    figures = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise Failure(f"missing file {path}")
        settings = tomllib.loads(path.read_text())
        figures.update(settings.get("power", {}).get("macro_mw", {}))
        included = settings.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(root / name)
    return figures


def block_runs(report, run):
    # A hardened block counts at the top with its own run's power, so that run
    # must be the one whose digest the top's run recorded.
    blocks = {}
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith("report.json"):
            continue
        path = find_file(Path(name), run)
        if path is None:
            raise Failure(f"missing file {name}, the block run that {run} read")
        if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            raise Failure(f"{path} is not the run that {run} read (digest differs)")
        block_report, block_figures = read_report(path.parent)
        blocks[block_report["top"]] = block_figures
    return blocks


def read_netlist(path, design):
    top = None
    masters = {}
    cells = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    clock_nets = set()
    net = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "top":
            top = fields[1]
        elif fields[0] == "cell":
            cells[fields[1]] = fields[2]
        elif fields[0] == "master":
            masters[fields[1]] = (fields[2], fields[3] == "1")
        elif fields[0] == "net":
            net = fields[1]
            if fields[2] == "CLOCK":
                clock_nets.add(net)
        elif fields[0] == "out":
            drivers[net].append(fields[1])
        elif fields[0] == "in":
            loads[net].append(fields[1])
        elif fields[0] == "port":
            (loads if fields[2] == "OUTPUT" else drivers)[net].append(None)
        else:
            raise Failure(f"{path}:{number} does not parse: {line[:80]}")
    if top != design:
        raise Failure(f"{path} holds the design {top}, not {design}")
    return masters, cells, drivers, loads, clock_nets


def dump_netlist(run, work):
    odb = run / "layout" / "final.odb"
    if not odb.is_file():
        raise Failure(f"missing file {odb}")
    script = Path(__file__).with_name("power_units.tcl")
    key = hashlib.sha1(str(odb.resolve()).encode()).hexdigest()[:10]
    netlist = work / f"{run.resolve().name}_{key}.netlist"
    if netlist.is_file() and netlist.stat().st_mtime > max(odb.stat().st_mtime, script.stat().st_mtime):
        return netlist
    work.mkdir(parents=True, exist_ok=True)
    log = netlist.with_suffix(".log")
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_NETLIST=str(netlist))
    with log.open("w") as output:
        result = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", str(script)],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"the netlist of {odb} was not written; see {log}")
    return netlist


def hierarchy_unit(name, level):
    for pattern, unit in level["units"]:
        if re.match(pattern, name):
            return unit
    if "." not in name:
        return level["control"]
    return None


def assign_units(rows, netlist, level, blocks):
    masters, cells, drivers, loads, clock_nets = netlist
    listed = {name: cell for name, cell, _ in rows}
    if listed != cells:
        missing = sorted(set(listed) ^ set(cells))[:3]
        raise Failure(f"the database and instances.tsv list different cells (first {', '.join(missing)})")

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, names in drivers.items():
        for name in names:
            if name is not None:
                outputs[name].append(net)
    for net, names in loads.items():
        for name in names:
            if name is not None:
                inputs[name].append(net)

    # fixed classes first, by master, name and clock nets
    units = {}
    macro_names = [name for name, cell in cells.items()
                   if masters[cell][0] == "BLOCK" and cell not in blocks]
    macro_prefix = tuple(name + "_" for name in macro_names)
    boundary = set()
    for name, cell in cells.items():
        kind, clocked = masters[cell]
        if kind.startswith(FILL_TYPES):
            units[name] = FILL
        elif name.startswith("spare_"):
            units[name] = SPARES
        elif kind == "BLOCK":
            units[name] = BLOCKS if cell in blocks else MACROS
            boundary.add(name)
        elif name.startswith(macro_prefix):
            units[name] = MACROS
        elif clocked:
            boundary.add(name)
            units[name] = CLOCK if cell.startswith("ICG") else hierarchy_unit(name, level)
        elif name.startswith(("clkbuf_", "clknet_")) or any(net in clock_nets for net in outputs[name]):
            units[name] = CLOCK
        elif "." in name:
            units[name] = hierarchy_unit(name, level)

    # A register votes for its own unit. A clock gate votes for the unit named
    # in its path, a macro only as the last resort, and a port or a gate
    # without a path never.
    def vote(name):
        if name == PORT or name not in boundary:
            return None, None
        if units[name] in (BLOCKS, MACROS):
            return "macro", hierarchy_unit(name, level) if "." in name else None
        if units[name] == CLOCK:
            return "register", hierarchy_unit(name, level) if "." in name else None
        if units[name] == SPARES:
            return None, None
        return "register", units[name]

    # flat logic takes the unit of the registers that it drives, else of
    # those that drive it, else of the macros on either side
    logic = [name for name in cells if name not in units]
    walkable = set(logic) | {name for name, unit in units.items()
                             if name not in boundary and unit not in (CLOCK, FILL, SPARES)}
    forward = reach(logic, walkable, outputs, loads)
    backward = reach(logic, walkable, inputs, drivers)
    order = [unit for _, unit in level["units"]] + [level["control"]]
    rules = Counter()
    ballots = (("driven registers", "register", forward), ("driving registers", "register", backward),
               ("driven macros", "macro", forward), ("driving macros", "macro", backward))
    for name in logic:
        units[name] = UNASSIGNED
        for rule, ballot, cone in ballots:
            tally = Counter()
            for endpoint in cone[name]:
                kind, unit = vote(endpoint)
                if kind == ballot and unit:
                    tally[unit] += 1
            if tally:
                units[name] = max(tally, key=lambda unit: (tally[unit], -order.index(unit)))
                rules[rule] += 1
                break
        else:
            if PORT in forward[name] or PORT in backward[name]:
                units[name] = level["control"]
                rules["ports only"] += 1
            else:
                rules["nothing reached"] += 1
    return units, rules


def reach(names, walkable, nets_of, across):
    reached = {}
    for start in names:
        if start in reached:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            neighbours = [member for net in nets_of[name] for member in across[net]]
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                stack.extend((member, False) for member in neighbours
                             if member in walkable and member not in reached and member not in visiting)
                continue
            found = set()
            for member in neighbours:
                if member is None:
                    found.add(PORT)
                elif member in walkable:
                    found |= reached.get(member, set())
                else:
                    found.add(member)
            reached[name] = frozenset(found)
    return reached


def breakdown(run, work, config):
    report, figures = read_report(run)
    rows = read_instances(run)
    top = report.get("top")
    if top not in LEVELS:
        raise Failure(f"{run}: no unit table for the level {top}")
    level = LEVELS[top]
    macro_mw = macro_figures(report, run, config)
    blocks = block_runs(report, run)
    netlist = read_netlist(dump_netlist(run, work), top)
    units, rules = assign_units(rows, netlist, level, blocks)

    table = defaultdict(lambda: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0, "cells": 0})
    totals = {kind: 0.0 for kind in KINDS + ("total",)}
    macro_liberty = 0.0
    fixed = 0.0
    block_power = 0.0
    for name, cell, watts in rows:
        row = table[units[name]]
        row["cells"] += 1
        for kind, value in zip(KINDS, watts):
            row[kind] += value
            totals[kind] += value
        totals["total"] += watts[3]
        if units[name] == MACROS and cell in macro_mw:
            row["fixed"] += macro_mw[cell]
            fixed += macro_mw[cell]
        if units[name] == MACROS:
            macro_liberty += watts[3]
        if cell in blocks:
            block = blocks[cell]
            for kind in KINDS:
                row[kind] += block[f"{kind}_power_mw"]
            row["fixed"] += block["power_mw"] - sum(block[f"{kind}_power_mw"] for kind in KINDS)
            block_power += block["power_mw"]
    for row in table.values():
        row["total"] = sum(row[kind] for kind in KINDS + ("fixed",))

    checks = [
        ("instances internal", totals["internal"], figures["internal_power_mw"]),
        ("instances switching", totals["switching"], figures["switching_power_mw"]),
        ("instances leakage", totals["leakage"], figures["leakage_power_mw"]),
        ("instances, fixed macro figures and blocks", totals["total"] + fixed + block_power, figures["power_mw"]),
        ("clock, sequential, combinational and macro groups",
         sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational", "macro")),
         figures["power_mw"]),
        ("macro Liberty, fixed macro figures and blocks", macro_liberty + fixed + block_power, figures["macro_power_mw"]),
        ("units", sum(row["total"] for row in table.values()), figures["power_mw"]),
    ]
    groups = [
        ("kind", "internal", totals["internal"]),
        ("kind", "switching", totals["switching"]),
        ("kind", "leakage", totals["leakage"]),
        ("kind", "fixed macro figures", fixed),
    ]
    if blocks:
        groups.append(("kind", "engine runs", block_power))
    groups += [
        ("group", "clock network", figures["clock_power_mw"]),
        ("group", "sequential", figures["sequential_power_mw"]),
        ("group", "combinational", figures["combinational_power_mw"]),
        ("group", "macro", figures["macro_power_mw"]),
        ("macro", "SRAM Liberty", macro_liberty),
        ("macro", "SRAM fixed figures", fixed),
    ]
    if blocks:
        groups.append(("macro", "engine runs", block_power))
    groups += [
        ("total", "power", figures["power_mw"]),
        ("total", "logic (power less macro)", figures["power_mw"] - figures["macro_power_mw"]),
    ]
    order = [unit for _, unit in level["units"]] + [level["control"], CLOCK]
    order += [BLOCKS] if blocks else []
    order = list(dict.fromkeys(order + [MACROS, SPARES, FILL, UNASSIGNED]))
    if set(table) - set(order):
        raise Failure(f"cells outside every unit: {sorted(set(table) - set(order))}")
    ordered = [(unit, table[unit]) for unit in order if unit in table or unit != UNASSIGNED]
    return {"run": run, "name": report["name"], "units": ordered, "groups": groups, "checks": checks,
            "power": figures["power_mw"], "clock": (table[CLOCK]["total"], figures["clock_power_mw"]), "rules": rules}


def text_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


def unit_rows(result, before):
    header = ["unit", "internal_mw", "switching_mw", "leakage_mw", "fixed_mw", "total_mw", "share_pct", "cells"]
    if before:
        header += ["before_mw", "difference_mw", "difference_pct"]
        earlier = dict(before["units"])
    rows = [header]
    for unit, row in result["units"] + [("total", total_row(result["units"]))]:
        line = [unit] + [f"{row.get(kind, 0.0):.4f}" for kind in KINDS + ("fixed", "total")]
        line += [f"{100 * row.get('total', 0.0) / result['power']:.2f}", str(row.get("cells", 0))]
        if before:
            old = (total_row(before["units"]) if unit == "total" else earlier.get(unit, {})).get("total", 0.0)
            change = row.get("total", 0.0) - old
            line += [f"{old:.4f}", f"{change:+.4f}", f"{100 * change / old:+.2f}" if old else "-"]
        rows.append(line)
    return rows


def total_row(units):
    total = {kind: sum(row.get(kind, 0.0) for _, row in units) for kind in KINDS + ("fixed", "total")}
    total["cells"] = sum(row.get("cells", 0) for _, row in units)
    return total


def group_rows(result, before):
    header = ["split", "part", "power_mw", "share_pct"]
    if before:
        header += ["before_mw", "difference_mw"]
        earlier = {(split, part): value for split, part, value in before["groups"]}
    rows = [header]
    for split, part, value in result["groups"]:
        line = [split, part, f"{value:.4f}", f"{100 * value / result['power']:.2f}"]
        if before:
            old = earlier.get((split, part))
            line += ["-", "-"] if old is None else [f"{old:.4f}", f"{value - old:+.4f}"]
        rows.append(line)
    return rows


def write_table(path, rows, delimiter):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as output:
        csv.writer(output, delimiter=delimiter, lineterminator="\n").writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit, from its instances and routed database")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/NAME or an --out folder)")
    parser.add_argument("--compare", type=Path, help="an earlier run of the same level, shown as the before column")
    parser.add_argument("--config", type=Path, help="the run's sign-off configuration, if not signoff/NAME.toml")
    parser.add_argument("--work", type=Path, default=Path("build/power/work"), help="folder for the netlist dumps")
    parser.add_argument("--tsv", type=Path, help="unit table as TSV; the group table goes beside it as NAME_groups.tsv")
    parser.add_argument("--csv", type=Path, help="the same as CSV")
    arguments = parser.parse_args()

    try:
        result = breakdown(arguments.run, arguments.work, arguments.config)
        before = breakdown(arguments.compare, arguments.work, None) if arguments.compare else None
    except Failure as failure:
        print(f"POWER FAIL {failure}")
        return 1

    failed = 0
    for item in [result] + ([before] if before else []):
        for label, value, reference in item["checks"]:
            verdict = "agree" if within(value, reference) else "DISAGREE"
            failed += verdict != "agree"
            print(f"{item['name']}: {label} {value:.4f} mW, sign-off {reference:.4f} mW: {verdict}")
        rules = ", ".join(f"{count} by {rule}" for rule, count in item["rules"].items())
        print(f"{item['name']}: flat cells {sum(item['rules'].values())}, {rules}")
        print(f"{item['name']}: clock network unit {item['clock'][0]:.4f} mW, sign-off's clock group {item['clock'][1]:.4f} mW")
    print()

    units = unit_rows(result, before)
    groups = group_rows(result, before)
    title = f"{result['name']} ({result['run']})"
    if before:
        title += f" against {before['name']} ({before['run']})"
    print(title)
    print(text_table(units))
    print()
    print(text_table(groups))

    for path, delimiter in ((arguments.tsv, "\t"), (arguments.csv, ",")):
        if path:
            write_table(path, units, delimiter)
            write_table(path.with_name(f"{path.stem}_groups{path.suffix}"), groups, delimiter)

    if failed:
        print(f"POWER FAIL {failed} sums disagree with sign-off by more than {100 * TOLERANCE:g}%")
        return 1
    unassigned = dict(result["units"]).get(UNASSIGNED, {}).get("cells", 0)
    print(f"POWER PASS {result['name']}: {result['power']:.2f} mW in {len(result['units'])} units"
          + (f", {unassigned} cells reach no register" if unassigned else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

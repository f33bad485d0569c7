#!/usr/bin/env python3

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# specification's macro power at full use, mW, with the clock it was given for
MACRO_POWER = {
    "fakeram7_64x256": (2.5, 900e6, 1),
    "fakeram_256x128": (2.5, 900e6, 1),
    "fakeregfile_64x64": (1.0, 900e6, 2),
    "fakeregfile_32x46": (1.0, 900e6, 2),
}
MACRO_ENABLES = {1: ("ce_in",), 2: ("ren_in", "wen_in")}
MACRO_CLOCKS = {1: "clk", 2: "rclk"}
SUPPLY_VOLTS = 0.7


def fail(message):
    print(f"POWER FAIL {message}")
    sys.exit(1)


# simulation file list, with the cells that connect nothing left out of copies
# of the netlists
def write_files(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    known = set()
    for path in args.models:
        if not Path(path).is_file():
            fail(f"no model file {path}")
        known.update(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(), re.M))
    netlists = []
    for index, path in enumerate(args.netlist):
        if not Path(path).is_file():
            fail(f"no netlist {path}")
        text = Path(path).read_text()
        empty = {master for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(\s*\);\s*$", text, re.M)
                 if master not in known}
        if empty:
            physical = re.compile(rf"^\s*(?:{'|'.join(map(re.escape, sorted(empty)))})\s+\S+\s*\(\s*\);\s*$\n?", re.M)
            text, dropped = physical.subn("", text)
            print(f"power files: {path}: {dropped} cells that connect nothing left out")
        copy = out / f"{index}_{Path(path).name}"
        copy.write_text(text)
        netlists.append(str(copy))
    for path in args.bench:
        if not Path(path).is_file():
            fail(f"no bench file {path}")
    (out / "files.f").write_text("\n".join(args.models + netlists + args.bench) + "\n")


# SAIF scopes and nets
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(.+?)\s*$")
NET = re.compile(r"^\s*\((\S+)\s+(\(T0 .*\))\s*\)\s*$")
FIELD = re.compile(r"\((T[01XZBC]) (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The simulator escapes '$' and '.' in SAIF names, which the timer does not
# take back, so netlist names such as 'q[0]$_DFF_P_' would find no instance.
def fix_saif(args):
    source = Path(args.saif)
    if not source.is_file():
        fail(f"no activity file {source}")
    scope = args.scope.split("/")
    duration = None
    timescale = 1e-12
    stack = []
    clock = None
    toggles = 0
    macros = {}
    masters = {}
    if not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    for master, name in re.findall(r"^\s*(fake\w+)\s+(\S+)\s*\(", Path(args.netlist).read_text(), re.M):
        masters[name.lstrip("\\")] = master
    with source.open() as reader, Path(args.out).open("w") as writer:
        for line in reader:
            stripped = line.strip()
            names = [name for name in stack if name is not None]
            keep = names[:len(scope)] == scope or not stack or (len(stack) == 1 and not stripped.startswith("(INSTANCE"))
            if stripped.startswith("(INSTANCE"):
                line = re.sub(r"\\([$.])", r"\1", line)
                stack.append(unescape(INSTANCE.match(line).group(1)))
                opened = [name for name in stack if name is not None]
                keep = keep or opened == scope[:len(opened)]
            elif stripped in ("(NET", "(PORT") or stripped.startswith("(SAIFILE"):
                stack.append(None)
            elif stripped == ")":
                if stack:
                    closed = stack.pop()
                    names = [name for name in stack if name is not None]
                    keep = keep or (closed is not None and names + [closed] == scope[:len(names) + 1]) or not stack
            elif stripped.startswith("(DURATION"):
                duration = float(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE"):
                value = re.search(r"(\d+)\s*(fs|ps|ns|us)", stripped)
                timescale = int(value.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[value.group(2)]
            elif stack and stack[-1] is None:
                net = NET.match(line)
                path = [name for name in stack if name is not None]
                if net and path[:len(scope)] == scope:
                    fields = dict(FIELD.findall(net.group(2)))
                    name = unescape(net.group(1))
                    inside = path[len(scope):]
                    toggles += int(fields.get("TC", 0))
                    if not inside and name == args.clock:
                        clock = int(fields.get("TC", 0))
                    if inside and ".".join(inside) in masters:
                        macros.setdefault(".".join(inside), {})[name] = fields
            # only the scope and its parents, since the timer takes one design
            if keep:
                writer.write(line)
    if duration is None:
        fail(f"{source} has no duration")
    if stack or clock is None:
        fail(f"{source} has no scope {args.scope} with a net {args.clock}")
    seconds = duration * timescale
    expected = 2 * seconds / (args.period_ns * 1e-9)
    if toggles == 0:
        fail(f"{source} holds no toggles under {args.scope}")
    if abs(clock - expected) > 0.01 * expected:
        fail(f"{args.clock} toggles {clock} times in {seconds * 1e9:.1f} ns, expected {expected:.0f} at {args.period_ns} ns")
    print(f"power activity: {args.scope}, {seconds * 1e9:.1f} ns, {toggles} toggles, {args.clock} at {args.period_ns} ns")

    # macro accesses: the enable's high time over the window, times its clock
    rows = ["instance\tmaster\tclock_mhz\taccesses_per_cycle\tsram_mw"]
    for instance, master in sorted(masters.items()):
        if master not in MACRO_POWER:
            continue
        nets = macros.get(instance)
        if nets is None:
            fail(f"no activity of macro {instance} in {source}")
        figure_mw, figure_hz, ports = MACRO_POWER[master]
        clock_net = nets.get(MACRO_CLOCKS[ports])
        if clock_net is None:
            fail(f"macro {instance} has no clock {MACRO_CLOCKS[ports]} in {source}")
        clock_hz = int(clock_net.get("TC", 0)) / 2 / seconds
        duty = sum(int(nets[pin]["T1"]) for pin in MACRO_ENABLES[ports]) / duration / ports
        energy = figure_mw / figure_hz
        power_mw = energy * duty * clock_hz
        rows.append(f"{instance}\t{master}\t{clock_hz / 1e6:.1f}\t{duty:.4f}\t{power_mw:.4f}")
    Path(args.accesses).write_text("\n".join(rows) + "\n")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


def read_values(path):
    if not Path(path).is_file():
        fail(f"no power result {path}")
    values = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    if values.get("status") != "complete":
        fail(f"{path} is incomplete")
    return values


# one reading: logic from the timer, SRAM from the accesses
def summarize(args):
    typical = read_values(args.typical)
    slow = read_values(args.slow) if args.slow else None
    sram = read_table(args.accesses)
    result = {
        "level": args.level, "grade": args.grade, "load": args.load, "build": args.build,
        "window_ns": float(typical["window_ns"]),
        "logic_mw": float(typical["logic_mw"]),
        "clock_mw": float(typical["clock_mw"]),
        "sequential_mw": float(typical["sequential_mw"]),
        "combinational_mw": float(typical["combinational_mw"]),
        "logic_leakage_tt_mw": float(typical["logic_leakage_mw"]),
        "sram_mw": sum(float(row["sram_mw"]) for row in sram),
        "sram_macros": len(sram),
        "sram_accesses_per_cycle": (sum(float(row["accesses_per_cycle"]) for row in sram) / len(sram)) if sram else 0.0,
    }
    if slow:
        result["logic_leakage_ss_mw"] = float(slow["logic_leakage_mw"])
        result["sram_leakage_ss_mw"] = float(slow["macro_leakage_mw"])
    result["total_mw"] = result["logic_mw"] + result["sram_mw"]
    result["vdd_ma"] = result["total_mw"] / SUPPLY_VOLTS
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"power reading: {args.level} {args.grade} {args.load}: logic {result['logic_mw']:.3f} mW, "
          f"SRAM {result['sram_mw']:.3f} mW")


# the reading against the sign-off run's logic power
def agree(args):
    mine = json.loads(Path(args.reading).read_text())
    if not Path(args.report).is_file():
        fail(f"no sign-off report {args.report}")
    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{args.report} gives no power")
    theirs = figures["power_mw"] - figures["macro_power_mw"]
    difference = (mine["logic_mw"] - theirs) / theirs
    line = (f"{mine['level']} {mine['grade']}: own {mine['logic_mw']:.3f} mW, sign-off {theirs:.3f} mW "
            f"({figures['power_mw']:.3f} less {figures['macro_power_mw']:.3f}), {100 * difference:+.2f}%")
    Path(args.out).write_text(line + "\n")
    if abs(difference) > args.tolerance:
        fail(f"agreement: {line}, beyond {100 * args.tolerance:.0f}%")
    print(f"POWER AGREE {line}")


# Agreement in sign: between two builds of a level, the reading's logic
# power must move the way sign-off's does.
def sign(args):
    readings = []
    for path in (args.before, args.after):
        if not Path(path).is_file():
            fail(f"no reading {path}")
        readings.append(json.loads(Path(path).read_text())["logic_mw"])
    figures = []
    for path in (args.report_before, args.report_after):
        if not Path(path).is_file():
            fail(f"no sign-off report {path}")
        report = json.loads(Path(path).read_text()).get("figures", {})
        if "power_mw" not in report or "macro_power_mw" not in report:
            fail(f"{path} gives no power")
        figures.append(report["power_mw"] - report["macro_power_mw"])
    own = readings[1] - readings[0]
    theirs = figures[1] - figures[0]
    line = (f"{args.name}: own {readings[0]:.3f} -> {readings[1]:.3f} mW ({own:+.3f}), "
            f"sign-off {figures[0]:.3f} -> {figures[1]:.3f} mW ({theirs:+.3f})")
    Path(args.out).write_text(line + "\n")
    if theirs == 0 or own == 0 or (own > 0) != (theirs > 0):
        fail(f"sign: {line}, the two differ in sign")
    print(f"POWER SIGN {line}")


# A copy of a memory's or partition's timing model for the reading, with its
# clock-launched output arcs made combinational. The timer keeps no activity
# on the outputs of a model whose arcs are clock-launched, annotated or set,
# and then none on the cells that they feed up to the next register either:
# at the 1 GHz top that left 1,031 buffers and gates with no power (-0.263 mW).
# The power figures and pins of the model are unchanged.
def write_model(args):
    source = Path(args.lib)
    if not source.is_file():
        fail(f"no timing model {source}")
    text = gzip.open(source, "rt").read() if source.suffix == ".gz" else source.read_text()
    text, changed = re.subn(r"(timing_type\s*:\s*)(rising_edge|falling_edge)(\s*;)", r"\1combinational\3", text)
    if changed == 0:
        fail(f"{source} has no clock-launched arc")
    Path(args.out).write_text(text)
    print(f"power model: {source.name}: {changed} clock-launched arcs made combinational")


# Location of a difference: the reading's instance table against sign-off's,
# cell by cell, split by the fan-out cones of the memories' outputs and, for
# the rest, by unit.
def read_instances(path):
    if not Path(path).is_file():
        fail(f"no instance table {path}")
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} is no instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        try:
            table[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            fail(f"{path}:{number}: unparsed figure")
    return table


def locate(args):
    mine = read_instances(args.own)
    theirs = read_instances(args.signoff)
    cells = {name: cell for name, (cell, _) in list(mine.items()) + list(theirs.items())
             if re.search(r"_ASAP7_75t_[A-Z]+$", cell)}
    missing = [name for name in cells if name not in mine or name not in theirs]
    if len(missing) > args.missing_max * len(cells):
        fail(f"{len(missing)} of {len(cells)} cells are in one table only, e.g. {missing[:3]}")
    cones = {}
    if args.cone:
        lines = Path(args.cone).read_text().splitlines() if Path(args.cone).is_file() else []
        if not lines or not lines[0].startswith("instance\tcell\tmemory"):
            fail(f"no cone table {args.cone}")
        for line in lines[1:]:
            name, _, memory, *_ = line.split("\t")
            cones.setdefault(name, set()).add(memory)
    accesses = {row["instance"]: float(row["accesses_per_cycle"]) for row in read_table(args.accesses)} if args.accesses else {}

    def power(table, name):
        return 1000.0 * table[name][1] if name in table else 0.0

    own_total = sum(power(mine, name) for name in cells)
    their_total = sum(power(theirs, name) for name in cells)
    groups = {}
    for name in cells:
        difference = power(mine, name) - power(theirs, name)
        memories = cones.get(name)
        if memories:
            key = ("memory", " + ".join(sorted(memories)))
        else:
            key = ("unit", name.split(".")[0] if "." in name else "(top)")
        entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += power(mine, name)
        entry[2] += power(theirs, name)
        entry[3] += difference
    total = own_total - their_total
    lines = [f"cells: {len(cells)} ({len(missing)} in one table only)",
             f"own {own_total:.4f} mW, sign-off {their_total:.4f} mW, difference {total:+.4f} mW "
             f"({100 * total / their_total:+.2f}%)", "",
             "group\tcells\town_mw\tsignoff_mw\tdifference_mw\tshare_of_difference\taccesses_per_cycle"]
    for (kind, name), (count, own, sign, difference) in sorted(groups.items(), key=lambda item: item[1][3]):
        use = ""
        if kind == "memory":
            use = " ".join(f"{accesses[memory]:.4f}" if memory in accesses else "-" for memory in name.split(" + "))
        lines.append(f"{kind}: {name}\t{count}\t{own:.4f}\t{sign:.4f}\t{difference:+.4f}\t"
                     f"{100 * difference / total if total else 0:.1f}%\t{use}")
    lines += ["", "largest differences", "instance\tcell\town_mw\tsignoff_mw\tdifference_mw"]
    largest = sorted(cells, key=lambda name: -abs(power(mine, name) - power(theirs, name)))[:args.largest]
    for name in largest:
        lines.append(f"{name}\t{cells[name]}\t{power(mine, name):.5f}\t{power(theirs, name):.5f}\t"
                     f"{power(mine, name) - power(theirs, name):+.5f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    print(f"POWER LOCATED {args.out}")


LOADS = [("workload", "Workload run"), ("stream", "Full load"), ("half", "Half load"), ("idle", "Idle"),
         ("shift", "Scan shift")]

# registers by unit, as named in the flat netlist; logic cells carry no unit
REGISTER_UNITS = {
    "engine": [(r"^g_lane\[\d+\]\.u_lane\.u_(forward|backward)\.", "lane loops"),
               (r"^g_lane\[\d+\]\.u_lane\.u_branch_metric\.", "branch metrics"),
               (r"^g_lane\[\d+\]\.u_lane\.u_combiner\.", "combiner"),
               (r"^g_lane\[\d+\]\.u_lane\.u_level_lookup\.", "level lookup"),
               (r"^g_lane\[\d+\]\.u_lane\.", "lane control"),
               (r"", "engine pins")],
    "demapper": [(r"^u_ingress\.", "ingress"), (r"^u_dispatch\.", "dispatch"), (r"^u_table_store\.", "table store"),
                 (r"^u_egress\.", "egress"), (r"", "control and pins")],
}


def unit_of(level, name, cell):
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clkload")):
        return "clock network"
    if not cell.startswith(("SDF", "DFF")):
        return "other cells"
    for pattern, unit in REGISTER_UNITS[level]:
        if re.search(pattern, name):
            return f"registers, {unit}"
    return "other cells"


def units(args):
    columns = []
    for path in args.tables:
        sums = {}
        for name, (cell, watts) in read_instances(path).items():
            if not re.search(r"_ASAP7_75t_[A-Z]+$", cell):
                continue
            unit = unit_of(args.level, name, cell)
            sums[unit] = sums.get(unit, 0.0) + 1000.0 * watts
        columns.append(sums)
    names = sorted({unit for sums in columns for unit in sums})
    lines = ["unit\t" + "\t".join(args.labels)]
    for unit in names + ["total"]:
        values = [sum(sums.values()) if unit == "total" else sums.get(unit, 0.0) for sums in columns]
        lines.append(unit + "\t" + "\t".join(f"{value:.3f}" for value in values))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def table(args):
    readings = {}
    for path in args.readings:
        reading = json.loads(Path(path).read_text())
        readings[(reading["grade"], reading["level"], reading["load"])] = reading
    reports = {}
    for entry in args.report or []:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"no sign-off report {path}")
        figures = json.loads(Path(path).read_text()).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            fail(f"{path} gives no power")
        reports[name] = figures
    rows = []
    # the derivative's engine is the 1 GHz engine, read in the derivative's top
    names = {("1g", "engine"): "``engine_1g``", ("1g", "demapper"): "``demapper_1g``",
             ("900m", "engine"): "``engine``", ("900m", "demapper"): "``demapper``",
             ("8ch", "engine"): "``engine_1g`` in ``demapper_8ch``", ("8ch", "demapper"): "``demapper_8ch``"}
    for grade in ("1g", "900m", "8ch"):
        for level in ("engine", "demapper"):
            for load, title in LOADS:
                reading = readings.get((grade, level, load))
                if reading is None:
                    continue
                leakage = reading.get("logic_leakage_ss_mw")
                memory_leakage = reading.get("sram_leakage_ss_mw")
                rows.append([
                    names[(grade, level)], title,
                    f"{reading['logic_mw']:.2f}", f"{reading['sram_mw']:.2f}", f"{reading['total_mw']:.2f}",
                    f"{reading['vdd_ma']:.1f}",
                    f"{leakage:.3f}" if leakage is not None else "",
                    f"{memory_leakage:.3f}" if memory_leakage is not None else ""])
    unread = [f"{grade} {level} {load}" for grade, level, load in readings if grade not in ("1g", "900m", "8ch")]
    if not rows or unread:
        fail(f"readings of no known grade: {', '.join(unread) or 'none given'}")
    header = ["Level", "Load", "Logic (mW)", "Memories (mW)", "Total (mW)", "VDD, VSS (mA each)",
              "Logic leakage SS (mW)", "Memory leakage SS (mW)"]
    lines = rst_table(header, rows)
    if reports:
        rows = []
        for name, figures in reports.items():
            rows.append([f"``{name}``", f"{figures['power_mw']:.3f}", f"{figures['macro_power_mw']:.3f}",
                         f"{figures['power_mw'] - figures['macro_power_mw']:.3f}"])
        lines += [""] + rst_table(["Sign-off run", "power_mw", "macro_power_mw", "logic (mW)"], rows)
    agreement = [Path(path).read_text().strip() for path in args.agreement]
    Path(args.out).write_text("\n".join(lines) + "\n\n" + "\n".join(f"- {line}" for line in agreement) + "\n")
    print(Path(args.out).read_text())


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="power reading of a final netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--models", nargs="+", default=[])
    files.add_argument("--netlist", action="append", required=True)
    files.add_argument("--bench", nargs="+", required=True)
    files.add_argument("--out", required=True)

    saif = commands.add_parser("saif")
    saif.add_argument("--saif", required=True)
    saif.add_argument("--scope", required=True, help="instance path with '/', as in the SAIF")
    saif.add_argument("--clock", default="clk")
    saif.add_argument("--period-ns", type=float, required=True)
    saif.add_argument("--netlist", required=True, help="the level's netlist, for its macro instances")
    saif.add_argument("--out", required=True)
    saif.add_argument("--accesses", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--typical", required=True)
    summary.add_argument("--slow")
    summary.add_argument("--accesses", required=True)
    summary.add_argument("--level", required=True)
    summary.add_argument("--grade", required=True)
    summary.add_argument("--load", required=True)
    summary.add_argument("--build", required=True)
    summary.add_argument("--out", required=True)

    agreement = commands.add_parser("agree")
    agreement.add_argument("--reading", required=True)
    agreement.add_argument("--report", required=True)
    agreement.add_argument("--tolerance", type=float, default=0.02)
    agreement.add_argument("--out", required=True)

    signs = commands.add_parser("sign")
    signs.add_argument("--name", required=True)
    signs.add_argument("--before", required=True, help="the reading of the earlier build")
    signs.add_argument("--after", required=True)
    signs.add_argument("--report-before", required=True, help="sign-off's report.json of the earlier build")
    signs.add_argument("--report-after", required=True)
    signs.add_argument("--out", required=True)

    model = commands.add_parser("model")
    model.add_argument("--lib", required=True)
    model.add_argument("--out", required=True)

    where = commands.add_parser("locate")
    where.add_argument("--own", required=True, help="the reading's instance table")
    where.add_argument("--signoff", required=True, help="sign-off's power/instances.tsv of the same build")
    where.add_argument("--cone", help="memories' fan-out cones (scripts/power_cone.tcl)")
    where.add_argument("--accesses", help="the reading's memory accesses")
    where.add_argument("--missing-max", type=float, default=0.001)
    where.add_argument("--largest", type=int, default=20)
    where.add_argument("--out", required=True)

    split = commands.add_parser("units")
    split.add_argument("--level", choices=sorted(REGISTER_UNITS), required=True)
    split.add_argument("--tables", nargs="+", required=True, help="instance tables of readings")
    split.add_argument("--labels", nargs="+", required=True)
    split.add_argument("--out", required=True)

    rst = commands.add_parser("table")
    rst.add_argument("--readings", nargs="+", required=True)
    rst.add_argument("--agreement", nargs="*", default=[])
    rst.add_argument("--report", nargs="*", help="NAME=report.json of a whole sign-off run")
    rst.add_argument("--out", required=True)

    args = parser.parse_args()
    {"files": write_files, "saif": fix_saif, "summary": summarize, "agree": agree, "sign": sign, "model": write_model, "locate": locate,
     "table": table, "units": units}[args.command](args)


if __name__ == "__main__":
    main()

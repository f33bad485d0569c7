#!/usr/bin/env python3
import json
import math
import re
import sys
from pathlib import Path


def move_engine(source, target, engine, channel_um, width_um):
    """Move one engine east so that the channel to its western neighbour is channel_um wide."""
    placed = re.compile(r"^(\s*- (\S+) engine \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
    lines = open(source).read().split("\n")
    at = {}
    for line in lines:
        match = placed.match(line)
        if match:
            at[match.group(2)] = int(match.group(3))
    west = f"u_engine_{int(engine[-1]) - 1}"
    x = at[west] + round((width_um + channel_um) * 1000)
    with open(target, "w") as out:
        for line in lines[:-1]:
            match = placed.match(line)
            if match and match.group(2) == engine:
                line = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}"
            out.write(line + "\n")


def slvt_swap(source, target, share):
    """Swap every nth LVT logic cell for its SLVT twin."""
    step = round(1 / share)
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        if count % step:
            return match.group(0)
        return f"{match.group(1)}_ASAP7_75t_SL "

    cell = re.compile(r"^(\s*(?!FILLER|DECAP|TAPCELL)[A-Za-z0-9]+)_ASAP7_75t_L ")
    with open(source) as text, open(target, "w") as out:
        for line in text:
            out.write(cell.sub(swap, line))


def drop_nets(source, target, count):
    """Leave out the parasitics of the first count nets of a SPEF."""
    dropped = 0
    skipping = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("*D_NET") and dropped < count:
                dropped += 1
                skipping = True
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False


def raise_drop(source, target, level, rail, total, suffix=""):
    """Copy both levels' sign-off reports, with one level's drop on one rail raised until the rail's total is total percent.
    The reports are those of the configurations named by the level and the grade's suffix."""
    reports = {name: json.loads((Path(source) / (name + suffix) / "report.json").read_text()) for name in ("engine", "demapper")}
    drop = re.compile(r"^\s*(\d+(?:\.\d*)?) %")

    def items(name):
        return [item for item in reports[name]["checks"]["ir"]["items"] if item["name"] == f"drop/{rail}"]

    others = sum(float(drop.match(item["text"]).group(1)) for name in reports if name != level for item in items(name))
    for item in items(level):
        item["text"] = drop.sub(f"{total - others:.4f} %", item["text"])
    for name, report in reports.items():
        out = Path(target) / (name + suffix)
        out.mkdir(parents=True, exist_ok=True)
        (out / "report.json").write_text(json.dumps(report, indent=1))


def raise_power(source, target, level, added_mw, suffix=""):
    """Copy both levels' sign-off reports, with added_mw more power in one level's logic."""
    for name in ("engine", "demapper"):
        report = json.loads((Path(source) / (name + suffix) / "report.json").read_text())
        if name == level:
            report["figures"]["power_mw"] += added_mw
        (Path(target) / (name + suffix)).mkdir(parents=True, exist_ok=True)
        (Path(target) / (name + suffix) / "report.json").write_text(json.dumps(report))


def lower_setup(source, target, configuration, slack_ns, *others):
    """Copy the sign-off reports of the named configurations, with one's setup slack at SS set to slack_ns."""
    for name in (configuration,) + others:
        report = json.loads((Path(source) / name / "report.json").read_text())
        if name == configuration:
            report["figures"]["setup_slack_func_SS_ns"] = slack_ns
        (Path(target) / name).mkdir(parents=True, exist_ok=True)
        (Path(target) / name / "report.json").write_text(json.dumps(report))


def raise_reading(source, target, load, level, added_mw):
    """Copy the 1 GHz idle and full-load readings, with added_mw more logic power in one; a negative
    amount leaves that reading out."""
    for name in ("idle", "stream"):
        for part in ("engine", "demapper"):
            path = Path(source) / "1g" / name / f"{part}.json"
            if not path.is_file():
                sys.exit(f"no reading {path}")
            values = json.loads(path.read_text())
            if (name, part) == (load, level):
                if added_mw < 0:
                    continue
                values["logic_mw"] += added_mw
            (Path(target) / "1g" / name).mkdir(parents=True, exist_ok=True)
            (Path(target) / "1g" / name / f"{part}.json").write_text(json.dumps(values))


def late_engine(source, target, level, late_ps):
    """Copy the flat clock arrivals, with one level's port registers clocked late_ps later."""
    out = Path(target)
    out.mkdir(parents=True, exist_ok=True)
    for path in Path(source).glob("clock_arrival.*.tsv"):
        lines = path.read_text().split("\n")
        header = lines[0].split("\t")
        column = header.index("arrival_ps")
        rows = [lines[0]]
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) == len(header) and fields[header.index("level")] == level:
                fields[column] = f"{float(fields[column]) + late_ps:.1f}"
            rows.append("\t".join(fields))
        (out / path.name).write_text("\n".join(rows))


def spare_lines(lines, cluster):
    spare = re.compile(rf"^\s*- (spare_{cluster}_\d+) (\S+) ")
    return [(number, match.group(1), match.group(2)) for number, line in enumerate(lines)
            for match in [spare.match(line)] if match]


def cut_connections(lines, names):
    token = re.compile(r"\( (?:" + "|".join(re.escape(name) for name in names) + r") \S+ \) ?")
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and "(" in line:
            lines[number] = token.sub("", line)


def short_cluster(source, target, mix, cluster):
    """Take out of one lane cluster the spares of its first type in the mix until one is missing."""
    lines = open(source).read().split("\n")
    cones = {}
    for line in open(mix):
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and fields[0] != "type" and len(fields) > 2 and int(fields[1]) > 0:
            cones[fields[0]] = int(fields[1])
    master = sorted(cones)[0]
    found = [(number, name) for number, name, cell in spare_lines(lines, cluster) if cell == master]
    extra = len(found) - math.ceil(1.5 * cones[master]) + 1
    if extra < 1:
        sys.exit(f"{source}: {cluster} is already short of {master}")
    taken = found[-extra:]
    cut_connections(lines, [name for _, name in taken])
    for number, _ in reversed(taken):
        del lines[number]
    open(target, "w").write("\n".join(lines))
    print(f"{cluster}: {extra} of {len(found)} {master} taken out")


def untie_spare(source, target, cluster):
    """Move the first input of one spare from its tie net onto the first other net."""
    lines = open(source).read().split("\n")
    names = {name for _, name, cell in spare_lines(lines, cluster) if not cell.startswith("SDF")}
    tie_net = re.compile(rf"^\s*- spare_{cluster}_tie\d+_net ")
    inside = False
    moved = other = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and moved is None and tie_net.match(line):
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst in names:
                    moved = f"( {inst} {pin} )"
                    lines[number] = line.replace(moved + " ", "", 1)
                    break
        elif inside and other is None and re.match(r"^\s*- (?!spare_)\S+ \(", line):
            other = number
    if moved is None or other is None:
        sys.exit(f"{source}: no tied spare input in {cluster}")
    net = lines[other].split()[1]
    lines[other] = lines[other].replace(f"- {net} ", f"- {net} {moved} ", 1)
    open(target, "w").write("\n".join(lines))
    print(f"{moved} moved onto {net}")


def crowd(source, target, master, count=1):
    """Add count copies of a macro to the components."""
    lines = open(source).read().split("\n")
    end = next(number for number, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    names = ["fault_crowd"] if count == 1 else [f"fault_crowd_{index}" for index in range(count)]
    lines[end:end] = [f"    - {name} {master} + FIXED ( 0 0 ) N ;" for name in names]
    start = next(number for number, line in enumerate(lines) if line.startswith("COMPONENTS "))
    lines[start] = f"COMPONENTS {int(lines[start].split()[1]) + count} ;"
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    kind = sys.argv[1]
    if kind == "move":
        move_engine(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), float(sys.argv[6]))
    elif kind == "slvt":
        slvt_swap(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    elif kind == "drop":
        raise_drop(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]), *sys.argv[7:8])
    elif kind == "power":
        raise_power(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), *sys.argv[6:7])
    elif kind == "setup":
        lower_setup(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), *sys.argv[6:])
    elif kind == "reading":
        raise_reading(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]))
    elif kind == "late":
        late_engine(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif kind == "unannotated":
        drop_nets(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    elif kind == "short":
        short_cluster(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    elif kind == "untie":
        untie_spare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif kind == "crowd":
        crowd(sys.argv[2], sys.argv[3], sys.argv[4], *(int(count) for count in sys.argv[5:6]))
    else:
        sys.exit(f"unknown fault {kind}")

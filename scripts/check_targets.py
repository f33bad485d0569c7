#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import spares

# engine utilization: the 54% target of each partition (the requirements),
# held below 54.5%, which rounds to it
UTILIZATION_TARGET = 54.0
UTILIZATION_MAX = 54.5
SLVT_MAX = 35.0
CHANNEL_MAX_UM = 10.0
IR_DROP_SHARE = 1.5
IR_DROP_MAX = 3.0
# port-register skew across the levels at 900 MHz (the specification, Timing
# targets and budgets); --skew-max gives another grade's
SKEW_MAX_PS = 100.0
# sign-off configurations of the levels, by --configurations
CONFIGURATIONS = {"engine": "engine", "demapper": "demapper"}
RAILS = ("VDD", "VSS")
TOP_LAYERS = {"engine": 5, "demapper": 7}
PAIRS = [("u_engine_0", "u_engine_1"), ("u_engine_2", "u_engine_3")]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# power of the 1 GHz grade: release 1.2's whole runs (35c241c), by --power
POWER_BEFORE_1G = {"engine_power": 68.0881, "engine_logic": 68.0881 - 56.5473,
                   "top_power": 318.1048, "top_logic": 318.1048 - 305.9704}
POWER_CUT = 0.05
# idle and full-load power of the 1 GHz grade by the own reading, and sign-off's
# logic power of release 1.3's record (the architecture notes, Idle power at 1 GHz)
IDLE_ENGINE_MAX_MW = 3.45
IDLE_BLOCK_MAX_MW = 25.0
FULL_MAX_MW = {"engine": 18.40, "demapper": 21.10}
SIGNOFF_LOGIC_13 = {"engine": 11.186, "demapper": 12.107}
# ctrl_clk may reach its pin this much after or before clk at 1 GHz (the same notes)
CTRL_CLK_WINDOW_PS = 20.0
POWER_SETUP_MIN_PS = 50.0
POWER_ROUNDING = 0.001

failures = []


def result(target, measured, passed, reason=""):
    mark = "pass" if passed else "FAIL"
    print(f"{mark}  {target:<44} {measured}")
    if not passed:
        failures.append(target)
        if reason:
            print(f"      {reason}")


def cannot_run(target, reason):
    result(target, "not measured", False, reason)


def opened(path):
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with opened(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


class Def:
    """The parts of a DEF that the targets need: outline, rows, instances, pins and wire layers."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.wire_layers = {}
        section = None
        pin = None
        with opened(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "UNITS":
                    self.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = [number / self.units for number in numbers[:4]]
                elif head == "ROW":
                    self.row(words)
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                elif head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and head == "-":
                    self.component(words)
                elif section == "PINS":
                    pin = self.pin_line(words, pin)
                elif section in ("NETS", "SPECIALNETS"):
                    self.wires(section, words)

    def row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]) / self.units, float(words[12]) / self.units
        self.rows.append((x, y, x + max(count_x, 1) * step_x, y + max(count_y, 1) * step_y))

    def component(self, words):
        placed = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                placed = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units, words[at + 5])
        self.components[words[1]] = (words[2], placed)

    def pin_line(self, words, pin):
        if words[0] == "-":
            pin = {"name": words[1], "boxes": [], "at": None, "use": "SIGNAL"}
            self.pins[words[1]] = pin
        if pin is None:
            return None
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            numbers = [float(word) / self.units for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
            pin["boxes"].append((words[at + 1], numbers[:4]))
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                pin["at"] = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units, words[at + 5])
        return pin

    def wires(self, section, words):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and re.fullmatch(r"M\d+", words[index + 1]):
                layers = self.wire_layers.setdefault(section, {})
                layers[words[index + 1]] = layers.get(words[index + 1], 0) + 1

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def pin_boxes(self, pin):
        x, y, orientation = pin["at"]
        for layer, (x0, y0, x1, y1) in pin["boxes"]:
            corners = [transform(px, py, orientation) for px, py in ((x0, y0), (x1, y1))]
            xs = [corner[0] + x for corner in corners]
            ys = [corner[1] + y for corner in corners]
            yield layer, (min(xs), min(ys), max(xs), max(ys))


def transform(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def netlist_cells(path):
    """Standard cells of a flat netlist by instance, without fill, decap and tap cells."""
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_\[\]\.]*)\s*\(")
    with opened(path) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell = match.group(1)
            if cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) and not PHYSICAL.match(cell):
                cells[match.group(2)] = cell
    return cells


def utilization(engine, sizes, with_spares=False):
    target = "engine utilization (cells and macros / core)"
    cell_area = macro_area = spare_area = 0.0
    for name, (master, placed) in engine.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            cannot_run(target, f"no LEF size for {master} ({name})")
            return
        if master.startswith("fake"):
            macro_area += sizes[master]
        else:
            cell_area += sizes[master]
        if name.startswith("spare_"):
            spare_area += sizes[master]
    x0, y0, x1, y1 = engine.core()
    core_area = (x1 - x0) * (y1 - y0)
    share = 100.0 * (cell_area + macro_area) / core_area
    measured = (f"{share:.2f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over {core_area:.0f} um2); "
                f"target {UTILIZATION_TARGET:.0f}%, below {UTILIZATION_MAX:g}%")
    if with_spares:
        measured += f"; spares {spare_area:.0f} um2, {100.0 * spare_area / core_area:.2f} points"
    reason = (f"{cell_area + macro_area - UTILIZATION_TARGET / 100 * core_area:.0f} um2 of cells and macros over the "
              f"{UTILIZATION_TARGET:.0f}% that the core was sized for, at or past the {UTILIZATION_MAX:g}% bound")
    result(target, measured, share < UTILIZATION_MAX, reason)


def slvt(top_netlist, engine_netlist, engines):
    counts = {}
    for level, path in (("engine", engine_netlist), ("demapper", top_netlist)):
        cells = netlist_cells(path).values()
        counts[level] = (sum(cell.endswith("_SL") for cell in cells), len(cells))
    slvt_all = counts["demapper"][0] + engines * counts["engine"][0]
    total = counts["demapper"][1] + engines * counts["engine"][1]
    counts[f"overall, {engines} engines"] = (slvt_all, total)
    for level, (slow, every) in counts.items():
        share = 100.0 * slow / every if every else 100.0
        result(f"SLVT share, {level}", f"{share:.1f}% ({slow} of {every} cells), at most {SLVT_MAX:.0f}%",
               every > 0 and share <= SLVT_MAX, "no cells read" if not every else "")


def channels(top, engine, pairs):
    width = engine.die[2] - engine.die[0]
    if not pairs:
        print("note  no partitions stand side by side, so no channel between them is measured")
    for west, east in pairs:
        target = f"channel {west} to {east}"
        if west not in top.components or east not in top.components:
            cannot_run(target, f"{west} or {east} is not in {top.path}")
            continue
        (_, west_at), (_, east_at) = top.components[west], top.components[east]
        gap = east_at[0] - (west_at[0] + width)
        result(target, f"{gap:.2f} um, at most {CHANNEL_MAX_UM:.0f} um", 0 <= gap <= CHANNEL_MAX_UM,
               f"{west} at x {west_at[0]:.3f} um and {east} at x {east_at[0]:.3f} um, partitions {width:.2f} um wide")


def pin_sides(top):
    x0, y0, x1, y1 = top.die
    third = (x1 - x0) / 3
    rules = [("ingress pins on the north edge, middle third", "s_axis_", lambda box: box[3] >= y1 and middle(box)),
             ("egress pins on the south edge, middle third", "m_axis_", lambda box: box[1] <= y0 and middle(box)),
             ("control, clock, reset and scan pins on the west edge", "", lambda box: box[0] <= x0)]

    def middle(box):
        return box[0] >= x0 + third and box[2] <= x1 - third

    for target, prefix, rule in rules:
        checked, wrong = 0, []
        for name, pin in top.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if prefix and not name.startswith(prefix):
                continue
            if not prefix and name.startswith(("s_axis_", "m_axis_")):
                continue
            checked += 1
            if pin["at"] is None or not all(rule(box) for _, box in top.pin_boxes(pin)):
                wrong.append(name)
        result(target, f"{checked - len(wrong)} of {checked} pins", checked > 0 and not wrong,
               "no pins found" if not checked else f"not there: {' '.join(wrong[:8])}" + " ..." * (len(wrong) > 8))


def layers(level, layout):
    top_layer = TOP_LAYERS[level]
    used = {}
    for section in layout.wire_layers.values():
        for layer, count in section.items():
            used[layer] = used.get(layer, 0) + count
    for pin in layout.pins.values():
        for layer, _ in pin["boxes"]:
            used[layer] = used.get(layer, 0)
    signal = sorted(layout.wire_layers.get("NETS", {}), key=lambda layer: int(layer[1:]))
    above = sorted(layer for layer in used if int(layer[1:]) > top_layer)
    result(f"routing layers, {level}", f"signal wires on {' '.join(signal) or 'none'}, at most M{top_layer}",
           bool(signal) and not above,
           "no routed signal wires" if not signal else f"wires or pins on {' '.join(above)}")


def rail_drops(signoff_dir, level):
    """Each rail's static drop in percent, from the items of the level's last whole sign-off run."""
    path = Path(signoff_dir) / CONFIGURATIONS[level] / "report.json"
    if not path.is_file():
        return None, f"no sign-off report {path}"
    report = json.loads(path.read_text())
    if report.get("not_run") or report.get("early"):
        return None, (f"the last sign-off run of {level} was not whole ({report.get('verdict')}, "
                      f"not run: {', '.join(report.get('not_run') or ['early'])})")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*(\d+(?:\.\d*)?) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        return None, f"{path} gives no drop for {' '.join(missing)}"
    return drops, ""


def ir_drop(signoff_dir):
    levels = {}
    for level in ("engine", "demapper"):
        drops, reason = rail_drops(signoff_dir, level)
        for rail in RAILS:
            target = f"IR drop, {level} {rail}"
            if drops is None:
                cannot_run(target, reason)
            else:
                result(target, f"{drops[rail]:.2f}%, at most {IR_DROP_SHARE:g}%", drops[rail] <= IR_DROP_SHARE)
        levels[level] = drops
    for rail in RAILS:
        target = f"IR drop, {rail}, engine and top"
        if None in levels.values():
            cannot_run(target, "a level's drop was not measured")
            continue
        engine, top = levels["engine"][rail], levels["demapper"][rail]
        result(target, f"{engine:.2f}% + {top:.2f}% = {engine + top:.2f}%, at most {IR_DROP_MAX:g}%",
               engine + top <= IR_DROP_MAX)


def whole_report(signoff_dir, level):
    path = Path(signoff_dir) / CONFIGURATIONS[level] / "report.json"
    if not path.is_file():
        return None, f"no sign-off report {path}"
    report = json.loads(path.read_text())
    if report.get("not_run") or report.get("early"):
        return None, f"the last sign-off run of {level} was not whole ({report.get('verdict')})"
    return report.get("figures", {}), ""


def power(signoff_dir, before, logic=True):
    """Logic power (power_mw less macro_power_mw) and setup at SS of both levels against release 1.2."""
    figures = {}
    for level in ("engine", "demapper"):
        values, reason = whole_report(signoff_dir, level)
        names = ("power_mw", "macro_power_mw", "setup_slack_func_SS_ns")
        if values is not None and any(name not in values for name in names):
            values, reason = None, f"the report of {level} gives no {' or '.join(n for n in names if n not in values)}"
        figures[level] = values
        if values is None:
            for target in (f"logic power, {level}", f"setup at SS, {level}"):
                cannot_run(target, reason)
            continue
        slack = values["setup_slack_func_SS_ns"] * 1000
        result(f"setup at SS, {level}", f"{slack:+.1f} ps, at least +{POWER_SETUP_MIN_PS:g} ps",
               slack >= POWER_SETUP_MIN_PS)
    if not logic:
        return
    engine, top = figures["engine"], figures["demapper"]
    if engine is not None:
        logic = engine["power_mw"] - engine["macro_power_mw"]
        bound = before["engine_logic"] * (1 - POWER_CUT)
        result("logic power, engine", f"{logic:.3f} mW, at most {bound:.3f} mW "
               f"({POWER_CUT:.0%} below {before['engine_logic']:.3f})", logic <= bound)
    if top is not None:
        logic = top["power_mw"] - top["macro_power_mw"]
        result("logic power, demapper", f"{logic:.3f} mW, at most {before['top_logic']:.3f} mW",
               logic <= before["top_logic"] + POWER_ROUNDING)
    target = "power saving, demapper against four engines"
    if engine is None or top is None:
        cannot_run(target, "a level's power was not measured")
        return
    engine_saving = before["engine_power"] - engine["power_mw"]
    top_saving = before["top_power"] - top["power_mw"]
    result(target, f"{top_saving:.3f} mW against 4 x {engine_saving:.3f} mW",
           engine_saving > 0 and top_saving >= 4 * engine_saving)


def reading(directory, load, level):
    path = Path(directory) / "1g" / load / f"{level}.json"
    if not path.is_file():
        return None, f"no own reading {path}"
    values = json.loads(path.read_text())
    if not isinstance(values.get("logic_mw"), (int, float)):
        return None, f"{path} gives no logic_mw"
    return values["logic_mw"], ""


def idle_power(signoff_dir, reading_dir):
    """Own reading at idle and full load, and sign-off's logic power against release 1.3."""
    idle = {}
    for level in ("engine", "demapper"):
        idle[level], reason = reading(reading_dir, "idle", level)
        if idle[level] is None:
            cannot_run(f"idle logic power, {level}", reason)
    if idle["engine"] is not None:
        result("idle logic power, engine", f"{idle['engine']:.3f} mW, at most {IDLE_ENGINE_MAX_MW:.2f} mW",
               idle["engine"] <= IDLE_ENGINE_MAX_MW)
    if idle["engine"] is not None and idle["demapper"] is not None:
        block = idle["demapper"] + 4 * idle["engine"]
        result("idle logic power, block", f"{block:.3f} mW ({idle['demapper']:.3f} + 4 x {idle['engine']:.3f}), "
               f"at most {IDLE_BLOCK_MAX_MW:.1f} mW", block <= IDLE_BLOCK_MAX_MW)
    else:
        cannot_run("idle logic power, block", "a level's idle reading is missing")
    for level, bound in FULL_MAX_MW.items():
        full, reason = reading(reading_dir, "stream", level)
        if full is None:
            cannot_run(f"full-load logic power, {level}", reason)
            continue
        result(f"full-load logic power, {level}", f"{full:.3f} mW, at most {bound:.2f} mW", full <= bound)
    for level, bound in SIGNOFF_LOGIC_13.items():
        values, reason = whole_report(signoff_dir, level)
        if values is not None and not all(name in values for name in ("power_mw", "macro_power_mw")):
            values, reason = None, f"the report of {level} gives no power_mw or macro_power_mw"
        if values is None:
            cannot_run(f"sign-off logic power, {level}", reason)
            continue
        logic = values["power_mw"] - values["macro_power_mw"]
        result(f"sign-off logic power, {level}", f"{logic:.3f} mW, at most {bound:.3f} mW (release 1.3)",
               logic <= bound + POWER_ROUNDING)


def crossing_window(logs):
    """Hold slack of the crossings between clk and ctrl_clk in the hand-off read-back, at each corner."""
    pattern = re.compile(r"^crossing (\S+) to (\S+): worst slack min (-?[0-9.]+) ps$")
    sides = {("clk", "ctrl_clk"): "late", ("ctrl_clk", "clk"): "early"}
    for path in logs:
        name = Path(path).name
        if not Path(path).is_file():
            for side in sides.values():
                cannot_run(f"ctrl_clk {side}, {name}", f"no read-back log {path}")
            continue
        found = {}
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match and (match.group(1), match.group(2)) in sides:
                found[sides[(match.group(1), match.group(2))]] = float(match.group(3))
        for side in sides.values():
            if side not in found:
                cannot_run(f"ctrl_clk {side}, {name}", f"{path} gives no hold slack for the crossing")
                continue
            result(f"ctrl_clk {side}, {name}", f"{found[side]:.1f} ps allowed, at least {CTRL_CLK_WINDOW_PS:g} ps",
                   found[side] >= CTRL_CLK_WINDOW_PS)


def clock_arrival(flat_dir, sessions, skew_max, engines):
    for session in sessions:
        target = f"clock arrival at port registers, {session}"
        path = Path(flat_dir) / f"clock_arrival.{session}.tsv"
        if not path.is_file():
            cannot_run(target, f"no flat timing result {path}")
            continue
        levels = {}
        with open(path) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                levels.setdefault(row["level"], []).append(float(row["arrival_ps"]))
        if "demapper" not in levels or sum(level.startswith("u_engine_") for level in levels) != engines:
            cannot_run(target, f"{path} lacks the top's or an engine's port registers")
            continue
        every = [time for times in levels.values() for time in times]
        skew = max(every) - min(every)
        result(target, f"{len(every)} registers, skew across the levels {skew:.1f} ps, at most {skew_max:g} ps",
               skew <= skew_max)
        for level, times in sorted(levels.items()):
            print(f"      {level:<11} {len(times):4d} registers  insertion min {min(times):6.1f}  "
                  f"mean {sum(times) / len(times):6.1f}  max {max(times):6.1f} ps  skew {max(times) - min(times):5.1f} ps")


def top_spare_density(top, found):
    """Spares per thousand of the top's own cells: no macro, partition, physical, spare or tie cell."""
    own = sum(1 for name, (master, _) in top.components.items()
              if not name.startswith("spare_") and not PHYSICAL.match(master)
              and master not in ("engine", "fakeram_256x128"))
    return 1000.0 * len(found.cells) / own if own else None, len(found.cells), own


def by_type(counts):
    return "  ".join(f"{spares.short(master)} {count}" for master, count in sorted(counts.items()))


def spare_cells(engine, top, mix):
    for level, found in (("engine", engine), ("top", top)):
        result(f"spare names, {level}", f"{len(found.cells)} spares and {len(found.ties)} tie cells, "
               f"{len(found.misnamed)} off the naming, cluster or type rules", not found.misnamed, spares.listed(found.misnamed))

    for cluster in spares.LANE_CLUSTERS:
        counts = Counter(master for where, master in engine.cells.values() if where == cluster)
        missing = []
        for master, (cone, _) in sorted(mix.items()):
            needed = math.ceil(1.5 * cone)
            if counts[master] < needed:
                missing.append(f"{spares.short(master)} {counts[master]} of {needed}")
        measured = (f"{sum(counts.values())} cells, short: {', '.join(missing)}" if missing else
                    f"{sum(counts.values())} cells, each of {len(mix)} types at least 1.5 x the cone")
        result(f"spares, {cluster} cluster", measured, not missing)

    reserve = Counter(master for where, master in engine.cells.values() if where.startswith(spares.GRID))
    groups = {where for where, _ in engine.cells.values() if where.startswith(spares.GRID)}
    lacking = [what for what, present in (("grid groups", groups), ("buffers", reserve[spares.BUFFER]),
                                          ("spare flops", reserve[spares.FLOP])) if not present]
    total = sum(reserve.values())
    result("spares, engine general reserve",
           f"{total} cells in {len(groups)} grid groups, {reserve[spares.BUFFER]} buffers, {reserve[spares.FLOP]} flops",
           not lacking, f"no {' and no '.join(lacking)}")
    if reserve:
        print(f"      {by_type(reserve)}")

    regions = Counter()
    for where, _ in top.cells.values():
        regions[where.rstrip("0123456789")] += 1
    empty = [region for region in spares.TOP_REGIONS if not regions[region]]
    top_total = sum(regions.values())
    measured = (", ".join(f"{region} {regions[region]}" for region in spares.TOP_REGIONS)
                + f"; {top_total} cells, engine reserve {total}")
    reason = f"no spares in {' '.join(empty)}" if empty else "the top's reserve must be smaller than the engine's"
    result("spares, top reserve by region", measured, not empty and top_total < total, reason)

    for level, found in (("engine", engine), ("top", top)):
        untied = found.untied()
        result(f"spares tied, {level}", f"{len(found.cells)} spares, {len(untied)} not on their own cluster's tie cells",
               found.cells and not untied, spares.listed(untied) if untied else "no spares")

    for level, found in (("engine", engine), ("top", top)):
        flops, faults = found.flop_faults()
        result(f"spare flops on the clock tree and in a chain, {level}",
               f"{len(flops)} flops, {len(faults)} not", not faults, spares.listed(faults, 3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--sessions", default="func.slow func.fast")
    parser.add_argument("--configurations", nargs=2, default=["engine", "demapper"],
                        help="sign-off configurations of the engine and the top, whose reports give the drops")
    parser.add_argument("--skew-max", type=float, default=SKEW_MAX_PS)
    parser.add_argument("--spares", help="spare mix table; checks the spare cells of both levels")
    parser.add_argument("--power", action="store_true",
                        help="logic power and setup of the 1 GHz grade against release 1.2")
    parser.add_argument("--window", nargs="+", help="hand-off read-back logs of the top; the ctrl_clk window at each corner")
    parser.add_argument("--reading", help="own power reading folder; idle and full-load targets of the 1 GHz grade")
    parser.add_argument("--engine-pairs", default=" ".join(f"{west}:{east}" for west, east in PAIRS),
                        help="engines that stand side by side across a channel, as WEST:EAST, or none")
    parser.add_argument("--setup", action="store_true", help="setup at SS of both levels, without the power targets")
    parser.add_argument("--top-spare-density", type=float,
                        help="least spares per thousand of the top's own cells; needs --spares")
    args = parser.parse_args()
    pairs = [tuple(pair.split(":")) for pair in args.engine_pairs.split()] if args.engine_pairs != "none" else []
    CONFIGURATIONS.update(zip(("engine", "demapper"), args.configurations))

    lefs = [f"{args.platform}/lef/{name}.lef" for name in ("asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
            "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46", "fakeram_256x128")]
    try:
        sizes = lef_sizes(lefs)
        engine = Def(args.engine_def)
        top = Def(args.top_def)
        for netlist in (args.engine_netlist, args.top_netlist):
            opened(netlist).close()
        if args.spares:
            mix = spares.read_mix(args.spares)
            pins = spares.cell_pins(lefs[:2])
            engine_spares = spares.Spares(spares.Connectivity(args.engine_def), pins, spares.engine_cluster)
            top_spares = spares.Spares(spares.Connectivity(args.top_def), pins, spares.top_cluster)
    except FileNotFoundError as missing:
        print(f"FAIL  missing file {missing}")
        print("TARGETS FAIL: a check could not run")
        return 1
    except ValueError as error:
        print(f"FAIL  spare mix not read: {error}")
        print("TARGETS FAIL: a check could not run")
        return 1
    engines = sum(master == "engine" for master, _ in top.components.values())

    utilization(engine, sizes, bool(args.spares))
    if args.spares:
        spare_cells(engine_spares, top_spares, mix)
    slvt(args.top_netlist, args.engine_netlist, engines)
    channels(top, engine, pairs)
    pin_sides(top)
    layers("engine", engine)
    layers("demapper", top)
    ir_drop(args.signoff)
    clock_arrival(args.flat, args.sessions.split(), args.skew_max, engines)
    if args.top_spare_density is not None:
        target = "spares, top reserve density"
        if not args.spares:
            cannot_run(target, "--top-spare-density needs --spares")
        else:
            density, count, own = top_spare_density(top, top_spares)
            if density is None:
                cannot_run(target, f"no cells of the top's own in {args.top_def}")
            else:
                result(target, f"{count} spares for {own} cells, {density:.2f} per thousand, "
                       f"at least {args.top_spare_density:.2f}", density >= args.top_spare_density)
    if args.power or args.setup:
        power(args.signoff, POWER_BEFORE_1G, logic=args.power)
    if args.reading:
        idle_power(args.signoff, args.reading)
    if args.window:
        crossing_window(args.window)

    if failures:
        print(f"TARGETS FAIL: {len(failures)} of the targets missed or not measured")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

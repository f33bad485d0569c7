#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

import spares

GATES_PLANNED = 120
GATES_MAX = 180
MOVED_MAX = 400
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACED = re.compile(r"^- (\S+) (\S+)(?: .*?)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

failures = []


def result(target, measured, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'}  {target:<40} {measured}")
    if not passed:
        failures.append(target)
        if detail:
            print(f"      {detail}")


def statements(path, section):
    """Each statement of a DEF section, from its '- ' to its ';', as one line."""
    inside = False
    words = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith(f"{section} ")
                continue
            if line.startswith(f"END {section}"):
                return
            stripped = line.strip()
            if stripped.startswith("- "):
                words = [stripped]
            elif words:
                # routing carries nothing that the targets read
                if not stripped.startswith(("+ ROUTED", "NEW ", "+ FIXED", "+ COVER")):
                    words.append(stripped)
            if words and stripped.endswith(";"):
                yield " ".join(words)
                words = []
    raise ValueError(f"{path}: no complete {section} section")


class Layout:
    def __init__(self, path):
        if not Path(path).is_file():
            raise FileNotFoundError(path)
        self.cells = {}
        for statement in statements(path, "COMPONENTS"):
            match = PLACED.match(statement)
            if not match:
                raise ValueError(f"{path}: unplaced component: {statement[:120]}")
            name, master, status, x, y, orient = match.groups()
            self.cells[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        self.pins = {}
        for statement in statements(path, "PINS"):
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            self.pins[statement.split()[1]] = direction.group(1) if direction else None
        self.clock_cells = set()
        self.clock_nets = {}
        clock_pins = {}
        for statement in statements(path, "NETS"):
            head = statement.split(" + ROUTED")[0]
            if "+ USE CLOCK" not in head:
                continue
            self.clock_nets[statement.split()[1]] = frozenset(CONNECTION.findall(head))
            for inst, _pin in CONNECTION.findall(head):
                if inst != "PIN":
                    inst = inst.replace("\\", "")
                    clock_pins[inst] = clock_pins.get(inst, 0) + 1
        # a tree cell has its input and its output on clock nets, a sink only its clock pin
        self.clock_cells = {inst for inst, count in clock_pins.items() if count > 1}

    def logic(self):
        return {name: cell for name, cell in self.cells.items() if not PHYSICAL.match(cell[0])}


def compare_cells(target, names, base, eco):
    changed = sorted(name for name in names if base.cells.get(name) != eco.cells.get(name))
    detail = ""
    if changed:
        detail = ", ".join(changed[:5]) + (" and more" if len(changed) > 5 else "")
    result(target, f"{len(names)} cells, {len(changed)} changed", not changed, detail)


def pin_shapes(path):
    """Each PINS statement of a DEF whole, shapes and places included."""
    shapes = {}
    inside = False
    words = []
    with open(path) as text:
        for line in text:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                return shapes
            elif inside:
                words.append(line.strip())
                if line.rstrip().endswith(";"):
                    shapes[words[0].split()[1]] = " ".join(words)
                    words = []
    raise ValueError(f"{path}: no complete PINS section")


def unchanged_cells(base, eco):
    added = sorted(set(eco.cells) - set(base.cells))
    removed = sorted(set(base.cells) - set(eco.cells))
    result("cells added or removed (none)", f"{len(added)} added, {len(removed)} removed, fill and tie included",
           not (added or removed), spares.listed([f"+{name}" for name in added] + [f"-{name}" for name in removed]))

    changed = []
    for name in sorted(set(base.cells) & set(eco.cells)):
        (master, _, x, y, orient), (eco_master, _, eco_x, eco_y, eco_orient) = base.cells[name], eco.cells[name]
        if (master, x, y, orient) != (eco_master, eco_x, eco_y, eco_orient):
            changed.append(f"{name} {spares.short(master)} ({x} {y}) {orient} to "
                           f"{spares.short(eco_master)} ({eco_x} {eco_y}) {eco_orient}")
    result("cells moved, turned or resized (none)", f"{len(changed)} of {len(base.cells)}", not changed,
           spares.listed(changed, 3))


def unchanged_pins(base_path, eco_path):
    base, eco = pin_shapes(base_path), pin_shapes(eco_path)
    changed = sorted(name for name in set(base) | set(eco) if base.get(name) != eco.get(name))
    result("engine pin shapes unchanged", f"{len(eco)} pins, {len(changed)} changed", not changed,
           spares.listed(changed))


def unchanged_clock_nets(base, eco):
    changed = sorted(net for net in set(base.clock_nets) | set(eco.clock_nets)
                     if base.clock_nets.get(net) != eco.clock_nets.get(net))
    result("clock nets' connections unchanged", f"{len(base.clock_nets)} nets, {len(changed)} changed", not changed,
           spares.listed(changed))


def used_spares(path, platform):
    pins = spares.cell_pins([f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef"])
    found = spares.Spares(spares.Connectivity(path), pins, spares.engine_cluster)
    used, loose, unwired = {}, [], []
    for name in sorted(found.cells):
        kind, problems = found.state(name)
        if kind == "used":
            used[name] = found.cells[name]
            if problems:
                unwired.append(f"{name} {', '.join(problems)}")
        elif kind == "loose":
            loose.append(f"{name} {', '.join(problems)}")

    clusters = Counter(cluster for cluster, _ in used.values())
    idle = [cluster for cluster in spares.LANE_CLUSTERS if not clusters[cluster]]
    result("used spares in every lane cluster",
           ", ".join(f"{cluster} {clusters[cluster]}" for cluster in spares.LANE_CLUSTERS)
           + f"; {sum(clusters.values())} used in all", not idle, f"none used in {' '.join(idle)}")
    for cluster in sorted(clusters):
        counts = Counter(master for where, master in used.values() if where == cluster)
        print(f"      {cluster:<8} " + "  ".join(f"{spares.short(master)} {count}" for master, count in sorted(counts.items())))

    outside = [f"{name} {spares.short(master)}" for name, (cluster, master) in used.items()
               if cluster not in spares.LANE_CLUSTERS
               and not (cluster.startswith(spares.GRID) and master in spares.RESERVE_BUFFERS)]
    result("used spares outside the lanes: reserve buffers",
           f"{sum(cluster not in spares.LANE_CLUSTERS for cluster, _ in used.values())} used, {len(outside)} not",
           not outside, spares.listed(outside))
    result("used spares wired", f"{len(used)} used, {len(unwired)} with an open pin", not unwired,
           spares.listed(unwired, 3))
    result("unused spares still tied", f"{len(found.cells) - len(used)} unused, {len(loose)} not tied",
           found.cells and not loose, spares.listed(loose, 3) if loose else "no spares")


def main():
    parser = argparse.ArgumentParser(description="ECO targets that sign-off does not measure")
    parser.add_argument("--base-engine", required=True)
    parser.add_argument("--eco-engine", required=True)
    parser.add_argument("--base-top", required=True)
    parser.add_argument("--eco-top", required=True)
    parser.add_argument("--macros", required=True, help="macro masters, space separated")
    parser.add_argument("--metal-only", action="store_true",
                        help="an ECO on spares: no cell added, removed or moved, the change in wires and vias")
    parser.add_argument("--platform", help="platform directory, whose cell LEF gives the spares' pins")
    options = parser.parse_args()
    if options.metal_only and not options.platform:
        parser.error("--metal-only needs --platform")

    base = Layout(options.base_engine)
    eco = Layout(options.eco_engine)
    base_logic = base.logic()
    eco_logic = eco.logic()

    if options.metal_only:
        unchanged_cells(base, eco)
    else:
        added = sorted(set(eco_logic) - set(base_logic))
        removed = sorted(set(base_logic) - set(eco_logic))
        result(f"gates added (about {GATES_PLANNED}, at most {GATES_MAX})",
               f"{len(added)} added, {len(removed)} removed", 0 < len(added) <= GATES_MAX)

        moved = [name for name in base_logic if name in eco_logic and base_logic[name][2:] != eco_logic[name][2:]]
        result(f"existing cells moved (at most {MOVED_MAX})", f"{len(moved)}", len(moved) <= MOVED_MAX)

    new_ports = sorted(set(eco.pins) - set(base.pins))
    lost_ports = sorted(set(base.pins) - set(eco.pins))
    turned = sorted(port for port in set(base.pins) & set(eco.pins) if base.pins[port] != eco.pins[port])
    result("engine ports unchanged", f"{len(eco.pins)} ports, {len(new_ports)} new, {len(lost_ports)} lost, {len(turned)} turned",
           not (new_ports or lost_ports or turned), " ".join(new_ports + lost_ports + turned)[:200])
    if options.metal_only:
        unchanged_pins(options.base_engine, options.eco_engine)

    compare_cells("clock-tree cells unchanged", base.clock_cells | eco.clock_cells, base, eco)
    if options.metal_only:
        unchanged_clock_nets(base, eco)
    macros = set(options.macros.split())
    compare_cells("macros unchanged", {name for name, cell in {**base.cells, **eco.cells}.items() if cell[0] in macros},
                  base, eco)

    digests = []
    for path in (options.base_top, options.eco_top):
        digests.append(hashlib.sha256(Path(path).read_bytes()).hexdigest())
    result("top DEF unchanged", f"sha256 {digests[0][:12]} against {digests[1][:12]}", digests[0] == digests[1])

    if options.metal_only:
        used_spares(options.eco_engine, options.platform)

    if failures:
        print(f"ECO TARGETS FAIL: {len(failures)} missed")
        return 1
    print("ECO TARGETS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  ECO targets not measured: {error}")
        print("ECO TARGETS FAIL: a target could not be measured")
        sys.exit(1)

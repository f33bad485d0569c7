#!/usr/bin/env python3
"""Metal-only ECO on the spare cells of the routed 1 GHz engine.

plan    maps each gate of the mapped scaling cone to a free spare of its lane's
        cluster and writes the connections that the layout stage makes
cut     takes off the wiring by which old nets still touch the pins that left
        them, and clears the nets that are routed again whole
splice  puts the wiring of the routing session into the patched DEF
layers  counts the wiring shapes of each layer that the ECO adds or takes off
"""
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402

LANES = 3
COMBINER = "g_lane\\[{lane}\\].u_lane.u_combiner."
RESET_REGISTER = "rst_q$_DFF_P_"
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|fake|TIE)")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def net_name(lane, cone_net):
    return f"eco_lane{lane}_{re.sub(r'[^A-Za-z0-9]+', '_', cone_net).strip('_')}"


# LEF

class Library:
    """Cell sizes, pin shapes, layer widths and via shapes from LEF, in DEF units."""

    def __init__(self, paths, units=1000):
        self.units = units
        self.sizes = {}
        self.pin_shapes = {}
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = via = layer = None
        in_port = False
        in_obs = False
        layer_block = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO":
                    macro, pin = words[1], None
                    self.pin_shapes[macro] = {}
                elif head == "LAYER" and len(words) >= 2 and macro is None and via is None and not in_port:
                    layer_block = words[1]
                elif head == "WIDTH" and layer_block and layer_block not in self.widths and len(words) >= 2:
                    self.widths[layer_block] = round(float(words[1]) * self.units)
                elif head == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                    layer_block = None
                elif head == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif head == "SIZE" and macro:
                    self.sizes[macro] = (round(float(words[1]) * self.units), round(float(words[3]) * self.units))
                elif head == "PIN" and macro:
                    pin = words[1]
                    self.pin_shapes[macro][pin] = []
                elif head == "PORT" and pin:
                    in_port = True
                elif head == "OBS" and macro:
                    in_obs = True
                elif head == "END" and len(words) == 1 and (in_port or in_obs):
                    in_port = in_obs = False
                elif head == "LAYER" and (in_port or via):
                    layer = words[1]
                elif head == "RECT" and (in_port or via) and layer:
                    box = [round(float(word) * self.units) for word in words[1:5]]
                    if via:
                        self.vias[via].append((layer, box))
                    else:
                        self.pin_shapes[macro][pin].append((layer, box))
                elif head == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif head == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


def transform(box, orient, origin, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    else:
        raise ValueError(f"orientation {orient} is not handled")
    xs = sorted(point[0] + origin[0] for point in points)
    ys = sorted(point[1] + origin[1] for point in points)
    return (xs[0], ys[0], xs[1], ys[1])


# DEF

class Layout:
    """Placement, connectivity and the text of every net statement of a DEF."""

    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.places = {}
        self.net_span = {}
        self.vias = {}
        self.via_span = None
        section = None
        current = None
        for index, line in enumerate(self.lines):
            stripped = line.strip()
            if section is None:
                head = stripped.split(" ", 1)[0]
                if head in ("COMPONENTS", "NETS", "VIAS"):
                    section = head
                    if head == "VIAS":
                        self.via_span = [index, None]
                continue
            if stripped.startswith(f"END {section}"):
                if section == "VIAS":
                    self.via_span[1] = index
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        self.places[words[1]] = (words[2], (int(words[at + 2]), int(words[at + 3])), words[at + 5])
            elif section == "VIAS" and stripped.startswith("- "):
                self.vias[stripped.split()[1]] = stripped
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    self.net_span[current] = [index, index]
                if current is not None:
                    self.net_span[current][1] = index
                if stripped.endswith(";"):
                    current = None
        self.connectivity = spares.Connectivity(path)

    def statement(self, net):
        first, last = self.net_span[net]
        return self.lines[first:last + 1]


def split_statement(lines):
    """Head lines (pins and properties) and wiring lines of a net statement."""
    head, wiring = [], []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(("+ ROUTED", "NEW ")) or (wiring and not stripped.startswith("+")):
            wiring.append(line)
        else:
            head.append(line)
    return head, wiring


def parse_wiring(line):
    """Layer, points, via and patch of one wiring line."""
    text = line.strip().rstrip(";").strip()
    match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
    if not match:
        raise ValueError(f"unread wiring: {line.strip()}")
    layer, rest = match.groups()
    points = []
    last = None
    for x, y in POINT.findall(rest):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    patch = RECT.search(rest)
    remainder = RECT.sub("", POINT.sub("", rest)).split()
    via = None
    for word in remainder:
        if word in ("MASK", "VIRTUAL") or word.isdigit():
            raise ValueError(f"unread wiring: {line.strip()}")
        via = word
    if not points:
        raise ValueError(f"unread wiring: {line.strip()}")
    return layer, points, via, patch and tuple(int(value) for value in patch.groups())


def wiring_shapes(line, library, layout_vias):
    """Layer and box of every shape that a wiring line draws."""
    layer, points, via, patch = parse_wiring(line)
    shapes = []
    if patch:
        x, y = points[0]
        shapes.append((layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
    elif len(points) >= 2:
        half = library.widths.get(layer, 18) // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    if via:
        x, y = points[-1]
        if via in library.vias:
            boxes = library.vias[via]
        elif via in layout_vias:
            boxes = [(found[0], tuple(int(value) for value in found[1:]))
                     for found in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout_vias[via])]
            if not boxes:
                boxes = generated_via(layout_vias[via])
        else:
            raise ValueError(f"via {via} has no definition")
        shapes.extend((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for via_layer, box in boxes)
    return shapes


def wiring_topology(line, library, layout_vias):
    """Where a wiring line joins others, as the router traces it: the
    segments of a path on its layer, and the point of a via or patch on each
    metal layer that it spans."""
    layer, points, via, patch = parse_wiring(line)
    parts = []
    if len(points) >= 2 and not patch:
        parts.extend((layer, first, second) for first, second in zip(points, points[1:]))
    else:
        parts.append((layer, points[0], points[0]))
    if via:
        point = points[-1]
        via_layers = {via_layer for via_layer, box in wiring_shapes(f"NEW {layer} ( {point[0]} {point[1]} ) {via}",
                                                                    library, layout_vias)}
        parts.extend((via_layer, point, point) for via_layer in sorted(via_layers) if via_layer.startswith("M"))
    return parts


def on_segment(point, first, second):
    return (min(first[0], second[0]) <= point[0] <= max(first[0], second[0])
            and min(first[1], second[1]) <= point[1] <= max(first[1], second[1])
            and (first[0] == second[0] or first[1] == second[1]))


def joined(parts, other_parts):
    for layer, first, second in parts:
        for other_layer, other_first, other_second in other_parts:
            if layer != other_layer:
                continue
            if (on_segment(first, other_first, other_second) or on_segment(second, other_first, other_second)
                    or on_segment(other_first, first, second) or on_segment(other_second, first, second)):
                return True
    return False


def generated_via(text):
    """Metal boxes of a via made by a via rule, for the overlap test only."""
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    if not (cut and spacing and layers and enclosure):
        raise ValueError(f"unread via: {text}")
    rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
    width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
    height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
    bottom, cut_layer, top = layers.groups()
    return [(bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)),
            (cut_layer, (-width // 2, -height // 2, width // 2, height // 2)),
            (top, (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pin_boxes(layout, library, inst, pin):
    master, origin, orient = layout.places[inst]
    return [(layer, transform(box, orient, origin, library.sizes[master]))
            for layer, box in library.pin_shapes[master][pin]]


def touching(shapes, boxes):
    return any(layer == other_layer and touches(box, other_box)
               for layer, box in shapes for other_layer, other_box in boxes)


def components(parts, alive):
    """Component number of each alive element, elements joined as the router traces them."""
    number = [None] * len(parts)
    count = 0
    for start in range(len(parts)):
        if not alive[start] or number[start] is not None:
            continue
        number[start] = count
        pending = [start]
        while pending:
            index = pending.pop()
            for other in range(len(parts)):
                if alive[other] and number[other] is None and joined(parts[index], parts[other]):
                    number[other] = count
                    pending.append(other)
        count += 1
    return number


def cut_statement(lines, pins, terminals, library, layout_vias, free_layers):
    """The statement without the wiring lines that touch the pin shapes, and
    without the wiring on free layers that then joins nothing: what is left
    joins the remaining pins and the held wiring as before."""
    head, wiring = split_statement(lines)
    shapes = [wiring_shapes(line, library, layout_vias) for line in wiring]
    parts = [wiring_topology(line, library, layout_vias) for line in wiring]
    alive = [not touching(found, pins) for found in shapes]
    held = [any(layer not in free_layers for layer, box in found) for found in shapes]

    # anchors: wiring on held layers, the free wire that a held via lands on
    # (its pad alone would be under the minimum area), and wiring on the pins
    anchors = [index for index, found in enumerate(shapes) if alive[index] and (
        held[index] or touching(found, terminals)
        or any(held[other] and joined(parts[index], parts[other]) for other in range(len(parts)) if other != index))]
    anchor_set = set(anchors)

    def grouping(number):
        groups = {}
        for index in anchors:
            groups.setdefault(number[index], set()).add(index)
        return sorted(sorted(group) for group in groups.values())

    # a patch that the router drew for minimum area stays with its wire
    patches = [parse_wiring(line)[3] is not None for line in wiring]
    before = grouping(components(parts, alive))
    for index in range(len(shapes)):
        if not alive[index] or index in anchor_set or patches[index]:
            continue
        alive[index] = False
        if grouping(components(parts, alive)) != before:
            alive[index] = True
    for index in range(len(shapes)):
        if alive[index] and patches[index]:
            alive[index] = any(alive[other] and not patches[other] and joined(parts[index], parts[other])
                               for other in range(len(parts)))
    kept = [line for line, keep in zip(wiring, alive) if keep]
    dropped = [line for line, keep in zip(wiring, alive) if not keep]
    return rebuild(head, kept), dropped


def free_layers(top_layer):
    """Metal and cut layers from M1 up to the top layer that the change may use."""
    top = int(top_layer[1:])
    return {f"M{level}" for level in range(1, top + 1)} | {f"V{level}" for level in range(1, top)}


def rebuild(head, wiring):
    """A net statement from its head and wiring lines, with ROUTED first and one closing semicolon."""
    lines = [line.rstrip().rstrip(";").rstrip() for line in head + wiring]
    out = [line for line in lines[:len(head)]]
    for index, line in enumerate(lines[len(head):]):
        stripped = line.strip()
        body = re.sub(r"^(\+ ROUTED|NEW)\s+", "", stripped)
        out.append(("      + ROUTED " if index == 0 else "      NEW ") + body)
    out[-1] += " ;"
    return [line + "\n" for line in out]


# plan

def reset_nets(connectivity, pins):
    """Nets that carry the core reset at its true level, from the reset register's inverted output."""
    found = {}
    start = connectivity.net_of.get((RESET_REGISTER, "QN"))
    if start is None:
        raise SystemExit(f"plan: no net on {RESET_REGISTER} QN")
    pending = [(start, False)]
    while pending:
        net, true = pending.pop()
        if net in found:
            continue
        found[net] = true
        for inst, pin in connectivity.nets.get(net, []):
            master = connectivity.components.get(inst, "")
            if pins.get(master, {}).get(pin) != "INPUT":
                continue
            if REPEATER.match(master) or INVERTER.match(master):
                output = connectivity.net_of.get((inst, "Y"))
                if output:
                    pending.append((output, true != bool(INVERTER.match(master))))
    return {net for net, true in found.items() if true}


def old_cone(connectivity, pins, endpoints):
    """Cells of the routed cone that feeds the endpoint pins, and the nets that enter it."""
    cells, inputs = set(), set()
    drivers = {}
    for net, connections in connectivity.nets.items():
        for inst, pin in connections:
            if pins.get(connectivity.components.get(inst, ""), {}).get(pin) == "OUTPUT":
                drivers[net] = inst
    pending = [connectivity.net_of[endpoint] for endpoint in endpoints if endpoint in connectivity.net_of]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or SEQUENTIAL.match(connectivity.components[driver]):
            continue
        cells.add(driver)
        for pin, direction in pins[connectivity.components[driver]].items():
            if direction == "INPUT" and (driver, pin) in connectivity.net_of:
                inputs.add(connectivity.net_of[(driver, pin)])
                pending.append(connectivity.net_of[(driver, pin)])
    return cells, inputs


def center(layout, library, inst):
    master, (x, y), orient = layout.places[inst]
    width, height = library.sizes[master]
    return (x + width / 2, y + height / 2)


def plan(args):
    library = Library(args.lef)
    layout = Layout(args.base)
    connectivity = layout.connectivity
    pins = spares.cell_pins(args.lef)
    cone = json.loads(Path(args.cone).read_text())
    true_resets = reset_nets(connectivity, pins)
    avoid = set()
    if args.avoid and Path(args.avoid).is_file():
        avoid = {tuple(line.split("\t")[:2]) for line in Path(args.avoid).read_text().splitlines() if line.strip()}
    avoided_cells = {inst for inst, pin in avoid}

    lines = []
    report = []
    new_nets = set()
    for lane in range(LANES):
        prefix = COMBINER.format(lane=lane)
        cluster = f"lane{lane}"
        free = {}
        for inst, (master, origin, orient) in layout.places.items():
            match = spares.NAME.match(inst)
            if match and not match.group(3) and match.group(1) + match.group(2) == cluster and inst not in avoided_cells:
                free.setdefault(master, []).append(inst)
        cluster_spares = [inst for names in free.values() for inst in names]
        if not cluster_spares:
            raise SystemExit(f"plan: no spares in cluster {cluster}")
        cluster_x = sum(center(layout, library, inst)[0] for inst in cluster_spares) / len(cluster_spares)
        cluster_y = sum(center(layout, library, inst)[1] for inst in cluster_spares) / len(cluster_spares)

        # boundary nets in the routed base
        endpoints = [(prefix + escaped(entry["instance"]), entry["pin"]) for entry in cone["endpoints"]]
        old_cells, old_inputs = old_cone(connectivity, pins, endpoints)
        boundary = {}
        register_places = {}
        for entry in cone["boundary"]:
            if "register" in entry:
                inst = prefix + escaped(entry["instance"])
                net = connectivity.net_of.get((inst, entry["pin"]))
                if net is None:
                    raise SystemExit(f"plan: {inst} {entry['pin']} is open in the base")
                boundary[entry["net"]] = net
                register_places[entry["net"]] = center(layout, library, inst)
            elif entry.get("port") == "rst_q":
                candidates = sorted(true_resets & old_inputs) or sorted(true_resets)
                if not candidates:
                    raise SystemExit("plan: no net carries the core reset at its true level")

                def reach(net):
                    return min(math.hypot(center(layout, library, inst)[0] - cluster_x,
                                          center(layout, library, inst)[1] - cluster_y)
                               for inst, pin in connectivity.nets[net] if inst in layout.places)
                boundary[entry["net"]] = min(candidates, key=reach)
            else:
                raise SystemExit(f"plan: boundary {entry} is neither a register nor the reset")
        for entry in cone["endpoints"]:
            register_places[("end", entry["net"])] = center(layout, library, prefix + escaped(entry["instance"]))

        # registers that each cone cell reaches
        driver_of = {}
        loads_of = {}
        for cell in cone["cells"]:
            for pin, net in cell["pins"].items():
                if pins[cell["master"]].get(pin) == "OUTPUT":
                    driver_of[net] = cell["name"]
                else:
                    loads_of.setdefault(net, []).append(cell["name"])
        cells = {cell["name"]: cell for cell in cone["cells"]}
        endpoint_nets = {entry["net"] for entry in cone["endpoints"]}

        def reached(name, forward, seen):
            if name in seen:
                return set()
            seen.add(name)
            found = set()
            for pin, net in cells[name]["pins"].items():
                output = pins[cells[name]["master"]].get(pin) == "OUTPUT"
                if forward and output:
                    if net in endpoint_nets:
                        found.add(("end", net))
                    for load in loads_of.get(net, []):
                        found |= reached(load, True, seen)
                elif not forward and not output:
                    if net in boundary:
                        found.add(net)
                    elif net in driver_of:
                        found |= reached(driver_of[net], False, seen)
            return found

        # spares, nearest first to the registers that each gate connects
        targets = {}
        for name in cells:
            registers = [register_places[key] for key in reached(name, True, set()) | reached(name, False, set())
                         if key in register_places]
            if registers:
                targets[name] = (sum(x for x, y in registers) / len(registers), sum(y for x, y in registers) / len(registers))
            else:
                targets[name] = (cluster_x, cluster_y)
        assigned = {}
        for name in sorted(cells, key=lambda name: (cells[name]["master"], name)):
            master = cells[name]["master"]
            if not free.get(master):
                raise SystemExit(f"plan: cluster {cluster} has no free {master} for {name}")
            target = targets[name]
            spare = min(free[master], key=lambda inst: (math.dist(center(layout, library, inst), target), inst))
            free[master].remove(spare)
            assigned[name] = spare
            report.append(f"lane{lane}\t{name}\t{spares.short(master)}\t{spare}\t"
                          f"{math.dist(center(layout, library, spare), target) / library.units:.2f}")

        # connections
        for name, cell in sorted(cells.items()):
            spare = assigned[name]
            for pin, cone_net in sorted(cell["pins"].items()):
                if cone_net in boundary:
                    net = boundary[cone_net]
                    lines.append(f"connect\t{spare}\t{pin}\t{net}\tboundary")
                else:
                    net = net_name(lane, cone_net)
                    new_nets.add(net)
                    lines.append(f"connect\t{spare}\t{pin}\t{net}\tnew")
                old = connectivity.net_of.get((spare, pin))
                if old is not None:
                    lines.append(f"cut\t{old}\t{spare}\t{pin}")
        for entry in cone["endpoints"]:
            inst = prefix + escaped(entry["instance"])
            if entry["net"] in boundary:
                net, kind = boundary[entry["net"]], "boundary"
            else:
                net, kind = net_name(lane, entry["net"]), "new"
                new_nets.add(net)
            lines.append(f"connect\t{inst}\t{entry['pin']}\t{net}\t{kind}")
            old = connectivity.net_of.get((inst, entry["pin"]))
            if old is not None:
                lines.append(f"cut\t{old}\t{inst}\t{entry['pin']}")

        # the cluster's tie nets are routed again whole, so that their old
        # wiring leaves the spares' pins open to the new nets
        for inst in sorted(layout.places):
            match = spares.NAME.match(inst)
            if match and match.group(3) and match.group(1) + match.group(2) == cluster:
                for pin in pins.get(layout.places[inst][0], {}):
                    net = connectivity.net_of.get((inst, pin))
                    if net:
                        lines.append(f"reroute\t{net}")

        # where each boundary net's new branch starts: its pin nearest the cluster
        for cone_net, net in sorted(boundary.items()):
            if not any(cone_net in cell["pins"].values() for cell in cells.values()):
                continue
            taps = [(inst, pin) for inst, pin in connectivity.nets[net]
                    if inst in layout.places and not inst.startswith("spare_") and (inst, pin) not in avoid]
            inst, pin = min(taps, key=lambda tap: (math.hypot(center(layout, library, tap[0])[0] - cluster_x,
                                                              center(layout, library, tap[0])[1] - cluster_y), tap))
            lines.append(f"tap\t{net}\t{inst}\t{pin}")
            lines.append(f"reroute\t{net}")

    unique = list(dict.fromkeys(lines))
    Path(args.plan).write_text("".join(line + "\n" for line in unique))
    Path(args.report).write_text("lane\tgate\ttype\tspare\tdistance_um\n" + "".join(line + "\n" for line in report))
    print(f"plan: {len(report)} gates on spares, {len(new_nets)} new nets, "
          f"{sum(line.startswith('cut') for line in unique)} cuts, {sum(line.startswith('tap') for line in unique)} taps")


def read_plan(path):
    entries = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
    for entry in entries:
        if entry[0] not in ("connect", "cut", "tap", "reroute") or \
                len(entry) != {"connect": 5, "cut": 4, "tap": 4, "reroute": 2}[entry[0]]:
            raise SystemExit(f"plan: unread line {entry}")
    return entries


# cut

def cut(args):
    library = Library(args.lef)
    layout = Layout(args.layout)
    entries = read_plan(args.plan)
    groups = {}
    for entry in entries:
        if entry[0] == "cut":
            groups.setdefault(entry[1], []).append((entry[2], entry[3]))
    replaced = {}
    dropped_count = 0
    layers_free = free_layers(args.top_layer)
    reroute_too = []
    for net, net_pins in groups.items():
        if net not in layout.net_span:
            raise SystemExit(f"cut: net {net} is not in {args.layout}")
        boxes = [box for inst, pin in net_pins for box in pin_boxes(layout, library, inst, pin)]
        others = [connection for connection in layout.connectivity.nets[net] if connection not in net_pins]
        if any(inst == "PIN" for inst, pin in others):
            layers_net = set()
        else:
            layers_net = layers_free
        # A net left with one pin needs no wiring, unless it keeps held
        # wiring, which must still reach that pin.
        terminals = [box for inst, pin in others if inst != "PIN" for box in pin_boxes(layout, library, inst, pin)]
        # A net whose wiring lies on the free layers is routed again whole if
        # it keeps two pins or more, since the cut can part them.
        head, wiring = split_statement(layout.statement(net))
        free = all(layer in layers_net for line in wiring for layer, box in wiring_shapes(line, library, layout.vias))
        if free and len(others) >= 2:
            reroute_too.append(net)
        if len(others) <= 1 and free:
            terminals = []
        statement, dropped = cut_statement(layout.statement(net), boxes, terminals, library, layout.vias, layers_net)
        replaced[net] = statement
        dropped_count += len(dropped)
        if not dropped:
            print(f"cut: {net} has no wiring on {net_pins}")
    rerouted = []
    for net in list(dict.fromkeys([entry[1] for entry in entries if entry[0] == "reroute"] + reroute_too)):
        head, wiring = split_statement(replaced.get(net, layout.statement(net)))
        if any(layer not in layers_free for line in wiring for layer, box in wiring_shapes(line, library, layout.vias)):
            print(f"cut: {net} keeps its wiring, which reaches above {args.top_layer}")
            continue
        replaced[net] = rebuild(head, [])
        dropped_count += len(wiring)
        rerouted.append(net)
    Path(args.rerouted).write_text("".join(net + "\n" for net in rerouted))
    write_replaced(layout, replaced, {}, args.out)
    print(f"cut: {dropped_count} wiring lines taken off {len(groups)} nets")


def write_replaced(layout, replaced, extra_vias, path):
    out = []
    skip_until = -1
    starts = {layout.net_span[net][0]: net for net in replaced}
    for index, line in enumerate(layout.lines):
        if index <= skip_until:
            continue
        if index in starts:
            net = starts[index]
            out.extend(replaced[net])
            skip_until = layout.net_span[net][1]
            continue
        if extra_vias and layout.via_span and index == layout.via_span[0]:
            count = len(layout.vias) + len(extra_vias)
            out.append(re.sub(r"VIAS \d+", f"VIAS {count}", line))
            continue
        if extra_vias and layout.via_span and index == layout.via_span[1]:
            out.extend(f"    {text}\n" for text in extra_vias.values())
        out.append(line)
    Path(path).write_text("".join(out))


# splice

def splice(args):
    patched = Layout(args.patched)
    routed = Layout(args.routed)
    entries = read_plan(args.plan)
    new_nets = {entry[3] for entry in entries if entry[0] == "connect" and entry[4] == "new"}
    new_nets |= set(Path(args.rerouted).read_text().split())
    taps = {entry[1] for entry in entries if entry[0] == "tap"}
    extra_vias = {}
    for name, text in routed.vias.items():
        if name not in patched.vias:
            extra_vias[name] = text
        elif re.sub(r"\s+", " ", text) != re.sub(r"\s+", " ", patched.vias[name]):
            raise SystemExit(f"splice: via {name} differs between the two DEFs")
    replaced = {}
    for net in sorted(new_nets):
        if net not in routed.net_span:
            raise SystemExit(f"splice: new net {net} was not routed")
        head, wiring = split_statement(patched.statement(net))
        routed_head, routed_wiring = split_statement(routed.statement(net))
        if not routed_wiring:
            raise SystemExit(f"splice: new net {net} has no wiring")
        replaced[net] = rebuild(head, routed_wiring)
    for net in sorted(taps - new_nets):
        branch = f"eco_tap_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"
        if branch not in routed.net_span:
            raise SystemExit(f"splice: branch {branch} of {net} was not routed")
        head, wiring = split_statement(patched.statement(net))
        branch_head, branch_wiring = split_statement(routed.statement(branch))
        if not branch_wiring:
            raise SystemExit(f"splice: branch {branch} has no wiring")
        replaced[net] = rebuild(head, wiring + branch_wiring)
    write_replaced(patched, replaced, extra_vias, args.out)
    print(f"splice: {len(new_nets)} new or rerouted nets and {len(taps)} branches spliced, {len(extra_vias)} vias added")


# layers

def wiring_elements(path, library):
    """Every wiring shape of the regular nets, as layer and box, with its count."""
    layout = Layout(path)
    elements = {}
    for net in layout.net_span:
        head, wiring = split_statement(layout.statement(net))
        for line in wiring:
            for layer, box in wiring_shapes(line, library, layout.vias):
                key = (layer, box)
                elements[key] = elements.get(key, 0) + 1
    return elements


def layers(args):
    library = Library(args.lef)
    base = wiring_elements(args.base, library)
    eco = wiring_elements(args.eco, library)
    changed = {}
    for key in set(base) | set(eco):
        difference = eco.get(key, 0) - base.get(key, 0)
        if difference:
            added, removed = changed.get(key[0], (0, 0))
            changed[key[0]] = (added + max(difference, 0), removed + max(-difference, 0))
    order = sorted(set(layer for layer, box in base) | set(changed), key=lambda name: (name[1:], name[0]))
    for layer in order:
        added, removed = changed.get(layer, (0, 0))
        print(f"layer {layer:<3} {'changed' if added or removed else 'held':<8} {added} shapes added, {removed} taken off")
    print(f"layers changed: {len(changed)} ({' '.join(name for name in order if name in changed)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan")
    command.add_argument("--base", required=True)
    command.add_argument("--cone", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--avoid", help="instance and pin a line, found without pin access in an earlier try")
    command = commands.add_parser("cut")
    command.add_argument("--layout", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--top-layer", required=True)
    command.add_argument("--rerouted", required=True, help="written: the nets cleared to be routed again whole")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--rerouted", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("layers")
    command.add_argument("--base", required=True)
    command.add_argument("--eco", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    {"plan": plan, "cut": cut, "splice": splice, "layers": layers}[args.command](args)


if __name__ == "__main__":
    main()

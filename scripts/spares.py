import re
from pathlib import Path

NAME = re.compile(r"^spare_([a-z]+)(\d+)_(tie)?(\d+)$")
LANE_CLUSTERS = ("lane0", "lane1", "lane2")
GRID = "grid"
TOP_REGIONS = ("ingress", "dispatch", "tablestore", "egress")
LOGIC_TYPES = tuple(f"{cell}_ASAP7_75t_L" for cell in ("INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2",
                                                      "XOR2x1", "XNOR2x1", "AOI21x1", "OAI21x1", "MAJx2", "FAx1"))
FLOP = "SDFHx1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
RESERVE_BUFFERS = ("BUFx2_ASAP7_75t_L", "INVx1_ASAP7_75t_L")
SCAN_ENABLE = "scan_en"
REPEATER = re.compile(r"^(BUF|INV|HB)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
CHAIN_DEPTH = 16


def short(name):
    return name.replace("_ASAP7_75t_L", "")


def listed(names, count=6):
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


def engine_cluster(cluster):
    return cluster in LANE_CLUSTERS or re.fullmatch(rf"{GRID}\d+", cluster) is not None


def top_cluster(cluster):
    return re.fullmatch(rf"({'|'.join(TOP_REGIONS)})\d+", cluster) is not None


def cell_pins(paths):
    """Signal pins of each LEF macro with their directions."""
    pins = {}
    macro = pin = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del pins[macro][pin]
                    pin = None
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return pins


def read_mix(path):
    """Cone and cluster counts by master from the spare mix table."""
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    mix = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields[0] == "type":
                continue
            if len(fields) < 3:
                raise ValueError(f"{path}: expected type, cone and cluster: {line.strip()}")
            mix[fields[0]] = (int(fields[1]), int(fields[2]))
    if not mix:
        raise ValueError(f"{path}: no spare types")
    return mix


class Connectivity:
    """Components, port directions and net connections of a DEF, without its wiring."""

    def __init__(self, path):
        if not Path(path).is_file():
            raise FileNotFoundError(path)
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.clock_nets = set()
        self.net_of = {}
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if section is None:
                    head = stripped.split(" ", 1)[0]
                    if head in ("COMPONENTS", "PINS", "NETS"):
                        section = head
                    continue
                if stripped.startswith(f"END {section}"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement and not stripped.startswith(("+ ROUTED", "NEW ", "+ FIXED", "+ COVER", "+ LAYER",
                                                            "+ PORT", "+ PLACED")):
                    statement.append(stripped)
                if statement and stripped.endswith(";"):
                    self.statement(section, " ".join(statement))
                    statement = []

    def statement(self, section, text):
        words = text.split()
        if section == "COMPONENTS":
            self.components[words[1]] = words[2]
        elif section == "PINS":
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            self.ports[words[1]] = direction.group(1) if direction else "INOUT"
        else:
            head = text.split(" + ROUTED")[0]
            connections = CONNECTION.findall(head)
            self.nets[words[1]] = connections
            if "+ USE CLOCK" in head:
                self.clock_nets.add(words[1])
            for connection in connections:
                self.net_of[connection] = words[1]


class Spares:
    """The spare cells of one level and the state of their pins."""

    def __init__(self, layout, pins, clusters):
        self.layout = layout
        self.pins = pins
        self.cells = {}
        self.ties = {}
        self.misnamed = []
        for name, master in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = NAME.match(name)
            cluster = match and match.group(1) + match.group(2)
            if not match or not clusters(cluster):
                self.misnamed.append(f"{name} (cluster)")
            elif match.group(3):
                self.ties[name] = cluster
                if master != TIE:
                    self.misnamed.append(f"{name} ({short(master)})")
            else:
                self.cells[name] = (cluster, master)
                if master not in LOGIC_TYPES + (FLOP,) or master not in pins:
                    self.misnamed.append(f"{name} ({short(master)})")
                elif master == FLOP and cluster in LANE_CLUSTERS:
                    self.misnamed.append(f"{name} (flop in a lane cluster)")
        self.tie_nets = {}
        for tie, cluster in self.ties.items():
            for pin, direction in pins.get(TIE, {}).items():
                net = layout.net_of.get((tie, pin))
                if direction == "OUTPUT" and net and all(self.own_input(connection, cluster)
                                                         for connection in layout.nets[net] if connection != (tie, pin)):
                    self.tie_nets[net] = cluster

    def own_input(self, connection, cluster):
        inst, pin = connection
        return (inst in self.cells and self.cells[inst][0] == cluster
                and self.pins[self.cells[inst][1]].get(pin) == "INPUT")

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.layout.ports.get(pin) != "OUTPUT" else "INPUT"
        master = self.layout.components.get(inst)
        if master not in self.pins:
            return "INOUT"
        return self.pins[master].get(pin, "INOUT")

    def tied_pins(self, name):
        cluster, master = self.cells[name]
        if master == FLOP:
            return ["D"]
        return [pin for pin, direction in self.pins[master].items() if direction == "INPUT"]

    def outputs(self, name):
        master = self.cells[name][1]
        if master == FLOP:
            return []
        return [pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"]

    def input_state(self, name, pin):
        cluster = self.cells[name][0]
        net = self.layout.net_of.get((name, pin))
        if net is None:
            return "open"
        if self.tie_nets.get(net) == cluster:
            return "tied"
        others = [connection for connection in self.layout.nets[net] if connection != (name, pin)]
        if not any(self.direction(*connection) in ("OUTPUT", "INOUT") for connection in others):
            return f"on undriven net {net}"
        if any(connection[0] in self.ties for connection in others) or net in self.tie_nets:
            return f"on tie net {net}, not its own cluster's"
        return "logic"

    def loads(self, name):
        count = 0
        for pin in self.outputs(name):
            net = self.layout.net_of.get((name, pin))
            if net:
                count += len(self.layout.nets[net]) - 1
        return count

    def state(self, name):
        """('tied', []), ('used', problems) or ('loose', problems) for one spare."""
        states = {pin: self.input_state(name, pin) for pin in self.tied_pins(name)}
        loads = self.loads(name)
        used = loads > 0 or "logic" in states.values()
        problems = [f"{pin} {state}" for pin, state in states.items() if state not in ("tied", "logic")]
        if used:
            if not loads and self.outputs(name):
                problems.append("output open")
            return "used", problems
        if problems:
            return "loose", problems
        return "tied", []

    def untied(self):
        """Each spare that is not wholly on its own cluster's tie net, with the reason."""
        found = []
        for name in sorted(self.cells):
            kind, problems = self.state(name)
            if kind == "used":
                pins = [pin for pin in self.tied_pins(name) if self.input_state(name, pin) == "logic"]
                problems = [f"{pin} on {self.layout.net_of[(name, pin)]}" for pin in pins] + problems
                if self.loads(name):
                    problems.append(f"output drives {self.loads(name)} pins")
            if kind != "tied":
                found.append(f"{name} {', '.join(problems)}")
        return found

    def scan_enable_nets(self):
        nets = {self.layout.net_of.get(("PIN", SCAN_ENABLE))} - {None}
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for inst, pin in self.layout.nets[net]:
                master = self.layout.components.get(inst, "")
                if not REPEATER.match(master) or self.pins.get(master, {}).get(pin) != "INPUT":
                    continue
                for output, direction in self.pins[master].items():
                    driven = self.layout.net_of.get((inst, output))
                    if direction == "OUTPUT" and driven and driven not in nets:
                        nets.add(driven)
                        frontier.append(driven)
        return nets

    def chained(self, net, upstream):
        """Whether a scan net reaches a flop, a port or a block through repeaters, upstream or downstream."""
        seen = set()
        for _ in range(CHAIN_DEPTH):
            if net is None or net in seen:
                return False
            seen.add(net)
            following = None
            for inst, pin in self.layout.nets[net]:
                if inst == "PIN":
                    return True
                master = self.layout.components.get(inst, "")
                if master not in self.pins:
                    return True
                direction = self.pins[master].get(pin)
                if master.startswith("SDF") and (direction == "OUTPUT" if upstream else pin == "SI"):
                    return True
                if REPEATER.match(master) and direction == ("OUTPUT" if upstream else "INPUT"):
                    for other, other_direction in self.pins[master].items():
                        if other_direction == ("INPUT" if upstream else "OUTPUT"):
                            following = self.layout.net_of.get((inst, other))
            net = following
        return False

    def flop_faults(self):
        enable = self.scan_enable_nets()
        faults = []
        flops = sorted(name for name, (_, master) in self.cells.items() if master == FLOP)
        for name in flops:
            net = self.layout.net_of.get
            problems = []
            if net((name, "CLK")) not in self.layout.clock_nets:
                problems.append("CLK off the clock nets")
            if net((name, "SE")) not in enable:
                problems.append("SE off the scan enable")
            if not self.chained(self.chain_net(name, "SI"), True):
                problems.append("SI not in a chain")
            if not self.chained(self.chain_net(name, "QN"), False):
                problems.append("QN not in a chain")
            if problems:
                faults.append(f"{name} {', '.join(problems)}")
        return flops, faults

    def chain_net(self, name, pin):
        net = self.layout.net_of.get((name, pin))
        if net is None:
            return None
        others = [connection for connection in self.layout.nets[net] if connection != (name, pin)]
        return net if others else None

#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

PERIOD_NS = 10.0


def parse_chains(specs):
    chains = {}
    for spec in specs:
        path, _, placement = spec.partition("@")
        instance, offset = "", 0
        if placement:
            instance, _, offset_text = placement.partition(":")
            offset = int(offset_text or 0)
        rows = Path(path).read_text().splitlines()
        if not rows or rows[0].split("\t")[:3] != ["chain", "position", "flop"]:
            sys.exit(f"scan shift: {path} is not a chain table")
        for row in rows[1:]:
            if not row.strip():
                continue
            chain, position, flop = row.split("\t")
            name = flop.replace("\\[", "[").replace("\\]", "]")
            chains.setdefault(int(chain) + offset, []).append((int(position), instance, name))
    for chain, stages in chains.items():
        stages.sort()
        if [p for p, _, _ in stages] != list(range(len(stages))):
            sys.exit(f"scan shift: chain {chain} has gaps or repeats in its positions")
    return {chain: [(instance, name) for _, instance, name in stages] for chain, stages in chains.items()}


def module_text(netlists, top):
    for path in netlists:
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?^endmodule", text, re.S | re.M)
        if match:
            return match.group(0)
    sys.exit(f"scan shift: no module {top} in {' '.join(netlists)}")


def parse_ports(text):
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports[name] = (direction, width)
    return ports


# instance lines: MASTER NAME ( ... where NAME may be escaped
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.)", re.M)


def instances(netlists):
    found = {}
    for path in netlists:
        for master, name, first in INSTANCE.findall(Path(path).read_text()):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            found.setdefault(master, {"names": set(), "connected": False})
            found[master]["names"].add(name.lstrip("\\"))
            if first != ")":
                found[master]["connected"] = True
    return found


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), re.M))
    return names


def reference(instance, name):
    path = "dut." + (instance + "." if instance else "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return path + name + ".QN"
    return path + "\\" + name + " .QN"


# netlist statements, nets bit by bit
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", re.S)
INSTANCE_STATEMENT = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SELECT = re.compile(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]")
MODEL_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)")


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def expand(expression, vectors):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in expression.strip("{}").split(",") for bit in expand(part, vectors)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    select = SELECT.fullmatch(expression)
    if select:
        name, msb, lsb = select.group(1), int(select.group(2)), select.group(3)
        if lsb is None:
            return [f"{name}[{msb}]"]
        return [f"{name}[{bit}]" for bit in span(msb, int(lsb))]
    if expression in vectors:
        return [f"{expression}[{bit}]" for bit in span(*vectors[expression])]
    return [expression]


def pin_bits(pin, count, ports):
    if pin in ports and ports[pin][1] is not None:
        return [f"{pin}[{bit}]" for bit in span(ports[pin][1], ports[pin][2])]
    if count != 1:
        return [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]
    return [pin]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.drivers = {}


def read_models(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+([\w$]+)(.*?)^\s*endmodule", text, re.S | re.M):
            module = modules.setdefault(match.group(1), Module(match.group(1)))
            for direction, msb, lsb, name in MODEL_PORT.findall(match.group(2)):
                module.ports.setdefault(name, (direction, int(msb) if msb else None, int(lsb) if lsb else None))
    return modules


def read_netlist(path, modules):
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*module\s+([\w$]+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        vectors = {}
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.fullmatch(statement)
            if declared:
                direction, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\").strip()
                    if msb:
                        vectors[name] = (int(msb), int(lsb))
                    if direction != "wire":
                        module.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
                continue
            instance = INSTANCE_STATEMENT.fullmatch(statement)
            if not instance or instance.group(1) in ("assign", "module"):
                sys.exit(f"scan shift: {path}: cannot read the statement '{statement[:80]}'")
            master, name, body = instance.groups()
            module.cells[name.lstrip("\\")] = (master, {pin: expand(expression, vectors) for pin, expression in PIN.findall(body)})
        modules[module.name] = module
    return modules


def index_drivers(modules):
    for module in modules.values():
        if not module.cells:
            continue
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in ([name] if msb is None else [f"{name}[{b}]" for b in span(msb, lsb)]):
                    module.drivers[bit] = ("port", bit)
        for name, (master, pins) in module.cells.items():
            ports = modules[master].ports if master in modules else {}
            for pin, nets in pins.items():
                if ports.get(pin, ("input",))[0] != "output":
                    continue
                for bit, net in zip(pin_bits(pin, len(nets), ports), nets):
                    module.drivers[net] = (name, bit)


def connection(modules, parent, instance, bit):
    master, pins = parent.cells[instance]
    pin = bit.split("[")[0]
    nets = pins.get(pin, [])
    for candidate, net in zip(pin_bits(pin, len(nets), modules[master].ports), nets):
        if candidate == bit:
            return net
    return None


# source of a net through buffers, inverters and partition ports
def trace_back(modules, top, path, net):
    buffers = []
    inverters = 0
    while True:
        module = modules_at(modules, top, path)
        driver = module.drivers.get(net)
        if driver is None:
            return ("open", "/".join(path + (net,))), buffers, inverters
        cell, pin = driver
        if cell == "port":
            if not path:
                return ("port", pin), buffers, inverters
            parent = modules_at(modules, top, path[:-1])
            net = connection(modules, parent, path[-1], pin)
            path = path[:-1]
            if net is None:
                return ("open", "/".join(path + (pin,))), buffers, inverters
            continue
        master, pins = module.cells[cell]
        if master in modules and modules[master].cells:
            path = path + (cell,)
            net = pin
            continue
        if re.match(r"(BUF|HB)", master):
            buffers.append(master)
        elif re.match(r"(CK)?INV", master):
            inverters += 1
        elif re.match(r"SDF", master) and pin == "QN":
            return ("flop", path, cell), buffers, inverters
        else:
            return ("cell", f"{'/'.join(path + (cell,))} ({master} pin {pin})"), buffers, inverters
        net = (pins.get("A") or [None])[0]
        if net is None:
            return ("open", "/".join(path + (cell, "A"))), buffers, inverters


def modules_at(modules, top, path):
    module = modules[top]
    for instance in path:
        module = modules[module.cells[instance][0]]
    return module


def shown(source):
    if source[0] == "flop":
        return ".".join(source[1] + (source[2],))
    if source[0] == "port":
        return f"port {source[1]}"
    return f"{source[0]} {source[1]}"


# Every link of the tables is traced in the netlist: the SI of each flop must
# lead back to the flop before it, or to scan_in, and scan_out to the last one.
def trace_chains(args, chains, models):
    modules = read_models(models)
    for path in args.netlist:
        read_netlist(path, modules)
    index_drivers(modules)
    failures = 0
    masters = {}
    for chain, stages in sorted(chains.items()):
        links = []
        expected = ("port", f"{args.scan_in}[{chain}]")
        for position, (instance, name) in enumerate(stages):
            path = (instance,) if instance else ()
            module = modules_at(modules, args.top, path)
            nets = module.cells[name][1].get("SI", [])
            source, buffers, inverters = trace_back(modules, args.top, path, nets[0]) if nets else (("open", ""), [], 0)
            links.append((position, source, expected, buffers, inverters))
            expected = ("flop", path, name)
        source, buffers, inverters = trace_back(modules, args.top, (), f"{args.scan_out}[{chain}]")
        links.append((len(stages), source, expected, buffers, inverters))
        buffered = 0
        inverting = 0
        for position, source, expected, buffers, inverters in links:
            for master in buffers:
                masters[master] = masters.get(master, 0) + 1
            buffered += len(buffers)
            inverting += inverters
            if position == len(stages):
                end = f"{args.scan_out}[{chain}]"
            else:
                instance, name = stages[position]
                end = f"position {position} ({(instance + '.' if instance else '') + name}) SI"
            if source[0] == "open":
                problem = f"is open at {source[1]}" if source[1] else "is open"
            elif source != expected:
                problem = f"comes from {shown(source)}, the table has {shown(expected)}"
            elif inverters % 2:
                problem = f"passes {inverters} inverters"
            else:
                continue
            failures += 1
            if failures <= 20:
                print(f"SCAN FAIL link: chain {chain} {end} {problem}")
        print(f"scan trace: chain {chain}, {len(stages)} flops, {len(links)} links, "
              f"{sum(1 for link in links if link[3])} with buffers, {buffered} buffers, {inverting} inverters")
    summary = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    print(f"scan trace: buffers in the chains: {summary or 'none'}")
    return failures


# Every chain is loaded several times from scan_in. Each load is checked as it
# leaves at scan_out one chain length later, and in every flop of the table
# right after it is in place, because a swap of two stages shows only there.
def write_bench(args, chains, ports, out):
    lengths = {chain: len(stages) for chain, stages in chains.items()}
    longest = max(lengths.values())
    loads = max(1, math.ceil(math.log2(longest))) + 1
    total = max((loads + 1) * length for length in lengths.values())
    held = dict(item.split("=", 1) for item in args.hold)

    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in ports.items():
        lines.append(f"  logic {'[%d:0] ' % (width - 1) if width else ''}{name};")
    lines.append("")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{name} ({name})" for name in ports))
    lines.append("  );")
    lines.append("")

    order = sorted(chains)
    lines.append(f"  localparam int CHAINS = {len(order)};")
    lines.append(f"  localparam int LOADS = {loads};")
    lines.append(f"  localparam int TOTAL = {total};")
    lines.append(f"  localparam int PORT [CHAINS] = '{{{', '.join(str(c) for c in order)}}};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(lengths[c]) for c in order)}}};")
    lines.append("")
    lines.append("""  int errors = 0;
  longint edges = 0;

  // Load j leaves bit j of its position in each flop, and the last load the
  // complement of bit 0, so any two flops differ in some load.
  function automatic bit wanted(int position, int load);
    if (load < LOADS - 1)
      return position[load];
    return !position[0];
  endfunction

  // every stage inverts, so a bit that ends at position p passed p + 1 stages
  function automatic bit stream(int chain, longint index);
    int load;
    int position;
    load = int'(index / LENGTH[chain]);
    position = LENGTH[chain] - 1 - int'(index % LENGTH[chain]);
    if (load >= LOADS)
      return 1'b0;
    return wanted(position, load) ^ position[0] ^ 1'b1;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $display("SCAN FAIL edge %0d: %s", edges, message);
  endtask

  task automatic check_flop(int chain, int position, int load, logic value, string name);
    if (value !== wanted(position, load))
      report($sformatf("chain %0d position %0d (%s) holds %b after load %0d, expected %b",
                       PORT[chain], position, name, value, load, wanted(position, load)));
  endtask
""")

    for index, chain in enumerate(order):
        lines.append(f"  task automatic check_chain_{index}(int load);")
        for position, (instance, name) in enumerate(chains[chain]):
            shown = (instance + "." if instance else "") + name
            lines.append(f"    check_flop({index}, {position}, load, {reference(instance, name)}, \"{shown}\");")
        lines.append("  endtask")
        lines.append("")

    lines.append("  task automatic check_loads();")
    for index, chain in enumerate(order):
        lines.append(f"    if (edges % LENGTH[{index}] == 0 && edges / LENGTH[{index}] >= 1 && edges / LENGTH[{index}] <= LOADS)")
        lines.append(f"      check_chain_{index}(int'(edges / LENGTH[{index}]) - 1);")
    lines.append("  endtask")
    lines.append("")

    clocks = args.clock
    lines.append("  // shift mode, every clock in phase")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input" or name in clocks:
            continue
        if name == args.scan_enable:
            value = "'1"
        elif name in held:
            value = held[name]
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"""
    for (edges = 0; edges <= TOTAL; edges++) begin
      for (int k = 0; k < CHAINS; k++)
        {args.scan_in}[PORT[k]] = stream(k, edges);
      #({PERIOD_NS / 4});

      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= LENGTH[k] && {args.scan_out}[PORT[k]] !== (stream(k, edges - LENGTH[k]) ^ LENGTH[k][0]))
          report($sformatf("{args.scan_out}[%0d] is %b, expected %b", PORT[k], {args.scan_out}[PORT[k]],
                           stream(k, edges - LENGTH[k]) ^ LENGTH[k][0]));
      end
      check_loads();

      #({PERIOD_NS / 4});""")
    for name in clocks:
        lines.append(f"      {name} = 1'b1;")
    lines.append(f"      #({PERIOD_NS / 2});")
    for name in clocks:
        lines.append(f"      {name} = 1'b0;")
    lines.append("    end")
    lines.append("")
    summary = ", ".join(f"chain {c} {lengths[c]} flops" for c in order)
    lines.append(f"""    if (errors != 0) begin
      $display("SCAN FAIL: %0d mismatches in %0d shift cycles", errors, TOTAL);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d loads through {summary}, %0d shift cycles", LOADS, TOTAL);
    end
    $finish;
  end

endmodule""")
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="shift-mode testbench for the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--chains", action="append", required=True,
                        help="TABLE or TABLE@INSTANCE:OFFSET for a partition's chains inside the level")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trace", action="store_true", help="trace every link of the tables in the netlists")
    parser.add_argument("--drop-physical", action="store_true",
                        help="simulate copies of the netlists without the cells that connect nothing")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = parse_chains(args.chains)
    ports = parse_ports(module_text(args.netlist, args.top))
    for name in [args.scan_in, args.scan_out, args.scan_enable] + args.clock + [h.split("=")[0] for h in args.hold]:
        if name not in ports:
            sys.exit(f"scan shift: {args.top} has no port {name}")
    for chain in chains:
        if chain >= ports[args.scan_in][1] or chain >= ports[args.scan_out][1]:
            sys.exit(f"scan shift: chain {chain} has no scan port bit")

    # every flop of the tables must be an instance of the netlists
    found = instances(args.netlist)
    names = set().union(*(entry["names"] for entry in found.values()))
    missing = [name for stages in chains.values() for _, name in stages if name not in names]
    if missing:
        sys.exit(f"scan shift: {len(missing)} flops of the chain tables are not in the netlist, first {missing[0]}")

    # cells without a model are allowed only where they connect nothing (taps, fill)
    known = defined_modules(args.models + args.netlist)
    empty = []
    for master, entry in sorted(found.items()):
        if master in known:
            continue
        if entry["connected"]:
            sys.exit(f"scan shift: no model for {master}")
        empty.append(master)
    (out / "physical_cells.v").write_text("\n".join(f"module {master};\nendmodule\n" for master in empty))

    # Fill, decap and tap cells of a routed level run to hundreds of thousands
    # of instances, which cost the simulator minutes and hold no logic.
    netlists = args.netlist
    if args.drop_physical and empty:
        physical = re.compile(rf"^\s*(?:{'|'.join(map(re.escape, empty))})\s+\S+\s*\(\s*\);\s*$\n?", re.M)
        netlists = []
        for index, path in enumerate(args.netlist):
            text, dropped = physical.subn("", Path(path).read_text())
            copy = out / f"{index}_{Path(path).name}"
            copy.write_text(text)
            netlists.append(str(copy))
            print(f"scan shift: {path} simulated as {copy}, without its {dropped} cells that connect nothing")

    write_bench(args, chains, ports, out)
    files = args.models + netlists + [str(out / "physical_cells.v"), str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: {args.top}, {len(chains)} chains, bench in {out}")

    # The bench is written first, so that a broken link is also shown by the shift.
    if args.trace and trace_chains(args, chains, args.models):
        sys.exit("scan shift: the chain tables do not match the netlist's links")


if __name__ == "__main__":
    main()

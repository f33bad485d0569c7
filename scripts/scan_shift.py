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
        empty.append(f"module {master};\nendmodule\n")
    (out / "physical_cells.v").write_text("\n".join(empty))

    write_bench(args, chains, ports, out)
    files = args.models + args.netlist + [str(out / "physical_cells.v"), str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: {args.top}, {len(chains)} chains, bench in {out}")


if __name__ == "__main__":
    main()

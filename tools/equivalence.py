"""Writes an eqcheck job that proves a netlist equal to the RTL, and runs it.

usage: equivalence.py TOP NETLIST JOB_DIR [--hints DIR] [--scan] [--clock NAME]..
                      [--remove-port PORT].. [--blackbox MODULE].. [--threads N] -- RTL_FILES
       equivalence.py TOP NETLIST JOB_DIR --paired WORDS [--hints DIR] [--clock NAME]..
                      [--drop-port PORT].. [--macros NAMES] [--named FILE --gate-wrapper SOURCE]

The reference comes from 'gatesyn ref'. With --scan, scan_en is held at 0 and
the scan outputs are taken off both designs, because the RTL ties them low and
the netlist drives them from the chains. --remove-port takes an output off the
reference only, for a netlist that no longer has it. --blackbox keeps a
hardened partition as a box, compared at its pins. With more than one clock
the control rule is off, so glitches and crossings are not judged.

With --paired the reference is the word-level file that 'synthesize -words'
wrote for the other RTL, whose flops carry the netlist's register names, and
every register must match its namesake one to one. --drop-port takes an
output that the other RTL lacks off the netlist; the two port lists must then
agree in name, direction and width, or the job is not run. Modules that the
reference holds as black boxes are boxes of the netlist too, compared at their
pins. A clock may then come out of a box, which is no plain control, so the
control rule is off.

With --named, the reference and the netlist differ at the clock gates that
FILE names for TOP, and nowhere else. A line of FILE is 'TOP enable GATE' for
a gate of both designs whose enable differs, or 'TOP new GATE REGISTER..' for
a gate that only the netlist has, ahead of the registers listed (NAME, or
NAME[HIGH:LOW] for some bits of a register). The gate
wrapper must be a black box of both (synthesis with it as a box); where the
reference has no gate, the box is declared from SOURCE. Each new gate is put
into the reference, always open, on the first clock and scan_en, ahead of its
registers. A first job must then find exactly the named enables to differ,
and a second, with those enables cut to inputs shared by both designs, must
prove the rest.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CORNER_LIBS = [
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
]


def libraries(macros):
    folder = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    names = [name.format(vt=vt) for vt in ("LVT", "SLVT") for name in CORNER_LIBS]
    names += [f"{macro}.lib" for macro in macros]
    return [os.path.join(folder, name) for name in names]


def without_scan_outputs(text, top):
    header = re.search(rf"module {top}\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;", r"wire \1 scan_out;", text)


def port_list(text, top):
    header = re.search(rf"module {re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    names = [port.strip() for port in header.group(1).split(",") if port.strip()]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([\w$]+|\\\S+)\s*;",
                                             header.group(2), re.M):
        declared[name] = (direction, width.replace(" ", ""))
    return {name: declared.get(name) for name in names}


def without_output(text, top, port):
    header = re.search(rf"module {re.escape(top)}\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declared = rf"\boutput\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;"
    # a word-level file also declares the port as a wire
    if re.search(rf"\bwire\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;", text):
        return re.sub(declared, "", text, count=1)
    return re.sub(declared, rf"wire \1 {port};", text, count=1)


def dropped_ports(text, reference, top, drops):
    """Takes each named output off the netlist, then holds its ports to the reference's."""
    golden = port_list(open(reference).read(), top)
    ours = port_list(text, top)
    faults = []
    for port in drops:
        if port in golden:
            faults.append(f"port {port} is a port of the reference, so it may not be dropped")
        elif (ours.get(port) or ("",))[0] != "output":
            faults.append(f"port {port} is no output of the netlist")
        else:
            text = without_output(text, top, port)
            del ours[port]
    for port in sorted(set(golden) | set(ours)):
        if port not in ours:
            faults.append(f"port {port} of the reference is missing from the netlist")
        elif port not in golden:
            faults.append(f"port {port} of the netlist is not in the reference and not dropped")
        elif ours[port] != golden[port]:
            faults.append(f"port {port} is {' '.join(filter(None, ours[port]))} in the netlist "
                          f"and {' '.join(filter(None, golden[port]))} in the reference")
    return text, faults


GATE_BOX = "clock_gate"
TEST_ENABLE = "scan_en"


def black_boxes(text):
    return "".join(re.findall(r"^\(\* blackbox \*\)\nmodule .*?^endmodule\n", text, re.S | re.M))


def wrapper_box(path, job_dir):
    ports_file = os.path.join(job_dir, "wrapper_ports.json")
    subprocess.run(["gatesyn", "ports", "--top", GATE_BOX, "-o", ports_file, path], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    ports = json.load(open(ports_file))["modules"][GATE_BOX]["ports"]
    lines = ["(* blackbox *)", f"module {GATE_BOX}({', '.join(ports)});"]
    for name, port in ports.items():
        width = len(port["bits"])
        lines.append(f"  {port['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    return "\n".join(lines + ["endmodule", ""])


def escaped(name):
    return "\\" + name + " "


def gate_instance(text, gate):
    return re.search(rf"\b{GATE_BOX}\s+{re.escape(escaped(gate))}\s*\((.*?)\);", text, re.S)


def read_named(path, top):
    entries = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words or words[0] != top:
            continue
        if len(words) < 3 or words[1] not in ("enable", "new") or (words[1] == "new") != (len(words) > 3):
            raise SystemExit(f"{path}:{number}: expected 'TOP enable GATE' or 'TOP new GATE REGISTER..'")
        entries.append((words[1], words[2], words[3:]))
    return entries


def register_bit(instance):
    """The register name of a flop and its bit, or None for a single bit."""
    name = instance.split("$")[0]
    bit = re.search(r"\[(\d+)\]$", name)
    return (name[:bit.start()], int(bit.group(1))) if bit else (name, None)


def listed_register(entry):
    """A register of the list, NAME or NAME[HIGH:LOW], as its name and the bits that it covers."""
    part = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", entry)
    if not part:
        return entry, None
    return part.group(1), range(int(part.group(3)), int(part.group(2)) + 1)


def with_new_gates(text, top, entries, clock, test_enable):
    """Puts each new gate into the reference, always open, ahead of its registers."""
    faults = []
    wires = []
    gates = []
    flops = 0
    for kind, gate, registers in entries:
        if kind != "new":
            continue
        net = escaped(gate + ".gated_clk")
        moved = {register: 0 for register in registers}
        covered = [(register,) + listed_register(register) for register in registers]

        def reclocked(match):
            name, bit = register_bit(match.group(2))
            for register, base, bits in covered:
                if name == base and (bits is None or bit in bits):
                    moved[register] += 1
                    return match.group(1) + f".CLK({net})"
            return match.group(0)

        text = re.sub(rf"^(\s*\S+\s+\\(\S+)\s+\(\s*)\.CLK\({re.escape(clock)}\)", reclocked, text, flags=re.M)
        faults += [f"register {register} of new gate {gate} has no flop on {clock} in the reference"
                   for register, count in moved.items() if count == 0]
        flops += sum(moved.values())
        wires.append(f"  wire {net};\n")
        gates.append(f"  {GATE_BOX} {escaped(gate)} (.clk({clock}),.enable(1'b1),.test_enable({test_enable}),"
                     f".gated_clk({net}));\n")
    header = re.search(rf"^module {re.escape(top)}\s*\(.*?\);\n", text, re.S | re.M)
    text = text[:header.end()] + "".join(wires) + text[header.end():]
    end = text.index("endmodule", header.end())
    return text[:end] + "".join(gates) + text[end:], flops, faults


def with_enables_cut(text, top, gates):
    """Drives the enable pin of each gate from an input of its own."""
    ports = []
    for index, gate in enumerate(gates):
        port = f"named_enable_{index}"
        instance = gate_instance(text, gate)
        pins = re.sub(r"\.enable\(([^()]*)\)", f".enable({port})", instance.group(1), count=1)
        text = text[:instance.start(1)] + pins + text[instance.end(1):]
        ports.append(port)
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);\n", text, re.S | re.M)
    names = header.group(1).rstrip() + ", " + ", ".join(ports)
    declarations = "".join(f"  input {port};\n" for port in ports)
    return text[:header.start(1)] + names + ");\n" + declarations + text[header.end():]


def job_lines(arguments, libs, reference_boxes, netlist_boxes, boxed_clocks):
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{reference_boxes}']",
        f"  - ['in/net.v', '{netlist_boxes}']",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clock or ["clk"]) + "]",
        "budget_wall_s: 1800",
        f"threads: {arguments.threads}",
        "report_json: report.json",
    ]
    # a paired job takes no x of the reference as a free choice
    if arguments.paired:
        lines += ["registers: paired", "coarse_cells: words", "golden_x: free"]
        # clocks out of a box are not plain, and the words reading wants plain controls beside the control rule
        if not boxed_clocks:
            lines.append("controls: plain")
    else:
        lines += ["mode: replace", "golden_x: dont_care", "coarse_cells: true"]
    if arguments.hints:
        lines.append("hints: ['in/stages']")
    if arguments.scan:
        lines.append("constants: {scan_en: 0}")
    if (arguments.clock and len(arguments.clock) > 1) or boxed_clocks:
        lines.append("control_rule: off")
    return lines


def write_job(job_dir, arguments, lines, reference, netlist, boxes, reference_boxes=""):
    inputs = os.path.join(job_dir, "in")
    os.makedirs(inputs, exist_ok=True)
    if reference is not None:
        open(os.path.join(inputs, "ref.v"), "w").write(reference)
        open(os.path.join(inputs, "ref.v.boxes"), "w").write(reference_boxes)
    if boxes:
        open(os.path.join(inputs, "boxes.v"), "w").write(boxes)
    open(os.path.join(inputs, "net.v"), "w").write(netlist)
    if arguments.hints:
        shutil.copytree(arguments.hints, os.path.join(inputs, "stages"))
    open(os.path.join(job_dir, "job.yaml"), "w").write("\n".join(lines) + "\n")


def run_job(job_dir, name):
    """Runs one job of a named check; returns its exit and report, or None where it wrote none."""
    with open(os.path.join(os.path.dirname(job_dir), name + ".log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job_dir, stdout=log, stderr=log)
    path = os.path.join(job_dir, "report.json")
    return result.returncode, json.load(open(path)) if os.path.exists(path) else None


def named_verdict(code, text):
    print(f"Named verdict: {'PASS' if code == 0 else 'FAIL'}, {text}")
    return code


def named_check(arguments, libs, job_dir, reference, netlist, boxes):
    """Returns 0 when exactly the named enables differ and all else is proved."""
    entries = read_named(arguments.named, arguments.top)
    if not entries:
        return named_verdict(4, f"{arguments.named} names no gate of {arguments.top}")

    # a reference with no gate of its own gets the wrapper's box from its source
    reference_boxes = ""
    if not re.search(rf"^module {GATE_BOX}\b", boxes, re.M):
        reference_boxes = wrapper_box(arguments.gate_wrapper, job_dir)
        boxes += reference_boxes

    faults = []
    for kind, gate, registers in entries:
        if not gate_instance(netlist, gate):
            faults.append(f"gate {gate} is not in the netlist")
        if (kind == "enable") != bool(gate_instance(reference, gate)):
            faults.append(f"gate {gate} is {'not ' if kind == 'enable' else ''}in the reference")
    clock = (arguments.clock or ["clk"])[0]
    opened, moved, missing = with_new_gates(reference, arguments.top, entries, clock, TEST_ENABLE)
    for fault in faults + missing:
        print(f"named: {fault}")
    if faults or missing:
        return named_verdict(4, "the named gates do not fit the designs")
    changed = sum(kind == "enable" for kind, _, _ in entries)
    print(f"named: {len(entries)} gates of {arguments.top} in {arguments.named}, {changed} with a changed enable "
          f"and {len(entries) - changed} new, ahead of {moved} flops", flush=True)
    lines = job_lines(arguments, libs, "in/ref.v.boxes", "in/boxes.v", True)

    # every point that differs
    differences_dir = os.path.join(job_dir, "differences")
    write_job(differences_dir, arguments, lines + ["max_reported_differences: 100000"], opened, netlist, boxes,
              reference_boxes)
    found, report = run_job(differences_dir, "differences")
    if report is None or found not in (0, 1):
        return named_verdict(2, f"the search for differences ended with exit {found} and no list")
    points = report["designs"][0]["compare_points"]["common"]
    print(f"differences: {report['verdict']} (exit {found}), {points} compare points")
    diagnosis = report["diagnosis"]
    named = {gate + ".enable" for _, gate, _ in entries}
    differing = set()
    for failing in diagnosis["failing"] if found == 1 else []:
        point = failing["golden"] if failing["golden"] == failing["candidate"] else \
            f"{failing['golden']} / {failing['candidate']}"
        differing.add(point)
    for point in sorted(differing):
        print(f"differs: {point} ({'named' if point in named else 'NOT NAMED'})")
    for unpaired in diagnosis["unmatched"] if found == 1 else []:
        print(f"unpaired: {unpaired['register']} of the {unpaired['design']} ({unpaired['cause']})")
    if found == 1 and (diagnosis["undecided"] or diagnosis["failing_found"] != len(diagnosis["failing"])):
        return named_verdict(2, f"the list above holds {len(diagnosis['failing'])} of {diagnosis['failing_found']} "
                                f"points that differ, and {diagnosis['undecided']} stay undecided: {report['why']}")
    for point in sorted(named - differing):
        print(f"named but equal: {point}")
    if found == 1 and not differing:
        return named_verdict(1, f"the designs differ with no point listed: {report['why']}")

    # all but the named enables
    proof_dir = os.path.join(job_dir, "proof")
    gates = [gate for _, gate, _ in entries]
    write_job(proof_dir, arguments, lines, with_enables_cut(opened, arguments.top, gates),
              with_enables_cut(netlist, arguments.top, gates), boxes, reference_boxes)
    proved, report = run_job(proof_dir, "proof")
    summary = report and (report["claim"] or report["why"])
    print(f"proof: {report['verdict'] if report else 'no report'} (exit {proved}) with the named enables cut: {summary}")

    unnamed = len(differing - named)
    stale = len(named - differing)
    if proved == 0 and not unnamed and not stale:
        return named_verdict(0, f"the {len(named)} named enables differ and the other {points - len(named)} "
                                f"compare points are proved equal")
    return named_verdict(1 if proved in (0, 1) else proved,
                         f"{unnamed} points differ that are not named, {stale} named enables do not differ, "
                         f"the proof of the rest ended with exit {proved}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("job_dir")
    parser.add_argument("--hints")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--macros", default="")
    parser.add_argument("--paired")
    parser.add_argument("--named")
    parser.add_argument("--gate-wrapper")
    parser.add_argument("--clock", action="append")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("rtl", nargs="*")
    arguments = parser.parse_intermixed_args()
    if not arguments.paired and not arguments.rtl:
        parser.error("RTL files are needed unless --paired names a reference")
    if (arguments.drop_port or arguments.named) and not arguments.paired:
        parser.error("--drop-port and --named need --paired")
    if arguments.named and not arguments.gate_wrapper:
        parser.error("--named needs --gate-wrapper, the source of the gate wrapper")

    # eqcheck refuses linked paths and inputs in its own folder
    job_dir = os.path.realpath(arguments.job_dir)
    inputs = os.path.join(job_dir, "in")
    shutil.rmtree(job_dir, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(arguments.macros.split())

    reference = None
    boxes = ""
    if arguments.paired:
        reference = open(arguments.paired).read()
        boxes = black_boxes(reference)
    else:
        command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
                   "--findings", os.path.join(inputs, "ref.v.findings")]
        command += [word for lib in libs for word in ("--lib", lib)]
        removed = arguments.remove_port + (["scan_out"] if arguments.scan else [])
        command += [word for port in removed for word in ("--remove-port", port)]
        command += [word for box in arguments.blackbox for word in ("--blackbox", box)]
        subprocess.run(command + arguments.rtl, check=True)

    text = open(arguments.netlist).read()
    if arguments.scan:
        text = without_scan_outputs(text, arguments.top)
    if arguments.drop_port:
        text, faults = dropped_ports(text, arguments.paired, arguments.top, arguments.drop_port)
        for fault in faults:
            print(f"ports: {fault}", flush=True)
        if faults:
            print("Verdict: PORTS-DIFFER (the job was not run)", flush=True)
            sys.exit(4)
        print(f"ports: {', '.join(arguments.drop_port)} taken off the netlist; the other ports agree with the reference",
              flush=True)

    if arguments.named:
        sys.exit(named_check(arguments, libs, job_dir, reference, text, boxes))

    netlist_boxes = "in/boxes.v" if boxes else "in/ref.v.boxes"
    write_job(job_dir, arguments, job_lines(arguments, libs, "in/ref.v.boxes", netlist_boxes, bool(boxes)),
              reference, text, boxes)

    # only exit 0 is a proof
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job_dir)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()

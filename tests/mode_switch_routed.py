#!/usr/bin/env python3
"""Routed netlist for the Verilator mode-switch run, with SDF delays on the clock mux path."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Kit models are RVT, the netlist uses LVT and SLVT
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MUX_PREFIX = "clock_mux/"
MUX_COMBINE = "clock_mux/clk_core_combine"
SELECT_NET = "mode_ctrl.select_slow"


def fail(message):
    print(f"FAIL mode_switch_routed: {message}")
    sys.exit(1)


def plain(name):
    """Netlist or SDF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\\(.)", r"\1", name)


ORIGINAL = {}


def verilog_name(name):
    if name in ORIGINAL:
        return ORIGINAL[name]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    bit = re.fullmatch(r"(.*)(\[\d+\])", name)
    if bit and not bit.group(1).startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bit.group(1)):
        return name
    return "\\" + name + " "


# Cell and macro models

def module_ports(text):
    """Port name to (direction, width) for every module in a Verilog text."""
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)^\s*endmodule", text,
                             re.S | re.M):
        name, body = match.group(1), match.group(2) + ";" + match.group(3)
        ports = {}
        for direction, rng, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?)\s*[;)]",
                body):
            width = 1
            if rng:
                high, low = map(int, re.findall(r"\d+", rng))
                width = abs(high - low) + 1
            for port in re.split(r"[\s,]+", names.strip()):
                if port and port not in ("wire", "reg", "logic"):
                    ports[port] = (direction, width)
        modules[name] = ports
    return modules


def build_models(kit_dir, macro_files, masters, out_path):
    kit_text = {name: (kit_dir / name).read_text() for name in KIT_FILES}
    primitives = {}
    kit_modules = {}
    for text in kit_text.values():
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^`celldefine\s*\n\s*module\s+(\w+).*?^endmodule\s*\n`endcelldefine", text,
                                 re.S | re.M):
            kit_modules[match.group(1)] = match.group(0)

    macro_ports = {}
    macro_text = []
    for path in macro_files:
        text = Path(path).read_text()
        macro_ports.update(module_ports(text))
        macro_text.append(text)

    ports = {}
    missing = []
    copies = []
    for master in sorted(masters):
        if master in macro_ports:
            ports[master] = macro_ports[master]
            continue
        flavour = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL)", master)
        source = flavour and kit_modules.get(flavour.group(1) + "_ASAP7_75t_R")
        if not source:
            missing.append(master)
            continue
        text = re.sub(r"\bmodule\s+\w+", "module " + master, source, count=1)
        copies.append(text)
        ports[master] = module_ports(text)[master]
    if missing:
        fail(f"{len(missing)} cell masters of the netlist have no model: {' '.join(missing[:8])}")

    with open(out_path, "w") as out:
        out.write("// Kit cell models renamed to the netlist's flavours, written by tests/mode_switch_routed.py\n")
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for text in copies:
            out.write(text + "\n\n")
    return ports, len(copies)


# Netlist

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+\s|[\w$]+(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")


def pin_nets(expression, width):
    """Nets of a pin connection, LSB first, None where a bit is open."""
    expression = expression.strip()
    if not expression:
        return [None] * width
    if expression.startswith("{"):
        nets = NET.findall(expression[1:-1] + " ")
        nets.reverse()
    else:
        nets = NET.findall(expression + " ")
    if len(nets) != width:
        raise ValueError(f"connection {expression[:60]} has {len(nets)} nets for {width} bits")
    nets = [re.sub(r"\s+", "", n) if not n.startswith("\\") else n.strip() + " " for n in nets]
    for net in nets:
        ORIGINAL.setdefault(plain(net), net)
    return nets


def read_netlist(path):
    text = Path(path).read_text()
    head = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not head:
        fail(f"no module in {path}")
    body_start = head.end()
    body_end = text.rindex("endmodule")
    statements = text[body_start:body_end].split(";")
    return head.group(1), text[:head.start()], text[head.start():body_start], statements


def port_directions(statements):
    inputs = set()
    outputs = set()
    for statement in statements:
        match = re.match(r"\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\S+)\s*$", statement)
        if not match:
            continue
        target = inputs if match.group(1) == "input" else outputs
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                target.add(f"{match.group(5)}[{bit}]")
        else:
            target.add(match.group(5))
    return inputs, outputs


# Arc sense of a kit cell by its name: an inverting gate, a non-inverting
# one, or a flop or latch whose delay is from its clock

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
NEGATIVE = ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI")
POSITIVE = ("BUF", "HB", "AND", "OR", "AO", "OA")
CONSTANT = re.compile(r"\d+'[bhd][0-9a-fA-F_]+")


def arc_sense(master):
    if master.startswith(SEQUENTIAL):
        return "sequential"
    if master.startswith(NEGATIVE):
        return "negative"
    if master.startswith(POSITIVE):
        return "positive"
    return None


# SDF

TRIPLE = re.compile(r"\(\s*([-\d.]*)\s*(?::\s*([-\d.]*)\s*:\s*([-\d.]*))?\s*\)")


def pick(triple, field):
    values = triple.groups()
    if values[1] is None and values[2] is None:
        chosen = values[0]
    else:
        chosen = {"min": values[0], "typ": values[1], "max": values[2]}[field]
    return float(chosen) if chosen not in (None, "") else None


def read_sdf(path, field):
    scale_fs = None
    cells = {}
    interconnect = defaultdict(lambda: [0.0, 0.0])
    wires = {}
    counts = defaultdict(int)
    instance = None
    celltype = None
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+([\d.]+)\s*(fs|ps|ns|us)\)", stripped)
                scale_fs = float(match.group(1)) * {"fs": 1, "ps": 1e3, "ns": 1e6, "us": 1e9}[match.group(2)]
            elif stripped.startswith("(CELLTYPE"):
                celltype = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                name = stripped[len("(INSTANCE"):-1].strip()
                instance = plain(name) if name else ""
                if instance:
                    cells[instance] = {"type": celltype, "paths": defaultdict(lambda: [0.0, 0.0]),
                                       "arcs": defaultdict(lambda: [0.0, 0.0])}
            elif "(IOPATH" in stripped:
                body = stripped[stripped.index("(IOPATH") + len("(IOPATH"):]
                match = re.match(r"\s*(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(.*)$", body)
                if not match or instance is None:
                    fail(f"SDF line not understood: {stripped[:100]}")
                triples = [pick(t, field) for t in TRIPLE.finditer(match.group(3))]
                triples = [t for t in triples if t is not None]
                if not triples:
                    counts["iopath_empty"] += 1
                    continue
                rise, fall = triples[0], triples[1] if len(triples) > 1 else triples[0]
                path = cells[instance]["paths"][plain(match.group(2))]
                path[0] = max(path[0], rise)
                path[1] = max(path[1], fall)
                source = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", match.group(1))
                arc = cells[instance]["arcs"][(plain(source), plain(match.group(2)))]
                arc[0] = max(arc[0], rise)
                arc[1] = max(arc[1], fall)
                counts["iopath"] += 1
            elif stripped.startswith("(COND"):
                counts["iopath_conditional"] += 1
            elif stripped.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)$", stripped)
                triples = [pick(t, field) for t in TRIPLE.finditer(match.group(3))]
                triples = [t for t in triples if t is not None]
                rise, fall = triples[0], triples[1] if len(triples) > 1 else triples[0]
                entry = interconnect[pin_key(match.group(1))]
                entry[0] = max(entry[0], rise)
                entry[1] = max(entry[1], fall)
                wires[pin_key(match.group(2))] = (rise, fall)
                counts["interconnect"] += 1
            elif stripped.startswith(("(SETUP", "(HOLD", "(WIDTH", "(PERIOD", "(RECOVERY", "(REMOVAL", "(SETUPHOLD")):
                counts["timing_checks"] += 1
    if scale_fs is None:
        fail(f"no TIMESCALE in {path}")
    return scale_fs, cells, interconnect, wires, counts


def pin_key(name):
    """(instance, pin) of an SDF pin name; the instance is '' for a port."""
    split = None
    index = 0
    while index < len(name):
        if name[index] == "\\":
            index += 2
            continue
        if name[index] == "/":
            split = index
        index += 1
    if split is None:
        return ("", plain(name))
    return (plain(name[:split]), plain(name[split + 1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--sdf", nargs="+", required=True, help="CORNER=FILE[:min|max]")
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    module, preamble, header, statements = read_netlist(args.netlist)
    inputs, outputs = port_directions(statements)

    # Instances
    parsed = []
    masters = set()
    for number, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
            continue
        masters.add(match.group(1))
        parsed.append((number, match.group(1), plain(match.group(2)), match.group(3)))
    ports, copied = build_models(Path(args.kit), args.macros, masters, out / "cells.v")

    # Connections
    instances = {}
    pins = {}
    loads = defaultdict(list)
    driver = {}
    all_outputs = []
    for number, master, instance, connections in parsed:
        instances[instance] = master
        pins[instance] = []
        for pin_match in PIN.finditer(connections):
            pin, expression = pin_match.group(1), pin_match.group(2)
            if pin not in ports[master]:
                fail(f"{instance}: pin {pin} not in the model of {master}")
            direction, width = ports[master][pin]
            try:
                nets = pin_nets(expression, width)
            except ValueError as error:
                fail(f"{instance}.{pin}: {error}")
            pins[instance].append((pin, direction, width, nets, pin_match.span()))
            for bit, net in enumerate(nets):
                bit_pin = pin if width == 1 else f"{pin}[{bit}]"
                if net is None:
                    continue
                if direction == "output":
                    driver[plain(net)] = instance
                    all_outputs.append((instance, bit_pin))
                else:
                    loads[plain(net)].append((instance, bit_pin))

    # Delay scope: the mux cells and the buffers in front of them up to the pins
    scope = {name for name in instances if name.startswith(MUX_PREFIX)}
    frontier = list(scope)
    while frontier:
        instance = frontier.pop()
        for pin, direction, width, nets, _ in pins[instance]:
            if direction == "output":
                continue
            for net in nets:
                source = driver.get(plain(net)) if net else None
                if source and source not in scope and re.match(r"^(BUF|INV|CKINV)", instances[source]):
                    scope.add(source)
                    frontier.append(source)

    # Each input pin of a scope cell gets a delay element in front of it, with
    # its wire and, for a gate, the cell's delay from that pin. A gate's delay
    # depends on the input that switched, so it cannot sit at the output,
    # where one element would have to stand for every arc of the cell. A
    # flop's clock to output delay stays at its output.
    elements = []
    sense = {}
    for instance in scope:
        sense[instance] = arc_sense(instances[instance])
        if sense[instance] is None:
            fail(f"{instance}: no arc sense known for {instances[instance]}")
    for number, master, instance, connections in parsed:
        if instance not in scope:
            continue
        pieces = []
        last = 0
        outputs_of_gate = [pin for pin, direction, *_ in pins[instance] if direction == "output"]
        if sense[instance] != "sequential" and len(outputs_of_gate) != 1:
            fail(f"{instance}: a gate on the mux path with {len(outputs_of_gate)} outputs is not handled")
        for pin, direction, width, nets, (begin, finish) in pins[instance]:
            new = []
            for bit, net in enumerate(nets):
                bit_pin = pin if width == 1 else f"{pin}[{bit}]"
                if net is None or CONSTANT.fullmatch(net.strip()):
                    new.append(net)
                elif direction == "output":
                    if sense[instance] == "sequential":
                        new.append(f"sdf_out_{len(elements)}")
                        elements.append(("output", instance, bit_pin, net))
                    else:
                        new.append(net)
                else:
                    new.append(f"sdf_in_{len(elements)}")
                    elements.append(("input", instance, bit_pin, net))
            if all(n is None for n in new):
                replacement = f".{pin}()"
            elif width == 1:
                replacement = f".{pin}({new[0]})"
            else:
                bits = [n if n is not None else "" for n in reversed(new)]
                if any(b == "" for b in bits):
                    fail(f"{instance}.{pin}: a partly open bus is not handled")
                replacement = f".{pin}({{{', '.join(bits)}}})"
            pieces.append(connections[last:begin])
            pieces.append(replacement)
            last = finish
        pieces.append(connections[last:])
        statements[number] = f"\n {master} {verilog_name(instance)} ({''.join(pieces)})"

    # Delays of each corner. The whole SDF is matched against the netlist, and
    # the scope takes its cell and wire delays from it.
    connected = set(all_outputs)
    for spec in args.sdf:
        name, rest = spec.split("=", 1)
        path, _, field = rest.partition(":")
        scale_fs, cells, interconnect, wires, counts = read_sdf(path, field or "max")
        problems = []
        for instance in cells:
            if instance not in instances:
                problems.append(f"SDF instance {instance} not in the netlist")
            elif cells[instance]["type"] != instances[instance]:
                problems.append(f"{instance} is {instances[instance]} in the netlist and {cells[instance]['type']} "
                                f"in the SDF")
        annotated = set()
        for instance, cell in cells.items():
            for pin in cell["paths"]:
                if (instance, pin) in connected:
                    annotated.add((instance, pin))
                else:
                    counts["iopath_open_output"] += 1
        unannotated = [f"{i}/{p}" for i, p in all_outputs
                       if (i, p) not in annotated and not instances[i].startswith(("TIEHI", "TIELO"))]
        for instance, pin in interconnect:
            if instance == "" and pin not in inputs:
                problems.append(f"INTERCONNECT from {pin}, not an input port")
            elif instance and (instance, pin) not in connected:
                problems.append(f"INTERCONNECT from {instance}/{pin}, not a connected output")

        delays = []
        for kind, instance, pin, net in elements:
            cell = cells.get(instance)
            if cell is None:
                problems.append(f"scope cell {instance} has no SDF entry")
                delays.append((0.0, 0.0))
                continue
            if kind == "output":
                rise, fall = cell["paths"].get(pin, (None, None))
                if rise is None:
                    problems.append(f"scope output {instance}/{pin} has no IOPATH")
                    rise = fall = 0.0
            else:
                rise, fall = wires.get((instance, pin), (0.0, 0.0))
                if sense[instance] != "sequential":
                    output = [p for p, direction, *_ in pins[instance] if direction == "output"][0]
                    arc = cell["arcs"].get((pin, output))
                    if arc is None:
                        problems.append(f"scope input {instance}/{pin} has no IOPATH to {output}")
                        arc = (0.0, 0.0)
                    # A negative arc's input rise is the output's fall
                    if sense[instance] == "negative":
                        rise, fall = rise + arc[1], fall + arc[0]
                    else:
                        rise, fall = rise + arc[0], fall + arc[1]
            delays.append((rise, fall))
        if problems or unannotated:
            for text in problems[:10]:
                print(f"FAIL mode_switch_routed {name} sdf: {text}")
            for text in unannotated[:10]:
                print(f"FAIL mode_switch_routed {name} sdf: {text} has no delay in the SDF")
            fail(f"{name}: {len(problems)} SDF entries not applied, {len(unannotated)} outputs without a delay")

        femto = [(max(round(r * scale_fs), 0), max(round(f * scale_fs), 0)) for r, f in delays]
        with open(out / f"delays_{name}.hex", "w") as table:
            for rise, fall in femto:
                table.write(f"{rise:08x}\n{fall:08x}\n")
        checksum = sum(r + f for r, f in femto) & 0xFFFFFFFF
        with open(out / f"corner_{name}.txt", "w") as summary:
            summary.write(f"checksum {checksum}\n")
        path_ps = {f"{i}/{p}": (r / 1000.0, f / 1000.0) for (_, i, p, _), (r, f) in zip(elements, femto)}
        print(f"SDF {name}: {len(cells)} cells, {counts['iopath']} IOPATH ({counts['iopath_conditional']} "
              f"conditional) and {counts['interconnect']} INTERCONNECT entries match the netlist, every "
              f"connected output has a delay; {counts['timing_checks']} timing checks not simulated")
        print(f"SDF {name}: {len(elements)} delay elements on the mux path, " + ", ".join(
            f"{key} {rise:.1f}/{fall:.1f} ps" for key, (rise, fall) in path_ps.items()
            if key.startswith((MUX_COMBINE, "clock_mux/clk_fast_gate/", "clock_mux/clk_slow_gate/"))))
        print(f"SDF {name}: delays are given at the element's input edge; a gate's element carries its wire and "
              f"the arc from that pin")

    # Netlist with the elements
    combine = [nets for pin, direction, width, nets, _ in pins.get(MUX_COMBINE, []) if direction == "output"]
    if len(combine) != 1 or len(combine[0]) != 1:
        fail(f"no single output net on {MUX_COMBINE}")
    root = plain(combine[0][0])
    select_net = SELECT_NET
    if not any(select_net == plain(n) for n in loads):
        fail(f"no net {select_net} in the netlist")
    with open(out / "isonoe_rpf.v", "w") as netlist:
        netlist.write("// Routed netlist with delay elements on the clock mux path, written by tests/mode_switch_routed.py\n")
        netlist.write(preamble)
        netlist.write(header)
        netlist.write(";".join(statements[:-1]) + ";\n")
        netlist.write(f"\n int unsigned sdf_delay_fs [0:{2 * len(elements) - 1}];\n")
        for index, (kind, instance, pin, net) in enumerate(elements):
            netlist.write(f" wire sdf_{'out' if kind == 'output' else 'in'}_{index};\n")
        for index, (kind, instance, pin, net) in enumerate(elements):
            if kind == "output":
                source, target = f"sdf_out_{index}", verilog_name(plain(net))
            else:
                source, target = verilog_name(plain(net)), f"sdf_in_{index}"
            netlist.write(f" rpf_sdf_delay sdf_element_{index} (.a({source}), .rise_fs(sdf_delay_fs[{2 * index}]), "
                          f".fall_fs(sdf_delay_fs[{2 * index + 1}]), .y({target}));\n")
        netlist.write(f"""
 // Delays of the corner, and their sum for the script to compare
 initial begin
  string delay_table;
  longint unsigned sum;
  if (!$value$plusargs("sdf_delays=%s", delay_table)) begin
   $display("FAIL mode_switch_routed: no +sdf_delays table");
   $finish;
  end
  for (int i = 0; i < {2 * len(elements)}; i++) sdf_delay_fs[i] = 32'hFFFFFFFF;
  $readmemh(delay_table, sdf_delay_fs);
  sum = 0;
  for (int i = 0; i < {2 * len(elements)}; i++) sum += sdf_delay_fs[i];
  $display("SDF loaded %0d delays from %s, checksum %0d", {2 * len(elements)}, delay_table, sum & 64'hFFFFFFFF);
 end
""")
        netlist.write(f" wire probe_clk_core = {verilog_name(root)};\n")
        netlist.write(f" wire probe_select_slow = {verilog_name(select_net)};\n")
        netlist.write("endmodule\n")
    with open(out / "netlist.txt", "w") as summary:
        summary.write(f"elements {len(elements)}\ncells {len(instances)}\nmodels {copied}\n")
        summary.write(f"root {root}\n")
    print(f"NETLIST: {len(instances)} instances of {len(masters)} masters, {copied} kit models copied, "
          f"{len(elements)} delay elements, mux output net {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

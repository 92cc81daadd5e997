#!/usr/bin/env python3
"""Scan shift simulation through every chain of an isonoe_rpf netlist, against the chains that the netlist wires."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

MAX_CHAIN = 2000
CHAINS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core", 4: "clk_core",
          5: "clk_host", 6: "clk_host", 7: "clk_ring"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
MIN_WINDOW = 256
EXTRA_CYCLES = 300

KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_FLAVOURS = ("RVT", "LVT", "SLVT")
MACRO_MODELS = "rtl/macros"


class Netlist:
    """Instances, their pin nets and the driver of each net, from a flat structural Verilog."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.ports(words[0], words[1])
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            elif words[0] in ("module", "wire", "endmodule", "inout"):
                continue
            else:
                self.instance(statement)

    def ports(self, direction, declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.+)", declaration.strip())
        target = self.inputs if direction == "input" else self.outputs
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), net_name(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                target.add(f"{name}[{bit}]")
        else:
            target.add(net_name(declaration))

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"statement not understood: {statement[:120]}")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        self.instances[name] = (master, pins)

    def drivers(self, outputs_of):
        driver = {}
        for name, (master, pins) in self.instances.items():
            for pin in outputs_of.get(master, ()):
                if pin in pins:
                    driver[pins[pin]] = (name, pin)
        return driver


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def kit_models(out_dir):
    """Cell models written by Yosys from the kit's Liberty."""
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for flavour in KIT_FLAVOURS:
        for group in KIT_GROUPS:
            found = sorted(glob.glob(f"{library}/asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise RuntimeError(f"no {group} {flavour} Liberty in {library}")
            files.append(found[0])
    models = os.path.join(out_dir, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {f};" for f in files)
    subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "cells.log"), "-p",
                    f"{script} write_verilog -noattr {models}"], check=True, stdout=subprocess.DEVNULL)
    return models


def module_ports(path):
    outputs = defaultdict(set)
    names = set()
    module = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            names.add(module)
            continue
        match = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
        if match and module:
            outputs[module].add(match.group(1))
    return names, outputs


def extra_models(netlist, known, path):
    """Clock gates, whose function Liberty leaves out, and empty modules for cells without pins."""
    with open(path, "w") as out:
        for master in sorted({m for m, _ in netlist.instances.values()} - known):
            uses = [pins for m, pins in netlist.instances.values() if m == master]
            if CLOCK_GATE.match(master):
                out.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                          "  reg enable_latch;\n"
                          "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n"
                          "  assign GCLK = CLK & enable_latch;\n"
                          "endmodule\n")
            elif all(not pins for pins in uses):
                out.write(f"module {master} ();\nendmodule\n")
            else:
                raise RuntimeError(f"no model for {master}")


def step_back(netlist, driver, net):
    """From a net on a chain to the previous flop: (flop, its SI net, inversions) or (None, reason, 0)."""
    inversions = 0
    seen = set()
    while True:
        net = netlist.aliases.get(net, net)
        if net in seen:
            return None, f"a loop of buffers at net {net}", 0
        seen.add(net)
        if net in netlist.inputs:
            return None, net, inversions
        if net not in driver:
            return None, f"net {net}, which has no driver", inversions
        name, _ = driver[net]
        master, pins = netlist.instances[name]
        if SCAN_FLOP.match(master):
            return name, pins.get("SI", ""), inversions + 1
        if BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        else:
            return None, f"{name} ({master})", inversions


def trace_chains(netlist, driver):
    """Walks back from each scan_out through SI pins, buffers and inverters to scan_in."""
    chains = {}
    problems = []
    for chain in CHAINS:
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        while True:
            flop, net, count = step_back(netlist, driver, net)
            inversions += count
            if flop is None:
                break
            if flop in flops:
                problems.append(f"chain {chain} loops at {flop}")
                break
            flops.append(flop)
        if flop is None and net != f"scan_in[{chain}]":
            last = f"the SI path of {flops[-1]}" if flops else f"scan_out[{chain}]"
            problems.append(f"chain {chain} does not reach scan_in[{chain}]: {last} ends at {net}")
        chains[chain] = (list(reversed(flops)), inversions % 2)
    return chains, problems


def orphan_groups(netlist, driver, orphans, chained):
    """Sorts the scan flops on no chain by where their SI path leads."""
    groups = {}
    where = {}
    for start in sorted(orphans):
        if start in where:
            continue
        path = [start]
        net = netlist.instances[start][1].get("SI", "")
        while True:
            flop, net, _ = step_back(netlist, driver, net)
            if flop is None:
                kind = f"lead back to {net} but reach no scan_out"
                break
            if flop in where:
                kind = where[flop]
                break
            if flop in chained:
                kind = f"hang off a chain at {flop} and reach no scan_out"
                break
            if flop in path:
                kind = f"form a loop through {flop}"
                break
            path.append(flop)
        for flop in path:
            where[flop] = kind
        groups[kind] = groups.get(kind, 0) + len(path)
    return groups


def shift_delay(sent, seen):
    """The delay and inversion with which 'seen' repeats 'sent', over a window of at least MIN_WINDOW bits."""
    cycles = len(sent)
    for delay in range(0, cycles - MIN_WINDOW + 1):
        window = seen[delay:]
        if "x" in window:
            continue
        source = sent[:cycles - delay]
        if window == source:
            return delay, 0
        if window == source.translate(str.maketrans("01", "10")):
            return delay, 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "checks", "scan"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.netlist = os.path.abspath(args.netlist)
    args.out = os.path.abspath(args.out)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(args.out, exist_ok=True)

    try:
        netlist = Netlist(args.netlist)
        models = kit_models(args.out)
        known, outputs_of = module_ports(models)
        macro_files = sorted(glob.glob(f"{MACRO_MODELS}/*.v"))
        for path in macro_files:
            names, outputs = module_ports(path)
            known |= names
            outputs_of.update(outputs)
        extra = os.path.join(args.out, "extra_cells.v")
        extra_models(netlist, known, extra)
        for master in [m for m, _ in netlist.instances.values() if CLOCK_GATE.match(m)]:
            outputs_of[master] = {"GCLK"}
    except (OSError, ValueError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL scan: {error}")
        return 1

    # Chains as wired
    driver = netlist.drivers(outputs_of)
    chains, problems = trace_chains(netlist, driver)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    on_chains = set()
    for chain, (flops, _) in chains.items():
        on_chains |= set(flops)
    status = 0
    for problem in problems:
        print(f"FAIL scan: {problem}")
        status = 1
    if scan_flops - on_chains:
        for kind, count in orphan_groups(netlist, driver, scan_flops - on_chains, on_chains).items():
            print(f"FAIL scan: {count} scan flops on no chain {kind}")
        status = 1

    # Shift simulation, one domain at a time
    cycles = {}
    for chain, domain in CHAINS.items():
        cycles[domain] = max(cycles.get(domain, 0), len(chains[chain][0]))
    plusargs = [f"+seed={args.seed}"] + [f"+{domain[4:]}_cycles={count + EXTRA_CYCLES}"
                                          for domain, count in cycles.items()]
    simulation = os.path.join(args.out, "sim.vvp")
    log = os.path.join(args.out, "sim.log")
    build = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_check",
                            "tests/scan_shift_check.sv", args.netlist, models, extra] + macro_files,
                           capture_output=True, text=True)
    if build.returncode != 0:
        open(os.path.join(args.out, "build.log"), "w").write(build.stdout + build.stderr)
        first = next((line for line in build.stderr.splitlines() if "error" in line), "")
        print(f"FAIL scan: Icarus could not build the simulation (see {args.out}/build.log): "
              f"{first.split('error: ')[-1]}")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", simulation] + plusargs, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("FAIL scan: the shift simulation ran past 20 minutes")
        return 1
    open(log, "w").write(run.stdout + run.stderr)
    if "SCAN done" not in run.stdout:
        print(f"FAIL scan: the shift simulation did not finish (see {log})")
        return 1
    streams = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "SCAN":
            streams[(int(fields[1]), fields[3])] = fields[4]

    lengths = []
    for chain, domain in CHAINS.items():
        flops, parity = chains[chain]
        sent = streams.get((chain, "in"))
        seen = streams.get((chain, "out"))
        if sent is None or seen is None:
            print(f"FAIL scan chain {chain}: no shift data in {log}")
            status = 1
            continue
        found = shift_delay(sent, seen)
        if found is None:
            print(f"FAIL scan chain {chain} ({domain}): the output never repeats the input "
                  f"({len(flops)} flops wired)")
            status = 1
            continue
        length = found[0] + 1
        lengths.append(length)
        verdict = []
        if length != len(flops):
            verdict.append(f"shifts through {length} flops where the netlist wires {len(flops)}")
        if found[1] != parity:
            verdict.append(f"inverts {found[1]} times where the netlist wiring inverts {parity} (mod 2)")
        if length > MAX_CHAIN:
            verdict.append(f"is longer than {MAX_CHAIN} flops")
        if verdict:
            print(f"FAIL scan chain {chain} ({domain}): " + ", ".join(verdict))
            status = 1
        else:
            print(f"PASS scan chain {chain} ({domain}): {length} flops, shifted in and out on {domain} alone")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_flops_on_chains {len(on_chains)}")
    if lengths:
        print(f"FIGURE scan_longest_chain {max(lengths)}")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan link cut (--cut) or two swapped (--swap)."""

import argparse
import importlib.util
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("scan_shift_check", os.path.join(here, "../../scan_shift_check.py"))
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def rewire(text, instance, net):
    """Connects the SI pin of one instance to another net."""
    match = re.search(r"\s" + re.escape(verilog_name(instance).strip()) + r"\s*\(", text)
    end = text.index(";", match.end())
    statement = re.sub(r"\.SI\((?:[^()]|\([^()]*\))*\)", lambda _: f".SI({net})", text[match.end():end])
    return text[:match.end()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", action="store_true", help="leave the SI of one flop of chain 3 undriven")
    parser.add_argument("--swap", action="store_true", help="swap the SI nets of two flops of chain 2")
    args = parser.parse_args()

    netlist = check.Netlist(args.netlist)
    outputs = {master: {"Y", "QN", "Q", "GCLK", "H", "L"} for master, _ in netlist.instances.values()}
    chains, problems = check.trace_chains(netlist, netlist.drivers(outputs))
    if problems:
        sys.exit(f"the netlist's chains are already broken: {problems[0]}")
    text = open(args.netlist).read()

    if args.cut:
        flop = chains[3][0][600]
        text = rewire(text, flop, "scan_link_cut")
        print(f"chain 3: SI of {flop} left undriven")
    if args.swap:
        first, second = chains[2][0][300], chains[2][0][900]
        first_net = netlist.instances[first][1]["SI"]
        second_net = netlist.instances[second][1]["SI"]
        text = rewire(text, first, verilog_name(second_net))
        text = rewire(text, second, verilog_name(first_net))
        print(f"chain 2: SI of {first} and {second} swapped")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()

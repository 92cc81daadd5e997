#!/usr/bin/env python3
"""SLVT share of the standard cells of an isonoe_rpf database or netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")


def masters_of_netlist(path):
    """Every leaf instance, with each module of a hierarchical netlist counted once per instance of it."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for block in re.finditer(r"\bmodule\s+\\?([^\s(]+)(.*?)\bendmodule\b", text, flags=re.S):
        masters = modules.setdefault(block.group(1), [])
        for statement in block.group(2).split(";")[1:]:
            words = statement.split()
            if len(words) >= 2 and "(" in statement and words[0] not in ("input", "output", "inout", "wire",
                                                                          "assign", "reg"):
                masters.append(words[0].lstrip("\\"))
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top modules")

    def expand(name):
        for master in modules[name]:
            if master in modules:
                yield from expand(master)
            else:
                yield master

    return list(expand(tops[0]))


def masters_of_database(path):
    environment = dict(os.environ, SLVT_DB=path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slvt_share.tcl")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script], env=environment,
                         capture_output=True, text=True, timeout=600)
    masters = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("MASTER ")]
    if run.returncode != 0 or not masters:
        raise RuntimeError(f"OpenROAD could not list the instances of {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path", help="an .odb database or a structural Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = masters_of_database(args.path) if args.path.endswith(".odb") else masters_of_netlist(args.path)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL slvt: {error}")
        return 1

    # Tap, fill and decap cells have no logic and are left out, like the macros
    flavours = Counter()
    physical = 0
    macros = 0
    unknown = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if MACRO.match(master):
            macros += 1
        elif match and PHYSICAL.match(master):
            physical += 1
        elif match:
            flavours[match.group(2)] += 1
        else:
            unknown[master] += 1
    if unknown:
        name, count = unknown.most_common(1)[0]
        print(f"FAIL slvt: {sum(unknown.values())} instances of masters that are neither kit cells nor macros "
              f"({name} {count} times)")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL slvt: no standard cells in {args.path}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"FIGURE slvt_cells {flavours['SL']}")
    print(f"FIGURE standard_cells {cells}")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    print(f"NOTE slvt: counted {cells} standard cells ({flavours['L']} LVT, {flavours['R']} RVT, "
          f"{flavours['SL']} SLVT, {flavours['SRAM']} SRAM), leaving out {physical} tap, fill and decap cells "
          f"and {macros} macros")
    verdict = "PASS" if share <= args.limit else "FAIL"
    relation = "within" if share <= args.limit else "over"
    print(f"{verdict} slvt: {share:.1f}% of standard cells are SLVT, {relation} the {args.limit:g}% limit")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan chain lengths for the shift simulation

import argparse
import re
import sys

SCAN_CELL = re.compile(r"^sg13g2_sdf")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CHAIN = re.compile(r"^chain (\d+): (\d+) flops")


def module_cells(path):
    """Count the cells of every module in a netlist, by master."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        counts = {}
        for instance in INSTANCE.finditer(match.group(2)):
            master = instance.group(1)
            if master in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                continue
            counts[master] = counts.get(master, 0) + 1
        modules[match.group(1)] = counts
    return modules


def scan_flops(modules, name, seen=()):
    """Scan flops under one module, through its instances of other modules."""
    if name in seen:
        sys.exit(f"scan_chains: module {name} instantiates itself")
    total = 0
    for master, count in modules[name].items():
        if SCAN_CELL.match(master):
            total += count
        elif master in modules:
            total += count * scan_flops(modules, master, seen + (name,))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the stitch stage's chain report")
    parser.add_argument("chains", type=int, help="the number of chains that the level has")
    parser.add_argument("top", help="the level's module")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--out", required=True, help="file for the simulator's plusargs")
    options = parser.parse_args()

    # chain lengths as stitched
    lengths = {}
    for line in open(options.report):
        match = CHAIN.match(line)
        if match:
            chain = int(match.group(1))
            if chain in lengths:
                sys.exit(f"scan_chains: chain {chain} is listed twice in {options.report}")
            lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(options.chains)):
        sys.exit(f"scan_chains: {options.report} lists chains {sorted(lengths)}, not 0 to {options.chains - 1}")

    # Every scan flop of the netlist must stand in some chain.
    modules = {}
    for path in options.netlists:
        for name, counts in module_cells(path).items():
            if name in modules:
                sys.exit(f"scan_chains: module {name} is defined twice")
            modules[name] = counts
    if options.top not in modules:
        sys.exit(f"scan_chains: no module {options.top} in {options.netlists}")
    flops = scan_flops(modules, options.top)
    total = sum(lengths.values())
    for chain in sorted(lengths):
        print(f"scan_chains: chain {chain} has {lengths[chain]} flops")
    print(f"scan_chains: {total} flops in the chains, {flops} scan flops in the netlist")
    if total != flops:
        sys.exit(f"scan_chains: the chains hold {total} flops, but the netlist has {flops} scan flops")

    with open(options.out, "w") as plusargs:
        plusargs.write(" ".join(f"+chain{chain}={lengths[chain]}" for chain in sorted(lengths)) + "\n")


if __name__ == "__main__":
    main()

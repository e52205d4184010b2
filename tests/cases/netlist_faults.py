#!/usr/bin/env python3
# Faulty copies of a netlist for the own netlist checks

import argparse
import re
import sys


def instances(text):
    """Each instance as (start, end, master, name, pins), pins a dict of pin to net text."""
    found = []
    pattern = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) +\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        found.append((match.start(), match.end(), match.group(1), match.group(2).strip(), pins))
    return found


def set_pin(text, instance, pin, net):
    """Text with one pin of one instance connected to another net."""
    start, end, master, name, pins = instance
    block = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", block)
    if count != 1:
        sys.exit(f"netlist_faults: {name} has {count} pins {pin}")
    return text[:start] + changed + text[end:]


def scan_skip(text):
    # Take one flop out of its chain: the next flop's scan input is joined to
    # the scan input of the skipped one, so the chain is one flop shorter.
    cells = instances(text)
    drivers = {}
    for cell in cells:
        if cell[2].startswith("sg13g2_sdf") and "Q" in cell[4]:
            drivers[cell[4]["Q"].strip()] = cell
    for cell in cells:
        if not cell[2].startswith("sg13g2_sdf"):
            continue
        skipped = drivers.get(cell[4].get("SCD", "").strip())
        if skipped is not None and skipped is not cell:
            print(f"netlist_faults: {skipped[3]} taken out of its chain ahead of {cell[3]}")
            return set_pin(text, cell, "SCD", skipped[4]["SCD"])
    sys.exit("netlist_faults: no flop whose scan input comes straight from another flop")


def float_output(text, port):
    # Leave the buffer of one output port without a driver, so the port is unknown.
    for cell in instances(text):
        if cell[4].get("X", "").strip() == port:
            print(f"netlist_faults: {cell[3]} drives {port} and loses its input")
            return set_pin(text, cell, "A", "")
    sys.exit(f"netlist_faults: no buffer drives {port}")


def swap_gate(text):
    # Turn the first two-input NAND into a NOR, a change of function that an
    # equivalence check must find.
    for cell in instances(text):
        if cell[2] == "sg13g2_nand2_1":
            start, end = cell[0], cell[1]
            print(f"netlist_faults: {cell[3]} becomes sg13g2_nor2_1")
            return text[:start] + text[start:end].replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1) + text[end:]
    sys.exit("netlist_faults: no sg13g2_nand2_1 to change")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan_skip", "float_output", "swap_gate"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", help="the output port of float_output")
    options = parser.parse_args()
    text = open(options.netlist).read()
    if options.fault == "scan_skip":
        text = scan_skip(text)
    elif options.fault == "float_output":
        if not options.port:
            sys.exit("netlist_faults: float_output needs --port")
        text = float_output(text, options.port)
    else:
        text = swap_gate(text)
    with open(options.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()

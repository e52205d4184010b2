#!/usr/bin/env python3
# Antenna cases for the strict antenna check

import argparse
import os
import re
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

GATE_CELL = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"
TOP = "antenna_case"
CASES = ("open", "diode", "late_diode")

# Wire sizes in um: a Metal2 line of 0.3 by 800 um on an input of about
# 0.24 um2 of gate gives a ratio near 1000, five times the kit's 200.
VIA = 0.19
WIRE = 0.3
WIRE_Y = 7.0
WIRE_LENGTH = 800.0
BLOCK_TOP = 5.0
RATIO_LIMIT = 200.0


def pin_rects(lef, macro, pin):
    block = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", lef, re.M | re.S)
    if block is None:
        sys.exit(f"antenna_fault: the kit's LEF has no macro {macro}")
    body = re.search(rf"^\s*PIN {pin}\n(.*?)^\s*END {pin}\n", block.group(1), re.M | re.S)
    if body is None:
        sys.exit(f"antenna_fault: {macro} has no pin {pin} in the kit's LEF")
    rects, layer = [], None
    for line in body.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "Metal1":
            rects.append(db.DBox(*[float(word) for word in words[1:5]]))
    if not rects:
        sys.exit(f"antenna_fault: pin {pin} of {macro} has no Metal1 shape in the kit's LEF")
    return rects


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def via_at(point):
    return db.DBox(point.x - VIA / 2, point.y - VIA / 2, point.x + VIA / 2, point.y + VIA / 2)


def region(cell, layer_index):
    merged = db.Region(cell.begin_shapes_rec(layer_index))
    merged.merge()
    return merged


def build(case, kit_gds, lef_text, output):
    layout = db.Layout()
    layout.read(kit_gds)
    for name in (GATE_CELL, DIODE_CELL):
        if layout.cell(name) is None:
            sys.exit(f"antenna_fault: {kit_gds} has no cell {name}")
    layers = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, METAL1, VIA1, METAL2, VIA2, METAL3)}
    gate_pin = pin_rects(lef_text, GATE_CELL, "A")[0]
    diode_pin = max(pin_rects(lef_text, DIODE_CELL, "A"), key=lambda rect: rect.height())
    others = [rect for pin in ("Y", "VDD", "VSS") for rect in pin_rects(lef_text, GATE_CELL, pin)]
    diode_supplies = [rect for pin in ("VDD", "VSS") for rect in pin_rects(lef_text, DIODE_CELL, pin)]

    # Place the gate's cell in a block, as a partition holds it
    block = layout.create_cell("antenna_block")
    block.insert(db.DCellInstArray(layout.cell(GATE_CELL).cell_index(), db.DTrans()))
    shapes = {key: block.shapes(index) for key, index in layers.items()}
    pin_centre = gate_pin.center()
    shapes[VIA1].insert(via_at(pin_centre))
    shapes[METAL2].insert(box(pin_centre.x - WIRE / 2, pin_centre.y - WIRE / 2, pin_centre.x + WIRE / 2, BLOCK_TOP))

    # Join a diode to the input on Metal1, west of the gate's cell
    if case == "diode":
        diode_x = -layout.cell(DIODE_CELL).dbbox().width()
        block.insert(db.DCellInstArray(layout.cell(DIODE_CELL).cell_index(), db.DTrans(diode_x, 0)))
        strap = box(diode_x + diode_pin.center().x, gate_pin.bottom, pin_centre.x, gate_pin.top)
        shapes[METAL1].insert(strap)
        others += [rect.moved(diode_x, 0) for rect in diode_supplies]

    # Check that the input's Metal1 touches no other pin of the cells
    gate_metal = region(block, layers[METAL1]).interacting(db.Region(gate_pin.to_itype(layout.dbu)))
    for rect in others:
        if not gate_metal.interacting(db.Region(rect.to_itype(layout.dbu))).is_empty():
            sys.exit(f"antenna_fault: the input's Metal1 touches another pin at {rect}")

    # Run the long Metal2 wire from the block's edge
    top = layout.create_cell(TOP)
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans()))
    top_shapes = {key: top.shapes(index) for key, index in layers.items()}
    wire_end = pin_centre.x + WIRE_LENGTH
    top_shapes[METAL2].insert(box(pin_centre.x - WIRE / 2, BLOCK_TOP - WIRE, pin_centre.x + WIRE / 2, WIRE_Y + WIRE / 2))
    top_shapes[METAL2].insert(box(pin_centre.x - WIRE / 2, WIRE_Y - WIRE / 2, wire_end, WIRE_Y + WIRE / 2))

    # Join a diode at the wire's end through Metal3 only
    if case == "late_diode":
        diode_x = wire_end + 10.0
        top.insert(db.DCellInstArray(layout.cell(DIODE_CELL).cell_index(), db.DTrans(diode_x, 0)))
        lower = db.DPoint(diode_x + diode_pin.center().x, diode_pin.center().y)
        upper = db.DPoint(lower.x, lower.y + 0.6)
        top_shapes[VIA1].insert(via_at(lower))
        top_shapes[METAL2].insert(box(lower.x - WIRE / 2, lower.y - WIRE / 2, upper.x + WIRE / 2, upper.y + WIRE / 2))
        top_shapes[VIA2].insert(via_at(upper))
        landing = db.DPoint(wire_end - WIRE / 2, WIRE_Y)
        top_shapes[METAL3].insert(box(upper.x - WIRE / 2, upper.y - WIRE / 2, upper.x + WIRE / 2, WIRE_Y + WIRE / 2))
        top_shapes[METAL3].insert(box(landing.x - WIRE / 2, WIRE_Y - WIRE / 2, upper.x + WIRE / 2, WIRE_Y + WIRE / 2))
        top_shapes[VIA2].insert(via_at(landing))

    # Report the ratio that the wire gives
    dbu2 = layout.dbu * layout.dbu
    gate_area = (region(layout.cell(GATE_CELL), layers[GATPOLY]) & region(layout.cell(GATE_CELL), layers[ACTIV])).area() * dbu2
    wire_area = region(top, layers[METAL2]).interacting(db.Region(via_at(pin_centre).to_itype(layout.dbu))).area() * dbu2
    ratio = wire_area / gate_area
    if ratio < 2 * RATIO_LIMIT:
        sys.exit(f"antenna_fault: a Metal2 ratio of {ratio:.0f} is too close to the limit")

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(output, options)
    print(f"antenna_fault: {case} written to {output}, {gate_area:.4f} um2 of gate under "
          f"{wire_area:.1f} um2 of Metal2 (ratio {ratio:.0f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-gds", required=True, help="the kit's cell GDS")
    parser.add_argument("--kit-lef", required=True, help="the kit's cell LEF")
    parser.add_argument("out", help="folder for the cases")
    arguments = parser.parse_args()
    with open(arguments.kit_lef) as stream:
        lef_text = stream.read()
    os.makedirs(arguments.out, exist_ok=True)
    for case in CASES:
        build(case, arguments.kit_gds, lef_text, os.path.join(arguments.out, f"antenna_{case}.gds"))


if __name__ == "__main__":
    main()

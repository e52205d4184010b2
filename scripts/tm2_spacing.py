#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (TM2.bR)"""

import argparse
import os
import sys

import klayout.db as db

# The kit's rule TM2.bR: lines of which at least one is wider than 5 um keep
# 5 um apart where they run side by side for more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
TOP_METAL2 = (134, 0)


def read_layout(arguments):
    layout = db.Layout()
    if arguments.gds:
        print(f"tm2: reading {arguments.gds}")
        layout.read(arguments.gds)
        return layout
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    for name in [arguments.def_file, map_file] + arguments.lef:
        if not os.path.isfile(name):
            sys.exit(f"tm2_spacing.py: {name} is missing")
    print(f"tm2: reading {arguments.def_file} with {len(arguments.lef)} LEF files")
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_file
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_fills = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout.read(arguments.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--final", action="store_true", help="the layout is the routed top's")
    arguments = parser.parse_args()

    layout = read_layout(arguments)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"tm2_spacing.py: the layout has no cell {arguments.top}")
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        sys.exit("tm2_spacing.py: the layout has no TopMetal2 layer (134/0)")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        sys.exit("tm2_spacing.py: the layout holds no TopMetal2")
    print(f"tm2: {metal.count()} merged TopMetal2 polygons, {metal.area() * dbu * dbu / 1e6:.3f} mm2")

    # Keep the parts of the metal that are wider than the rule's width
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print(f"tm2: {wide.count()} polygons wider than {WIDE_UM} um")

    # Find every pair of edges closer than the space, with a projection over
    # the run length, of which one edge bounds a wide part
    pairs = metal.space_check(round(SPACE_UM / dbu), metrics=db.Metrics.Projection, min_projection=round(RUN_UM / dbu))
    probe = round(0.01 / dbu)
    violations = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        run = min(first.length(), second.length()) * dbu
        if run <= RUN_UM:
            continue
        touches_wide = False
        for edge in (first, second):
            box = edge.bbox().enlarged(probe, probe)
            if not wide.interacting(db.Region(box)).is_empty():
                touches_wide = True
        if touches_wide:
            violations.append((pair.distance() * dbu, run, first.bbox().center().x * dbu,
                               first.bbox().center().y * dbu, second.bbox().center().x * dbu,
                               second.bbox().center().y * dbu))

    with open(arguments.report, "w") as stream:
        stream.write(f"TopMetal2 lines over {WIDE_UM} um wide, space under {SPACE_UM} um along over {RUN_UM} um\n")
        for space, run, x0, y0, x1, y1 in sorted(violations):
            stream.write(f"{space:.3f} um apart for {run:.2f} um, edges at {x0:.2f} {y0:.2f} and {x1:.2f} {y1:.2f}\n")
    print(f"tm2: wrote {arguments.report}")

    failed = 0
    if violations:
        space, run, x0, y0, x1, y1 = min(violations)
        print(f"fail: {len(violations)} places break TM2.bR, the closest {space:.3f} um apart for {run:.2f} um "
              f"at {x0:.2f} {y0:.2f}")
        failed += 1
    else:
        print(f"pass: no wide TopMetal2 lines closer than {SPACE_UM} um along more than {RUN_UM} um")
    if arguments.final:
        print("pass: the layout is the routed top's")
    else:
        print("fail: the layout is not the routed top's, so its wiring may still change")
        failed += 1
    print(f"TM2 SPACING {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

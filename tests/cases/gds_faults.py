#!/usr/bin/env python3
# Faulty copies of a partition GDS for the GDS merge's failure tests

import argparse
import sys

import klayout.db as db

FAULTS = ("no_part", "dbu", "stray_top", "empty_part", "twice")

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="partition GDS that the top's merge takes")
parser.add_argument("fault", choices=FAULTS)
parser.add_argument("output")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
part = layout.cell("prx_part")
if part is None:
    sys.exit(f"gds_faults: {args.gds} has no prx_part cell")

# Apply the fault
if args.fault == "no_part":
    part.name = "prx_part_renamed"
elif args.fault == "dbu":
    layout.dbu = layout.dbu / 2
elif args.fault == "stray_top":
    stray = layout.create_cell("gds_fault_stray")
    stray.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
elif args.fault == "empty_part":
    part.prune_subcells()
    part.clear()
elif args.fault == "twice":
    copy = layout.create_cell("sg13g2_inv_1$1")
    copy.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1440, 3780))
    part.insert(db.CellInstArray(copy.cell_index(), db.Trans()))

layout.write(args.output)
print(f"gds_faults: {args.fault} written to {args.output}")

# GDS of the routed top with the partitions' GDS merged

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import def_to_gds as gds

# Inputs
if len(sys.argv) != 6:
    sys.exit("usage: gds.py DEF GDS TOP PART_LEF PART_GDS")
def_file, gds_file, top_name, part_lef, part_gds = sys.argv[1:]

# The SRAM masters and partitions that the DEF places
components = gds.def_components(def_file)
macros = gds.sram_masters(components)
parts = len(re.findall(r"^\s*-\s+\S+\s+prx_part\s", components, re.M))
print(f"gds: {len(macros)} SRAM masters and {parts} partitions in {def_file}")
if parts != 4:
    sys.exit(f"gds.py: {def_file} places {parts} partitions, not 4")

# Read the DEF over the kit's views and the partition's abstract
lef_files, layout_files = gds.kit_views(macros)
lef_files.append(part_lef)
gds.require_files(lef_files + layout_files + [gds.MAP_FILE, part_gds])
layout, top = gds.read_def(def_file, lef_files, layout_files, top_name)

# Merge the partitions' GDS: read it first, then the top over it, keeping
# the cells that both hold (the partition, and the kit's cells, whose layouts
# are the same) as the partition's GDS gives them
partial = gds_file + ".top_only.gds"
layout.write(partial)
merged = db.Layout()
merged.read(part_gds)
if merged.cell("prx_part") is None:
    sys.exit(f"gds.py: {part_gds} has no prx_part cell")
if merged.dbu != layout.dbu:
    sys.exit(f"gds.py: {part_gds} has a database unit of {merged.dbu}, the top {layout.dbu}")
over = db.LoadLayoutOptions()
over.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
merged.read(partial, over)
os.remove(partial)
layout = merged
top = layout.cell(top_name)
tops = [cell.name for cell in layout.top_cells()]
if top is None or tops != [top_name]:
    sys.exit(f"gds.py: the merged layout has the top cells {tops}, not {top_name} alone")
if layout.cell("prx_part").is_empty():
    sys.exit("gds.py: the merged prx_part cell is empty")
print(f"gds: prx_part taken from {part_gds}")

# Check the cells' layouts, that no cell came in twice, and the top's pins
gds.check_layouts(layout, top)
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    sys.exit(f"gds.py: {len(renamed)} cells came in twice, such as {' '.join(renamed[:5])}")
gds.check_pins(layout, top)

gds.write(layout, top, gds_file)

# GDS of the routed top with the partitions' GDS merged

import os
import re
import sys

import klayout.db as db

# Inputs
if len(sys.argv) != 6:
    sys.exit("usage: gds.py DEF GDS TOP PART_LEF PART_GDS")
def_file, gds_file, top_name, part_lef, part_gds = sys.argv[1:]

# Kit views, read from the PDK at run time
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")

# The SRAM masters that the DEF places
with open(def_file) as stream:
    text = stream.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\S+)", components, re.M)))
parts = len(re.findall(r"^\s*-\s+\S+\s+prx_part\s", components, re.M))
print(f"gds: {len(macros)} SRAM masters and {parts} partitions in {def_file}")
if parts != 4:
    sys.exit(f"gds.py: {def_file} places {parts} partitions, not 4")

# LEF for the DEF's vias and pins, GDS for every cell's layout
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(srams, "lef", f"{name}.lef") for name in macros]
lef_files.append(part_lef)
layout_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
layout_files += [os.path.join(srams, "gds", f"{name}.gds") for name in macros]
for name in lef_files + layout_files + [map_file, part_gds]:
    if not os.path.isfile(name):
        sys.exit(f"gds.py: {name} is missing")

# Read the DEF with each cell's layout in place of its LEF view. Pins go to
# the drawn metal as well as the pin purpose, with their names as labels.
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = layout_files
config.macro_resolution_mode = 0
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = True
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != top_name:
    sys.exit(f"gds.py: the top cell is {top.name if top else 'missing'}, not {top_name}")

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

# Every cell that the top places must have its drawn layout
placed = {instance.cell_index for instance in top.each_inst()}
empty = sorted(layout.cell(index).name for index in placed
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
if empty:
    sys.exit(f"gds.py: {len(empty)} cells have no layout, such as {' '.join(empty[:5])}")
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    sys.exit(f"gds.py: {len(renamed)} cells came in twice, such as {' '.join(renamed[:5])}")

# Pin shapes and labels on the top
pins = {}
for info in layout.layer_infos():
    if info.datatype in (2, 25):
        count = top.shapes(layout.layer(info)).size()
        if count:
            pins[f"{info.layer}/{info.datatype}"] = count
print(f"gds: pin and label shapes by layer: {pins}")
if not pins:
    sys.exit("gds.py: the top has no pin shapes")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(list(layout.each_cell()))} cells, top {top.name}")

# GDS of a routed level

import os
import re
import sys

import klayout.db as db

# Inputs
if len(sys.argv) != 4:
    sys.exit("usage: gds.py DEF GDS TOP")
def_file, gds_file, top_name = sys.argv[1:]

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
print(f"gds: {len(macros)} SRAM masters in {def_file}: {' '.join(macros)}")

# LEF for the DEF's vias and pins, GDS for every cell's layout
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(srams, "lef", f"{name}.lef") for name in macros]
layout_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
layout_files += [os.path.join(srams, "gds", f"{name}.gds") for name in macros]
for name in lef_files + layout_files + [map_file]:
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

# Every cell that the top places must have its drawn layout, and the top
# its DEF name
top = layout.top_cell()
if top is None or top.name != top_name:
    sys.exit(f"gds.py: the top cell is {top.name if top else 'missing'}, not {top_name}")
placed = {instance.cell_index for instance in top.each_inst()}
empty = sorted(layout.cell(index).name for index in placed
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
if empty:
    sys.exit(f"gds.py: {len(empty)} cells have no layout, such as {' '.join(empty[:5])}")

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

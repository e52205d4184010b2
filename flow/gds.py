# GDS of a routed level

import sys

import def_to_gds as gds

# Inputs
if len(sys.argv) != 4:
    sys.exit("usage: gds.py DEF GDS TOP")
def_file, gds_file, top_name = sys.argv[1:]

# The SRAM masters that the DEF places
macros = gds.sram_masters(gds.def_components(def_file))
print(f"gds: {len(macros)} SRAM masters in {def_file}: {' '.join(macros)}")

# Read the DEF over the kit's views
lef_files, layout_files = gds.kit_views(macros)
gds.require_files(lef_files + layout_files + [gds.MAP_FILE])
layout, top = gds.read_def(def_file, lef_files, layout_files, top_name)

# Check the cells' layouts and the top's pins
gds.check_layouts(layout, top)
gds.check_pins(layout, top)

gds.write(layout, top, gds_file)

# Routed DEF to GDS with the kit's layouts

import os
import re
import sys

import klayout.db as db

# Kit views, read from the PDK at run time
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
CELLS = os.path.join(KIT, "libs.ref", "sg13g2_stdcell")
SRAMS = os.path.join(KIT, "libs.ref", "sg13g2_sram")
MAP_FILE = os.path.join(KIT, "libs.tech", "klayout", "tech", "sg13g2.map")


def def_components(def_file):
    """Return the COMPONENTS section of a DEF."""
    with open(def_file) as stream:
        text = stream.read()
    return text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]


def sram_masters(components):
    """Return the SRAM masters that a COMPONENTS section places."""
    return sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\S+)", components, re.M)))


def kit_views(macros):
    """Return the LEF files for the DEF's vias and pins and the GDS files of
    every cell's layout."""
    lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(SRAMS, "lef", f"{name}.lef") for name in macros]
    layout_files = [os.path.join(CELLS, "gds", "sg13g2_stdcell.gds")]
    layout_files += [os.path.join(SRAMS, "gds", f"{name}.gds") for name in macros]
    return lef_files, layout_files


def require_files(names):
    """Stop on the first input file that is missing."""
    for name in names:
        if not os.path.isfile(name):
            sys.exit(f"gds.py: {name} is missing")


def read_def(def_file, lef_files, layout_files, top_name):
    """Read the DEF with each cell's layout in place of its LEF view, and
    return the layout and its top cell, which must have the DEF's name. Pins
    go to the drawn metal as well as the pin purpose, with their names as
    labels."""
    config = db.LEFDEFReaderConfiguration()
    config.map_file = MAP_FILE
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
    return layout, top


def check_layouts(layout, top):
    """Stop unless every cell that the top places has its drawn layout."""
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed
                   if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
    if empty:
        sys.exit(f"gds.py: {len(empty)} cells have no layout, such as {' '.join(empty[:5])}")


def check_pins(layout, top):
    """Stop unless the top has pin shapes and labels."""
    pins = {}
    for info in layout.layer_infos():
        if info.datatype in (2, 25):
            count = top.shapes(layout.layer(info)).size()
            if count:
                pins[f"{info.layer}/{info.datatype}"] = count
    print(f"gds: pin and label shapes by layer: {pins}")
    if not pins:
        sys.exit("gds.py: the top has no pin shapes")


def write(layout, top, gds_file):
    layout.write(gds_file)
    print(f"gds: wrote {gds_file}, {len(list(layout.each_cell()))} cells, top {top.name}")

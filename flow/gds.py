# ============================================================================
# gds.py   GDS of the block from its DEF and the cell layouts
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file with cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="pattern of cells that may have no layout")
    parser.add_argument("--output", required=True, help="GDS file to write")
    return parser.parse_args()


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_technology(tech_file):
    root = ElementTree.parse(tech_file).getroot()
    map_node = root.find("./reader-options/lefdef/layer-map")
    dbu_node = root.find("./dbu")
    if map_node is None or not map_node.text or dbu_node is None:
        fail(f"{tech_file} has no database unit or LEF/DEF layer map")
    entries = re.findall(r"'([^']+)'", map_node.text)
    return float(dbu_node.text), entries


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(arguments, dbu, layer_entries):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = dbu
    config.layer_map = db.LayerMap.from_string("\n".join(layer_entries))
    config.create_other_layers = True
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = arguments.lef
    # Every macro is first built from its LEF, and the cells with a layout
    # are then filled from the GDS files.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.def_file} has no cell {arguments.top}")
    return layout


def merge_cell_layouts(layout, top_name, gds_files):
    # Vias of the DEF keep their own geometry. Every other cell loses its
    # LEF abstract, so that it is empty unless a GDS file draws it.
    for cell in layout.each_cell():
        if cell.name != top_name and not cell.name.startswith("VIA_"):
            cell.clear()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds_file in gds_files:
        layout.read(gds_file, options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(layout.cell(top_name))
    return result


def check_cells(layout, top_name, allow_empty):
    allowed = re.compile(allow_empty)
    missing = []
    for cell in layout.each_cell():
        if cell.name == top_name or not cell.is_empty():
            continue
        if not allowed.search(cell.name):
            missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")


def main():
    arguments = parse_arguments()
    dbu, layer_entries = read_technology(arguments.tech)

    layout = read_def(arguments, dbu, layer_entries)
    layout = merge_cell_layouts(layout, arguments.top, arguments.gds)
    check_cells(layout, arguments.top, arguments.allow_empty)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.output, options)
    print(f"wrote {arguments.output}: {layout.cells()} cells, top {arguments.top}")


if __name__ == "__main__":
    main()

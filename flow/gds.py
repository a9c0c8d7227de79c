# ----------------------------------------------------------------------------
# gds.py
# GDS of the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOURS   = ["L", "R", "SL"]
MACROS     = ["fakeram7_64x256", "fakeram7_128x64"]

TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
TECH_LEF   = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS  = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
CELL_GDS   = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS]

# The SRAMs come as LEF abstracts only, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"^fakeram7_")

PIN_DATATYPE   = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # DEF with the platform's layer map
    # ------------------------------------------------------------------------

    # The technology file names its LEF relative to the flow's folder, which
    # would drop every via of a DEF read from elsewhere, so the LEF files are
    # given by full path here.
    technology = db.Technology()
    technology.load(TECHNOLOGY)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
            continue
        cell.clear()
    if vias == 0:
        sys.exit("gds: the DEF gave no via cells, so its LEF files were not read")

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------

    for gds in CELL_GDS:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if EMPTY_ALLOWED.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.cell_index() != result_top.cell_index():
            print(f"gds: {cell.name} is not placed in {args.top}")
            errors += 1

    # ------------------------------------------------------------------------
    # Port shapes
    # ------------------------------------------------------------------------

    # The DEF's port shapes are streamed on the pin datatype alone. They are
    # copied to the drawn metal of their layer, so that each port's whole
    # shape is metal to the deck, as it is to the router.
    copied = 0
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = result_top.shapes(index)
        if shapes.is_empty():
            continue
        drawn = result.layer(info.layer, DRAWN_DATATYPE)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            result_top.shapes(drawn).insert(shape)
            copied += 1
    print(f"gds: {copied} port shapes copied to drawn metal")

    result.write(args.out)
    print(f"gds: wrote {args.out}, {result_top.child_instances()} cell and via instances in {args.top}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changed_masks.py
# Mask layers that differ between two final DEFs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys
from collections import Counter

import klayout.db as db

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVOURS   = ["L", "R", "SL"]
MACROS     = ["fakeram7_64x256", "fakeram7_128x64"]
TECH_LEF   = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS  = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]

# Routing and cut layers from the bottom up. The layers below M1 are drawn
# inside the cells, so they change only where a cell is added, removed,
# moved or resized, which the placements show.
LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
BASE = "base layers"


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS
    config.produce_cell_outlines = False
    config.instance_property_name = "name"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path} has no design {top_name}")

    # The pin and label purposes of a layer are drawn on its mask too.
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name.split(".")[0]
        if name not in LAYERS:
            raise InputError(f"{path} gives shapes on {layout.get_info(index)}, which is no layer of the list")
        layers.setdefault(name, []).append(index)

    cells = Counter()
    names = {}
    vias = 0
    for instance in top.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        if cell_name.startswith("VIA"):
            vias += 1
            continue
        cells[(cell_name, str(instance.trans))] += instance.size()
        name = instance.property("name")
        if name is not None:
            names[str(name)] = cell_name
    if vias == 0:
        raise InputError(f"{path} gave no via cells, so its LEF files were not read")
    return {"layout": layout, "top": top, "layers": layers, "cells": cells, "names": names,
            "sha256": sha256(path), "path": path}


def region(design, name):
    shapes = db.Region()
    for index in design["layers"].get(name, []):
        shapes.insert(db.Region(design["top"].begin_shapes_rec(index)))
    shapes.merge()
    return shapes


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def read_spares(path, after):
    if not os.path.isfile(path):
        raise InputError(f"no spare list {path}")
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise InputError(f"{path} lists no spare")
    header = lines[0] if not lines[0][0].startswith("spare_") else None
    rows = lines[1:] if header else lines
    if not rows:
        raise InputError(f"{path} lists no spare")
    width = len(header) if header else len(rows[0])
    if width < 2:
        raise InputError(f"{path} gives fewer than an instance and a master on a line")
    for number, row in enumerate(rows, start=2 if header else 1):
        if len(row) != width:
            raise InputError(f"{path} line {number} has {len(row)} fields, not {width}: {' '.join(row)}")
        instance, master = row[0], row[1]
        if not instance.startswith("spare_"):
            raise InputError(f"{path} line {number}: {instance} is not a spare cell")
        placed = after["names"].get(instance)
        if placed is None:
            raise InputError(f"{path} line {number}: {instance} is not in {after['path']}")
        if placed != master:
            raise InputError(f"{path} line {number}: {instance} is a {placed} in {after['path']}, not a {master}")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise InputError(f"{path} lists a spare twice")
    return header, rows


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    lines = ["  " + "  ".join(f"{str(item):<{width}}" for item, width in zip(headings, widths)).rstrip()]
    for row in rows:
        lines.append("  " + "  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Lists the mask layers that differ between two final DEFs.")
    parser.add_argument("--before", required=True, help="final DEF of the revision that the ECO starts from")
    parser.add_argument("--after", required=True, help="final DEF of the ECO")
    parser.add_argument("--spares", required=True, help="spare cells that the ECO took, one a line")
    parser.add_argument("--labels", nargs=2, default=["D0", "D1"], help="names of the two revisions")
    parser.add_argument("--design", default="glt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before_label, after_label = args.labels

    try:
        before = read_layout(args.before, args.design)
        after = read_layout(args.after, args.design)
        header, spares = read_spares(args.spares, after)
    except (InputError, RuntimeError) as error:
        print(f"FAIL changed_masks: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Cells and layers
    # ------------------------------------------------------------------------

    dbu = before["layout"].dbu
    removed = before["cells"] - after["cells"]
    added = after["cells"] - before["cells"]
    rows = [[BASE, f"{sum(before['cells'].values()):,} cells", f"{sum(after['cells'].values()):,} cells",
             f"{sum(removed.values()):,} placements only in {before_label}, "
             f"{sum(added.values()):,} only in {after_label}",
             "changed" if removed or added else "unchanged"]]
    changed = [BASE] if removed or added else []
    for name in LAYERS:
        old = region(before, name)
        new = region(after, name)
        difference = old ^ new
        area = difference.area() * dbu * dbu
        rows.append([name, f"{old.count():,}", f"{new.count():,}",
                     f"{difference.count():,} polygons, {area:.3f} um2",
                     "changed" if not difference.is_empty() else "unchanged"])
        if not difference.is_empty():
            changed.append(name)

    # ------------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------------

    lines = [
        f"# Generated by flow/changed_masks.py from {args.before}, {args.after} and {args.spares}.",
        "# Not edited by hand.",
        f"{args.design} {after_label} masks changed against {before_label}",
        "",
        f"{before_label}  {args.before}  SHA-256 {before['sha256']}",
        f"{after_label}  {args.after}  SHA-256 {after['sha256']}",
        "",
        "A layer is changed where its merged shapes differ in any point, pins and vias included. The base",
        "layers are changed where a cell is placed differently or has another master.",
        "",
    ]
    lines += table(["layer", f"{before_label} polygons", f"{after_label} polygons", "difference", "result"], rows)
    lines += ["", f"Changed masks: {', '.join(changed) if changed else 'none'} "
                  f"({len(changed)} of {len(LAYERS) + 1} rows)", ""]
    lines += [f"Spares taken by {after_label} ({args.spares}, {len(spares)} cells)"]
    lines += table(header or ["spare", "master"] + [""] * (len(spares[0]) - 2), spares)

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"changed_masks: {', '.join(changed) if changed else 'no layer'} changed, "
          f"{len(spares)} spares taken, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

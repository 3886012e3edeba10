#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG picture of a placed DEF by unit
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Read the DEF with instance names as property 1
options = db.LoadLayoutOptions()
# KLayout finds relative LEF paths from the DEF's folder, so pass them whole
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()

# Standard cells are coloured by the unit that holds them (the first part
# of the instance name), macros and blocks are grey, pins red.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {}
colours = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xb07aa1, 0x76b7b2, 0xedc948,
           0xff9da7, 0x9c755f, 0xe15759, 0x86bcb6, 0x8cd17d, 0xd37295]


def layer_for(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    return layers[name]


centres = {}
for inst in top.each_inst():
    cell = source.cell(inst.cell_index)
    box = inst.dbbox()
    if cell.name.startswith("VIA") or box.empty():
        continue
    if box.width() > 5 and box.height() > 5:
        group = "macro"
    elif cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        group = "tap"
    else:
        name = str(inst.property(1) or "")
        # A unit's cells carry its instance name; clock and repair buffers
        # named after a unit's net count with the top's own cells.
        group = name.split(".")[0] if "." in name and name.startswith("u_") else "top"
    canvas.shapes(layer_for(group)).insert(box)
    if group not in ("macro", "tap", "top"):
        centres.setdefault(group, []).append(box.center())

die = top.dbbox()
canvas.shapes(layer_for("outline")).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom),
                                                     die.p2, db.DPoint(die.left, die.top), die.p1],
                                                    die.width() / 400))
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name.endswith(".PIN"):
        target = layer_for("pin")
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if max(box.width(), box.height()) < 2:
                canvas.shapes(target).insert(box.enlarged(die.width() / 800, die.width() / 800))

# Unit names at the centre of their cells
labels = layer_for("label")
for group, points in centres.items():
    x = sum(point.x for point in points) / len(points)
    y = sum(point.y for point in points) / len(points)
    canvas.shapes(labels).insert(db.DText(group, db.DTrans(db.DVector(x, y))))

view = lay.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("text-font", "1")
units = sorted(name for name in layers if name not in ("macro", "tap", "pin", "outline", "top", "label"))
for layer in view.each_layer():
    name = layer.source_name
    layer.dither_pattern = 0
    if name == "macro":
        colour = 0x606060
    elif name == "tap":
        colour = 0xd0d0d0
    elif name == "pin":
        colour = 0xd00000
    elif name in ("outline", "label"):
        colour = 0x000000
    elif name == "top":
        colour = 0xa0a0a0
    else:
        colour = colours[units.index(name) % len(colours)]
    layer.fill_color = colour
    layer.frame_color = colour

height = max(200, int(args.width * die.height() / die.width()))
view.zoom_box(die.enlarged(die.width() * 0.01, die.width() * 0.01))
view.save_image(args.out, args.width, height)
print("layout_image: " + ", ".join(units))

# -----------------------------------------------------------------------------
# layout_image.py  Makes the small PNG pictures of the layout
# -----------------------------------------------------------------------------
import re

import pya

# The picture is redrawn on layers of its own, because a standard cell is
# under a pixel wide at this size.
WIDTH_PX = 800
MACRO_MIN_UM = 5.0
PIN_MARK_UM = 3.0
SUPPLY_LAYERS = {"M8", "M9"}
# M2 is left out, because its supply rails every 0.27 um would cover the
# core at this scale.
ROUTING_COLOURS = {
    "M3": 0xa1d99b,
    "M4": 0xfdae6b,
    "M5": 0xbcbddc,
    "M6": 0xfc9272,
    "M7": 0x74c476,
}

# Read
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.produce_cell_outlines = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = view == "routed"
config.produce_routing = view == "routed"
config.produce_special_routing = False
config.produce_pins = True
config.produce_lef_pins = False
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu

# Picture layers
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(pya.LayerInfo(1000, 0, "die"))
cell_layer = picture.layer(pya.LayerInfo(1001, 0, "cells"))
macro_layer = picture.layer(pya.LayerInfo(1002, 0, "macros"))
pin_layer = picture.layer(pya.LayerInfo(1003, 0, "pins"))
die = top.bbox()
canvas.shapes(die_layer).insert(pya.Box(die))

# Cell sizes from LEF
# The reader leaves the LEF cells empty when pins and obstructions are off,
# so each instance is drawn from its macro's SIZE.
sizes = {}
for lef in lef_files.split():
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:.(?!^END))*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read(), re.M | re.S):
            sizes[name] = pya.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))

# Cells and macros
cells = pya.Region()
for instance in top.each_inst():
    size = sizes.get(instance.cell.name)
    if size is None:
        continue
    box = size.transformed(instance.cplx_trans)
    if box.width() * dbu >= MACRO_MIN_UM and box.height() * dbu >= MACRO_MIN_UM:
        canvas.shapes(macro_layer).insert(box)
    else:
        cells.insert(box)
canvas.shapes(cell_layer).insert(cells.merged())

# Ports, drawn larger than their shapes
half = int(PIN_MARK_UM / dbu / 2)
for index in source.layer_indexes():
    layer_name, _, purpose = source.get_info(index).name.partition(".")
    if purpose != "PIN" or layer_name in SUPPLY_LAYERS:
        continue
    for shape in top.shapes(index).each():
        centre = shape.bbox().center()
        canvas.shapes(pin_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# Signal wiring of the routed view
routing_layers = []
if view == "routed":
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name in ROUTING_COLOURS:
            target = picture.layer(pya.LayerInfo(1100 + len(routing_layers), 0, name))
            canvas.shapes(target).insert(pya.Region(top.begin_shapes_rec(index)).merged())
            routing_layers.append((target, ROUTING_COLOURS[name]))

# Render
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.show_layout(picture, False)
layout_view.clear_layers()


def add_layer(index, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    layout_view.insert_layer(layout_view.end_layers(), properties)


add_layer(cell_layer, 0x6f8fa8 if view == "placed" else 0xd9d9d9, 0x6f8fa8 if view == "placed" else 0xd9d9d9, 0)
for target, colour in routing_layers:
    add_layer(target, colour, colour, 0)
add_layer(macro_layer, 0x2b4c7e, 0x10223c, 0 if view == "placed" else 5)
add_layer(pin_layer, 0xd62728, 0xd62728, 0)
add_layer(die_layer, 0xffffff, 0x000000, 1)

layout_view.max_hier()
layout_view.zoom_box(pya.DBox(die.left * dbu - 4, die.bottom * dbu - 4, die.right * dbu + 4, die.top * dbu + 4))
height_px = int(WIDTH_PX * (die.height() + 8 / dbu) / (die.width() + 8 / dbu))
layout_view.save_image(out_file, WIDTH_PX, height_px)
print(f"layout_image: {out_file} {WIDTH_PX} x {height_px} px, {sum(1 for _ in top.each_inst())} instances")

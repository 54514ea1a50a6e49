"""Draws the placed cells of each unit in its own colour, with the macros and pins, as a small PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "other": 0x505050,
    "lane_d": 0x4e79a7,
    "lane_v": 0x59a14f,
    "lane_h": 0xedc948,
    "lane_a": 0xe15759,
    "bank_d": 0x9cc3e6,
    "bank_v": 0xa6d99a,
    "bank_h": 0xf6e3a1,
    "bank_a": 0xf2a7a8,
    "input": 0xb07aa1,
    "ahb": 0xff9da7,
    "config_send": 0x76b7b2,
    "config_receive": 0x76b7b2,
    "macro": 0xbab0ac,
    "pin": 0xffffff,
}

boxes_file, image_file = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS, start=1)}
die = None
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "die":
            die = box
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_cellview = 0
    properties.source_layer_index = layer
    properties.fill_color = COLOURS[kind]
    properties.frame_color = COLOURS[kind]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die.left / 1000, die.bottom / 1000, die.right / 1000, die.top / 1000))
view.save_image_with_options(image_file, 800, 400, 0, 3, 0.0, db.DBox(), False)

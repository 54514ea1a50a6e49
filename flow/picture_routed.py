"""Picture of the routed layout from its GDS, for the documents."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# Layers
# The supply straps on M5 to M9 would cover the cells, so only M1 to M4 and their vias are drawn,
# with the macros' outlines. ASAP7 numbers M1 to M4 as 19, 20, 30 and 40 and their vias 21, 25 and 35.
shown = {19, 20, 21, 25, 30, 35, 40, 235}
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
height = round(args.width * 110.16 / 237.168)
view.save_image(args.png, args.width, height)

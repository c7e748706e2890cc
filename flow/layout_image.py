"""Draws a GDS's signal metals (M2 to M7) and its cells' boundaries with the kit's layer colours into a PNG, for the
run records. Every other layer is hidden, since the cells' own layers would cover the wiring.

usage: layout_image.py GDS LAYER_PROPERTIES PNG [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2400

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
index = view.load_layout(gds, True)
view.load_layer_props(properties)
# solid colours, from the lowest layer to the highest; the kit's own stipples fade to grey at this scale
shown = {(20, 0): 0xb0b0b0, (30, 0): 0x9ecae1, (40, 0): 0x74c476, (50, 0): 0xfdae6b, (60, 0): 0xe6550d,
         (70, 0): 0x756bb1, (100, 0): 0x000000}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in shown
    if key in shown:
        node.fill_color = shown[key]
        node.frame_color = shown[key]
        node.dither_pattern = 0 if key != (100, 0) else 1
    layers.next()
layout = view.cellview(index).layout()
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f'layout_image: {gds} has {len(tops)} top cells')
view.select_cell(tops[0].cell_index(), index)
view.max_hier()
view.zoom_fit()
box = tops[0].dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f'layout_image: {tops[0].name}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} pixels')

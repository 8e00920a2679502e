# ----------------------------------------------------------------------------
# routed_picture.py
# Picture of the signal routing of the streamed layout
# ----------------------------------------------------------------------------

import sys

import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Signal metals M2 to M7 and the outline only. M8 and M9 carry only the
# power mesh, and the cell layers would hide the routing at this scale.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

view.zoom_fit()
view.save_image(image, 900, 600)
print(f"saved {image}")

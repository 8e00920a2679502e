# ----------------------------------------------------------------------------
# routed_picture.py
# Picture of the streamed layout without the top power mesh
# ----------------------------------------------------------------------------

import sys

import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# M8 and M9 carry only the power mesh and would hide everything below
hidden = {(80, 0), (85, 0), (90, 0), (80, 251), (90, 251)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if (node.source_layer, node.source_datatype) in hidden:
        node.visible = False
    layer.next()

view.zoom_fit()
view.save_image(image, 900, 600)
print(f"saved {image}")

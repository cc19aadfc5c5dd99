import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])

# the cells' outlines and the routing layers, without the devices inside the cells
shown = set(os.environ["PICTURE_LAYERS"].split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("grid-visible", "false")
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(os.environ["PICTURE_WIDTH"])
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))

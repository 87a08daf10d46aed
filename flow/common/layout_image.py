# Layout picture
import os
import pya

gds = os.environ["IMAGE_GDS"]
png = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "640"))

# Show the metal and the cells' outlines with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.environ["IMAGE_LYP"])
view.max_hier()

# Keep the routing layers M2 to M6 and hide the cells' inner layers
shown = {int(layer) for layer in os.environ.get("IMAGE_LAYERS", "20 30 40 50 60").split()}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    view.set_layer_properties(layers, props)
    layers.next()

# Frame the die
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(1.0, 1.0))
height = int(width * (box.height() + 2.0) / (box.width() + 2.0))
view.save_image(png, width, height)
print(f"layout image: wrote {png} at {width} x {height}")

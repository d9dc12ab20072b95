# -----------------------------------------------------------------------------
# layout_image.py  Small PNG of the final layout
# -----------------------------------------------------------------------------
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# Only the macros, the upper routing and the supply mesh are shown
shown = {"M4", "M5", "M6", "M7", "M8", "M9", "BOUNDARY", "DIEAREA"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(properties.source.startswith(name) or properties.name.startswith(name) for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(out_file, 900, 600)

# ----------------------------------------------------------------------------
# layout_picture.py : PNG of a placed or routed DEF
# ----------------------------------------------------------------------------
# PICTURE_DEF=X.def PICTURE_OUT=X.png PICTURE_LEFS=A.lef,B.lef [PICTURE_HIDE=met5,via4] klayout -zz -r scripts/layout_picture.py
import os

import pya

definition = os.environ.get("PICTURE_DEF")
output = os.environ.get("PICTURE_OUT")
lefs = os.environ.get("PICTURE_LEFS", "").split(",")
layers = os.environ.get("PICTURE_LYP", "")

if not definition or not output or not lefs[0]:
    raise SystemExit("layout_picture: def, out and lefs are required")

# Read the DEF with every LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(definition, options, True)
if layers:
    view.load_layer_props(layers)
# Layers to hide, such as the upper grid, which covers the cells
hidden = [name for name in os.environ.get("PICTURE_HIDE", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    label = f"{properties.name} {properties.source}"
    if any(name in label for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(output, 1000, 720)
print(f"layout_picture: wrote {output}")

# Layout picture of a stage

import os
import pya

# Read the stage's DEF with the kit's and the macro's LEF
pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    pdk + "/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    pdk + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    os.path.abspath(macro_lef),
]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

# Draw it small, with the cells as outlines and the grid and pins on top
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show the cell and macro outlines, the met5 straps and the pins alone
shown = ("OUTLINE", "met5")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source
    properties.visible = any(name.startswith(prefix) for prefix in shown) or ".PIN" in name
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 600)
print(f"picture: wrote {png_file}")

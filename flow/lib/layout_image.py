# Layout picture of a placed or routed DEF

import os

import pya

# Inputs: def, image and lefs (space separated), given with -rd
def_file = def_file if "def_file" in dir() else None
if not def_file or not os.path.isfile(def_file):
    raise SystemExit(f"no DEF {def_file}")

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

# Draw the cells' outlines, the macros and the straps, and save the picture
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")

# Hide the rails and lower metals, which would cover the cells
hidden = ("M1", "M2", "M3", "V1", "V2", "V3")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(0).layout().get_info(properties.layer_index()).name
    if name.split(".")[0] in hidden:
        properties.visible = False
    layer.next()
view.save_image(image, 1600, 1600)
print(f"wrote {image}")

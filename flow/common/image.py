# ============================================================================
# image.py  Layout picture of a placed DEF in KLayout
# ============================================================================

import pya

# Variables from klayout -rd: def_file, lef_files (space separated), layers, image
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1300)

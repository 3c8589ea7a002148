import pya

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
view.add_missing_layers()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))

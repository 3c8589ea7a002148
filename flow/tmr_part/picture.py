import pya

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# LAYERS
# Cell and macro outlines and the pins stay. Rails, straps and cell pins would hide them.
for layer in view.each_layer():
    name = layer.source
    if name.startswith("M") or name.startswith("V"):
        layer.visible = "PIN" in name.upper() and not name.startswith("M1") and not name.startswith("M2")

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))

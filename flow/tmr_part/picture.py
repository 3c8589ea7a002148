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
# Cells, macros and pins stay; the supply straps and signal wires would hide them.
for layer in view.each_layer():
    name = layer.source
    if name.startswith("M5") or name.startswith("M6") or name.startswith("V"):
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))

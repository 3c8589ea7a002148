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
# A routed picture keeps the signal layers M3 to M6 as well, without vias.
show_wires = globals().get("wires", "0") == "1"
for layer in view.each_layer():
    name = layer.source
    if name.startswith("M") or name.startswith("V"):
        pin = "PIN" in name.upper() and not name.startswith("M1") and not name.startswith("M2")
        wire = show_wires and name.split("/")[0].split(" ")[0] in ("M3", "M4", "M5", "M6")
        layer.visible = pin or wire

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))

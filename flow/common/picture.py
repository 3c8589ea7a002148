# Layout picture of a level from its DEF: klayout -zz -r flow/common/picture.py
# -rd def_file=... -rd lefs=A,B -rd png_file=... -rd width=... -rd height=... [-rd wires=1] [-rd layers=all]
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
# With layers=all (the top's pictures) every layer shows. Otherwise cell and macro outlines
# and the pins stay, since rails, straps and cell pins would hide them, and a routed picture
# (wires=1) keeps the signal layers M3 to M6 as well, without vias.
show_all = globals().get("layers", "") == "all"
show_wires = globals().get("wires", "0") == "1"
for layer in view.each_layer():
    name = layer.source
    if not show_all and (name.startswith("M") or name.startswith("V")):
        pin = "PIN" in name.upper() and not name.startswith("M1") and not name.startswith("M2")
        wire = show_wires and name.split("/")[0].split(" ")[0] in ("M3", "M4", "M5", "M6")
        layer.visible = pin or wire

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))

# Draws a DEF with its LEFs into a small PNG:
# klayout -zz -r layout_image.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png -rd width=800
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()

# colours by layer, the rest hidden
colours = {"M1": 0xb0b0b0, "M2": 0x9090c0, "M3": 0x60b060, "M4": 0xd0a040,
           "M5": 0xd04040, "M6": 0x4060d0, "M7": 0x20a0a0, "M8": 0xa040a0, "M9": 0x606060}
view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    name = info.name
    base = name.split(".")[0]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.source_cellview = index
    if name == "OUTLINE" or base == "OUTLINE":
        props.frame_color = 0x000000
        props.fill_color = 0xffffff
        props.dither_pattern = 1
        props.visible = True
    elif base in colours and ("OBS" in name or "BLK" in name):
        props.frame_color = 0x404040
        props.fill_color = 0xe0e0e0
        props.dither_pattern = 0
        props.visible = base == "M4"
    elif base in colours:
        props.frame_color = colours[base]
        props.fill_color = colours[base]
        props.dither_pattern = 0 if base in ("M5", "M6", "M7", "M8", "M9") else 2
        props.visible = True
    else:
        props.visible = False
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
box = layout.top_cell().dbbox()
view.zoom_box(box)
size = int(width)
view.save_image(png, size, int(size * box.height() / box.width()))

import pya

# LOAD
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(index).layout()

# LAYERS
# Cell and macro outlines and the M9 supply straps
colors = {"OUTLINE": 0x404040, "M9": 0x9db8ff}
view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.name not in colors:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colors[info.name]
    node.frame_color = colors[info.name]
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# IMAGE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))

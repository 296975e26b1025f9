import pya


# One colour for each routing layer from M2 up, numbered as in the platform's layer map, and the
# die outline. M1 and the cells' own shapes are left out, since at this size they only darken it.
layers = [(20, 0x4363d8), (30, 0x3cb44b), (40, 0xf58231), (50, 0xe6194b), (60, 0x911eb4), (70, 0x9a6324)]
outline = 235

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, False)
view.clear_layers()

for number, colour in layers + [(outline, 0x000000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if number == outline else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 500, 1900)

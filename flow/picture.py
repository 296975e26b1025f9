import os
import pya


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# Cell sizes from the LEFs and placements from the DEF's components.
sizes = {}
for name in lefs:
    master = None
    with open(os.path.join(platform, name)) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))

components = []
units_per_micron = 1000
with open(def_file) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units_per_micron = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and "(" in words:
            at = words.index("(")
            components.append((words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
        elif words[:3] == ["DIEAREA", "(", "0"]:
            die_box = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))

# One colour for each unit, grey for cells outside them, dark blue for the macros.
units = [("u_ingress", 0xe41a1c), ("u_compactor", 0xff7f00), ("u_frame_buffer", 0x4daf4a),
         ("u_read_ahead", 0x984ea3), ("u_align", 0xa65628), ("u_pilot_prbs", 0xf781bf),
         ("u_gather", 0x377eb8), ("u_egress", 0xffd92f)]
picture = pya.Layout()
picture.dbu = 1.0 / units_per_micron
canvas = picture.create_cell("placed")
layers = {name: picture.layer(index + 1, 0, name) for index, (name, _) in enumerate(units)}
other = picture.layer(20, 0, "other")
macro = picture.layer(21, 0, "macro")
die = picture.layer(22, 0, "die")
canvas.shapes(die).insert(pya.Box(*die_box))

for name, master, x, y, orient in components:
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))
    if master.startswith("fakeregfile"):
        canvas.shapes(macro).insert(box)
        continue
    name = name.replace("\\", "")
    layer = other
    for unit, _ in units:
        if name.startswith(unit + "."):
            layer = layers[unit]
            break
    canvas.shapes(layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

colours = [(layers[name], colour) for name, colour in units] + [(other, 0xbbbbbb), (macro, 0x1f2f6f), (die, 0x000000)]
for layer, colour in colours:
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if layer == die else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image, 500, 1900)

import os
import re
import sys
import time

import pya


class PictureError(Exception):
    pass


# DEF READING
# Only COMPONENTS and PINS are kept. Reading stops once both are in, and any other section is
# passed over line by line without being split, so the routed NETS cost no parsing.
def read_def(path):
    header = {"units": None, "die": None, "design": None}
    sections = {}
    with open(path, "r", errors="replace") as stream:
        current = None
        lines = []
        for line in stream:
            if current:
                if line.lstrip().startswith(end_marker):
                    sections[current] = " ".join(lines)
                    current = None
                    if "COMPONENTS" in sections and "PINS" in sections:
                        break
                else:
                    lines.append(line)
                continue
            head = line.lstrip()
            if head.startswith("COMPONENTS ") or head.startswith("PINS "):
                current = head.split()[0]
                end_marker = "END " + current
                lines = []
            elif head.startswith("UNITS DISTANCE MICRONS"):
                header["units"] = int(head.split()[3])
            elif head.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", head)]
                xs, ys = numbers[0::2], numbers[1::2]
                header["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head.startswith("DESIGN "):
                header["design"] = head.split()[1]
            elif head.startswith("END DESIGN"):
                break
        if current:
            raise PictureError(f"{path}: section {current} has no END {current}")
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            raise PictureError(f"{path}: no {name} section")
    if header["units"] is None or header["die"] is None:
        raise PictureError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA line")
    return header, sections["COMPONENTS"], sections["PINS"]


def parse_components(text):
    components = []
    unplaced = 0
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                components.append((tokens[1], tokens[2], x, y, orient))
                break
        else:
            unplaced += 1
    return components, unplaced


def transform_rect(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    mapping = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
        "E": lambda px, py: (-py, px), "W": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
        "FE": lambda px, py: (py, px), "FW": lambda px, py: (-py, -px),
    }
    moved = [mapping[orient](px, py) for px, py in points]
    xs = [px + x for px, _ in moved]
    ys = [py + y for _, py in moved]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pins(text):
    pins = []
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                start = tokens.index("(", index)
                numbers = [int(tokens[start + offset]) for offset in (1, 2, 5, 6)]
                shapes.append(tuple(numbers))
                index = start + 8
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                rects = [transform_rect(rect, x, y, orient) for rect in shapes] or [(x, y, x, y)]
                pins.append((name, use, rects))
                shapes = []
                index += 6
            else:
                index += 1
    return pins


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path, "r", errors="replace") as stream:
            for line in stream:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    master = tokens[1]
                elif master and tokens[0] == "SIZE":
                    sizes[master] = (float(tokens[1]), float(tokens[3]))
                elif master and tokens[0] == "CLASS":
                    classes[master] = " ".join(token for token in tokens[1:] if token != ";")
                elif master and tokens[0] == "END" and tokens[1:2] == [master]:
                    master = None
    return sizes, classes


# CELL CLASSES
# Flattened instance names keep the unit instance (u_*) as their first part. Gates that
# synthesis created carry numbered names without it and are drawn grey like buffers and the
# clock tree.
UNIT_PATTERN = re.compile(r"^(u_[A-Za-z0-9_]+)[./]")
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
                0xbcbd22, 0x000000, 0xe6007e, 0x00695c, 0xb8860b, 0x283593]
NEUTRAL_COLOUR = 0xd4d4d4
MACRO_COLOUR = 0x37474f
BACKGROUND = 0xffffff

# A unit with fewer cells than this also gets a hollow marker around each cell, since a few
# cells of about one pixel are not seen otherwise.
MARKER_LIMIT = 50


def classify(components, sizes, classes, units_per_micron):
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        shown = ", ".join(missing[:5]) + (" ..." if len(missing) > 5 else "")
        raise PictureError(f"{len(missing)} cell masters have no SIZE in the LEF files: {shown}")
    cells = {"macro": [], "neutral": []}
    units = {}
    skipped = 0
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units_per_micron, y / units_per_micron,
               x / units_per_micron + width, y / units_per_micron + height)
        master_class = classes.get(master, "CORE")
        if any(master_class.startswith(skip) for skip in SKIPPED_CLASSES):
            skipped += 1
        elif master_class.startswith("BLOCK"):
            cells["macro"].append((name, master, box))
        else:
            match = UNIT_PATTERN.match(name)
            if match:
                units.setdefault(match.group(1), []).append(box)
            else:
                cells["neutral"].append(box)
    return cells, units, skipped


# PIN GROUPS
# Checked in order, first match wins. A group labelled by stem gets one label per bus or port,
# the others one label for the whole group.
PIN_GROUPS = [
    ("scan", r"^scan_", 0x6d4c41, "stem"),
    ("clock", r"_clk$", 0x000000, "stem"),
    ("reset", r"_rst(_n)?$", 0xc62828, "stem"),
    ("s_axis_*", r"^s_axis_", 0x3949ab, "group"),
    ("tx_*", r"^tx_", 0x00897b, "group"),
    ("sync", r"^sf_", 0x8e24aa, "stem"),
    ("status", r"^stat_", 0xef6c00, "stem"),
    ("other", r".", 0x757575, "stem"),
]


def bus_stem(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_pins(pins, die):
    x1, y1, x2, y2 = die
    clusters = {}
    for name, use, rects in pins:
        if use in ("POWER", "GROUND"):
            continue
        rect = rects[0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        distances = {"west": centre[0] - x1, "east": x2 - centre[0],
                     "south": centre[1] - y1, "north": y2 - centre[1]}
        edge = min(distances, key=distances.get)
        for title, pattern, colour, mode in PIN_GROUPS:
            if re.search(pattern, name):
                break
        stem, bit = bus_stem(name)
        key = (edge, title) if mode == "group" else (edge, stem)
        entry = clusters.setdefault(key, {"edge": edge, "group": title, "colour": colour,
                                          "mode": mode, "stems": {}, "pins": []})
        entry["stems"].setdefault(stem, []).append(bit)
        entry["pins"].append((name, rect))
    if not clusters:
        raise PictureError("the PINS section has no placed signal pin")
    for entry in clusters.values():
        if entry["mode"] == "group":
            entry["text"] = f"{entry['group']} ({len(entry['pins'])} pins)"
        else:
            (stem, bits), = entry["stems"].items()
            bits = [bit for bit in bits if bit is not None]
            entry["text"] = f"{stem}[{max(bits)}:{min(bits)}]" if bits else stem
    return list(clusters.values())


# PICTURE GEOMETRY
# Text is the view's bitmap font, whose glyphs have a fixed size in pixels.
FONT_SIZE = 1
CHAR_WIDTH = 9
TEXT_HEIGHT = 16
TICK = 7
WIDTH = 1400


def text_width(text):
    return CHAR_WIDTH * len(text)


class Canvas:
    def __init__(self, die, rotate, left, right, top, bottom):
        self.die = die
        self.rotate = rotate
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        length, breadth = (die_height, die_width) if rotate else (die_width, die_height)
        self.scale = (WIDTH - left - right) / length
        self.left = left
        self.bottom = bottom
        self.die_pixels = (length * self.scale, breadth * self.scale)
        self.height = int(round(bottom + self.die_pixels[1] + top))

    def point(self, x, y):
        x -= self.die[0]
        y -= self.die[1]
        if self.rotate:
            return self.left + y * self.scale, self.bottom + self.die_pixels[1] - x * self.scale
        return self.left + x * self.scale, self.bottom + y * self.scale

    def box(self, rect):
        ax, ay = self.point(rect[0], rect[1])
        bx, by = self.point(rect[2], rect[3])
        return pya.DBox(min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))

    def screen_edge(self, edge):
        if self.rotate:
            return {"west": "top", "east": "bottom", "south": "left", "north": "right"}[edge]
        return {"north": "top", "south": "bottom", "west": "left", "east": "right"}[edge]


class Drawing:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, colour, frame=None, hollow=False, front=False):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        self.layers.append((number, colour, colour if frame is None else frame, hollow, front))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2) + 1, max(y1, y2) + 1))

    def text(self, layer, text, x, y):
        self.top.shapes(layer).insert(pya.DText(text, x, y))

    def save(self, path, width, height):
        view = pya.LayoutView()
        for key, value in (("background-color", "#%06x" % BACKGROUND), ("grid-visible", "false"),
                           ("cell-box-visible", "false"), ("default-font-size", str(FONT_SIZE)),
                           ("text-visible", "true"), ("text-color", "auto")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Later layers of the list are painted over earlier ones, and text goes last.
        ordered = [layer for layer in self.layers if not layer[4]] + [layer for layer in self.layers if layer[4]]
        for number, colour, frame, hollow, front in ordered:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            # A text layer has no frame width, so that the text origin is not marked with a dot.
            properties.width = 0 if front else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(pya.DBox(0, 0, width, height))
        view.save_image_with_options(path, width, height, 1, 1, 0, pya.DBox(0, 0, width, height), False)


# LABEL PLACEMENT
# Labels go in rows beside their edge, as near to their pins as the labels already placed allow.
def place_labels(items, bounds, rows, gap):
    placed = []
    for item in sorted(items, key=lambda entry: entry["high"] - entry["low"]):
        size = item["size"]
        centre = (item["low"] + item["high"]) / 2
        best = None
        for row in range(rows):
            for shift in range(0, int(bounds[1] - bounds[0])):
                for sign in (1, -1):
                    position = centre + sign * shift
                    low, high = position - size / 2, position + size / 2
                    if low < bounds[0] or high > bounds[1]:
                        continue
                    anchor = min(max(position, item["low"]), item["high"])
                    clash = any(other["row"] == row and low < other["end"] + gap and high + gap > other["start"]
                                for other in placed)
                    crossing = any(other["row"] < row and other["start"] - 2 <= anchor <= other["end"] + 2
                                   for other in placed)
                    if not clash and not crossing:
                        best = (row, low, high, anchor)
                        break
                if best:
                    break
                if shift > 3 * size and row + 1 < rows:
                    break
            if best:
                break
        if best is None:
            raise PictureError(f"no room for the label {item['text']}")
        row, low, high, anchor = best
        placed.append(dict(item, row=row, start=low, end=high, anchor=anchor))
    return placed


def pin_labels(canvas, clusters):
    die_box = canvas.box(canvas.die)
    labels = {}
    for edge in ("top", "bottom", "left", "right"):
        horizontal = edge in ("top", "bottom")
        items = []
        for entry in clusters:
            if canvas.screen_edge(entry["edge"]) != edge:
                continue
            along = []
            for _, rect in entry["pins"]:
                pin = canvas.box(rect)
                if horizontal:
                    along.append(((pin.left + pin.right) / 2, max(1.0, pin.width())))
                else:
                    along.append(((pin.bottom + pin.top) / 2, max(1.0, pin.height())))
            middles = [middle for middle, _ in along]
            size = text_width(entry["text"]) if horizontal else TEXT_HEIGHT
            items.append({"text": entry["text"], "colour": entry["colour"], "ticks": along,
                          "low": min(middles), "high": max(middles), "size": size})
        if not items:
            continue
        if horizontal:
            labels[edge] = place_labels(items, (0, WIDTH), 2, 12)
        else:
            labels[edge] = place_labels(items, (die_box.bottom - 8, die_box.top + 8), 1, 3)
    return labels


def draw_pins(drawing, canvas, labels, text_layer):
    die_box = canvas.box(canvas.die)
    layers = {}
    for edge, placed in labels.items():
        for item in placed:
            colour = item["colour"]
            if colour not in layers:
                layers[colour] = drawing.layer(colour)
            layer = layers[colour]

            # ticks at the pin positions
            for middle, size in item["ticks"]:
                if edge == "top":
                    drawing.box(layer, pya.DBox(middle - size / 2, die_box.top, middle + size / 2, die_box.top + TICK))
                elif edge == "bottom":
                    drawing.box(layer, pya.DBox(middle - size / 2, die_box.bottom - TICK, middle + size / 2, die_box.bottom))
                elif edge == "left":
                    drawing.box(layer, pya.DBox(die_box.left - TICK, middle - size / 2, die_box.left, middle + size / 2))
                else:
                    drawing.box(layer, pya.DBox(die_box.right, middle - size / 2, die_box.right + TICK, middle + size / 2))

            # bracket, leader and text
            row = item["row"]
            if edge == "top":
                bracket = die_box.top + TICK + 2
                level = bracket + 5 + row * (TEXT_HEIGHT + 6)
                drawing.line(layer, item["low"], bracket, item["high"], bracket)
                drawing.line(layer, item["anchor"], bracket, item["anchor"], level)
                drawing.line(layer, min(item["anchor"], item["start"]), level, max(item["anchor"], item["end"]), level)
                drawing.text(text_layer, item["text"], item["start"], level + 1)
            elif edge == "bottom":
                bracket = die_box.bottom - TICK - 3
                level = bracket - 5 - row * (TEXT_HEIGHT + 6)
                drawing.line(layer, item["low"], bracket, item["high"], bracket)
                drawing.line(layer, item["anchor"], level, item["anchor"], bracket)
                drawing.line(layer, min(item["anchor"], item["start"]), level, max(item["anchor"], item["end"]), level)
                drawing.text(text_layer, item["text"], item["start"], level - TEXT_HEIGHT - 2)
            else:
                sign = -1 if edge == "left" else 1
                bracket = die_box.left - TICK - 3 if edge == "left" else die_box.right + TICK + 2
                elbow = bracket + sign * 6
                middle = (item["start"] + item["end"]) / 2
                drawing.line(layer, bracket, item["low"], bracket, item["high"])
                drawing.line(layer, bracket, item["anchor"], elbow, item["anchor"])
                drawing.line(layer, elbow, item["anchor"], elbow, middle)
                start = elbow + sign * 4
                if edge == "left":
                    start -= text_width(item["text"])
                drawing.text(text_layer, item["text"], start, middle - TEXT_HEIGHT / 2)


def side_label_width(clusters, canvas_edges):
    widths = [text_width(entry["text"]) for entry in clusters if entry["edge"] in canvas_edges]
    return max(widths, default=0)


# PICTURE
def legend_rows(entries):
    rows = [[]]
    x = 8.0
    for colour, text, marked in entries:
        width = 18 + text_width(text) + 18
        if x + width > WIDTH and rows[-1]:
            rows.append([])
            x = 8.0
        rows[-1].append((x, colour, text, marked))
        x += width
    return rows


def draw(header, def_path, cells, units, clusters, png_path):
    die = tuple(value / header["units"] for value in header["die"])
    rotate = (die[3] - die[1]) > (die[2] - die[0])

    # legend entries
    ordered = sorted(units, key=lambda unit: (-len(units[unit]), unit))
    if len(ordered) > len(UNIT_COLOURS):
        raise PictureError(f"{len(ordered)} units and only {len(UNIT_COLOURS)} colours")
    masters = {}
    for _, master, _ in cells["macro"]:
        masters[master] = masters.get(master, 0) + 1
    entries = [(MACRO_COLOUR, f"macro {master} ({count})", False) for master, count in sorted(masters.items())]
    entries += [(colour, f"{unit} {len(units[unit]):,}", len(units[unit]) < MARKER_LIMIT)
                for unit, colour in zip(ordered, UNIT_COLOURS)]
    entries.append((NEUTRAL_COLOUR, f"no unit prefix {len(cells['neutral']):,}", False))
    rows = legend_rows(entries)
    row_pitch = TEXT_HEIGHT + 6

    # margins
    side_edges = ("south", "north") if rotate else ("west", "east")
    left = side_label_width(clusters, side_edges[:1]) + TICK + 30
    right = side_label_width(clusters, side_edges[1:]) + TICK + 30
    legend_height = (len(rows) + 1) * row_pitch + 8
    # The label rows beside the top and bottom edges are counted on a first layout with two each.
    band = {"top": 2, "bottom": 2}
    for _ in range(2):
        top = TICK + 10 + band["top"] * (TEXT_HEIGHT + 6) + row_pitch + 8
        bottom = legend_height + TICK + 10 + band["bottom"] * (TEXT_HEIGHT + 6)
        canvas = Canvas(die, rotate, left, right, top, bottom)
        labels = pin_labels(canvas, clusters)
        for edge in ("top", "bottom"):
            band[edge] = 1 + max((item["row"] for item in labels.get(edge, [])), default=0)
    drawing = Drawing()
    text_layer = drawing.layer(0x000000, front=True)
    light_text_layer = drawing.layer(0xffffff, front=True)

    # die and cells
    outline = drawing.layer(BACKGROUND, frame=0x000000, hollow=True)
    drawing.box(outline, canvas.box(die))
    neutral = drawing.layer(NEUTRAL_COLOUR)
    for rect in cells["neutral"]:
        drawing.box(neutral, canvas.box(rect))
    for unit, colour in zip(ordered, UNIT_COLOURS):
        layer = drawing.layer(colour)
        for rect in units[unit]:
            drawing.box(layer, canvas.box(rect))
        if len(units[unit]) < MARKER_LIMIT:
            marker = drawing.layer(BACKGROUND, frame=colour, hollow=True)
            for rect in units[unit]:
                centre = canvas.box(rect).center()
                drawing.box(marker, pya.DBox(centre.x - 4, centre.y - 4, centre.x + 4, centre.y + 4))

    # macros
    macro_layer = drawing.layer(MACRO_COLOUR, frame=0x000000)
    for name, master, rect in cells["macro"]:
        box = canvas.box(rect)
        drawing.box(macro_layer, box)
        label = name.replace("\\", "")
        match = re.search(r"([A-Za-z_]\w*\[\d+\])[^\[]*$", label)
        label = match.group(1) if match else label.split(".")[-1]
        if text_width(label) < box.width() - 4 and TEXT_HEIGHT < box.height():
            drawing.text(light_text_layer, label, box.center().x - text_width(label) / 2,
                         box.center().y - TEXT_HEIGHT / 2)

    # pins
    draw_pins(drawing, canvas, labels, text_layer)

    # title and scale
    orientation = "rotated 90 degrees clockwise, north to the right, west at the top" if rotate else "north at the top"
    title = f"{header['design'] or 'design'}: placement and port pins of {os.path.basename(def_path)}, {orientation}"
    title_y = canvas.height - TEXT_HEIGHT - 4
    drawing.text(text_layer, title, 8, title_y)
    scale_length = 50
    bar = scale_length * canvas.scale
    bar_x = WIDTH - 16 - bar
    drawing.box(text_layer, pya.DBox(bar_x, title_y + 6, bar_x + bar, title_y + 9))
    drawing.text(text_layer, f"{scale_length} um", bar_x - text_width(f"{scale_length} um") - 8, title_y)

    # legend
    y = legend_height - row_pitch
    for row in rows:
        for x, colour, text, marked in row:
            swatch = drawing.layer(colour, frame=0x000000 if colour == MACRO_COLOUR else colour)
            drawing.box(swatch, pya.DBox(x, y + 2, x + 12, y + 14))
            if marked:
                marker = drawing.layer(BACKGROUND, frame=colour, hollow=True)
                drawing.box(marker, pya.DBox(x - 2, y, x + 14, y + 16))
            drawing.text(text_layer, text, x + 18, y)
        y -= row_pitch
    note = ("Cells are coloured by the unit instance that starts their name, grey where it has none "
            "(counts in the legend). Filler and tap cells are not drawn.")
    drawing.text(text_layer, note, 8, y)

    drawing.save(png_path, WIDTH, canvas.height)
    return canvas


def main(arguments):
    if len(arguments) < 3:
        raise PictureError("usage: layout_picture.py DEF_FILE PNG_FILE LEF_FILE...")
    def_path, png_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    started = time.time()
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            raise PictureError(f"{path}: no such file")
    header, component_text, pin_text = read_def(def_path)
    components, unplaced = parse_components(component_text)
    if not components:
        raise PictureError(f"{def_path}: the COMPONENTS section has no placed component")
    pins = parse_pins(pin_text)
    sizes, classes = read_lef_sizes(lef_paths)
    cells, units, skipped = classify(components, sizes, classes, header["units"])
    if not cells["macro"]:
        print("layout_picture: note: no macro (LEF CLASS BLOCK) in the COMPONENTS section")
    scale = header["units"]
    pins = [(name, use, [tuple(value / scale for value in rect) for rect in rects]) for name, use, rects in pins]
    clusters = group_pins(pins, tuple(value / scale for value in header["die"]))
    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    canvas = draw(header, def_path, cells, units, clusters, png_path)
    drawn = len(cells["neutral"]) + sum(len(boxes) for boxes in units.values())
    print(f"layout_picture: {len(components)} placed components ({unplaced} unplaced), "
          f"{len(cells['macro'])} macros, {drawn} cells drawn in {len(units)} units and grey, "
          f"{skipped} filler and tap cells left out")
    print(f"layout_picture: {sum(len(entry['pins']) for entry in clusters)} signal pins in "
          f"{len(clusters)} labels, scale {canvas.scale:.2f} px/um")
    print(f"layout_picture: wrote {png_path} ({WIDTH} x {canvas.height} px, "
          f"{os.path.getsize(png_path)} bytes) in {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except PictureError as error:
        print(f"layout_picture: error: {error}", file=sys.stderr)
        sys.exit(1)

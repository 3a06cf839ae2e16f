import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# USAGE (from the top of the repository)
#   $PYTHON_EXE scripts/layout_picture.py
#       regenerates doc/pictures/filter_slice_routed.png, doc/pictures/snoop_filter_routed.png and
#       doc/pictures/snoop_filter_small.png from the routed DEFs (6_final.def) in build/filter_slice and
#       build/snoop_filter, with the platform LEFs and the slice abstract build/filter_slice/abstract/filter_slice.lef
#   $PYTHON_EXE scripts/layout_picture.py --def DESIGN.def --png OUT.png [--lef MACRO.lef ...] [--width PIXELS] [--small]
#       draws one picture, --small without SRAM names, pin names and legend

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_DFFHQNV4X.lef"]

SLICE_DEF = "build/filter_slice/results/asap7/filter_slice/base/6_final.def"
SLICE_LEFS = [os.path.join(PLATFORM_LEF, "fakeram_256x64.lef")]
TOP_DEF = "build/snoop_filter/results/asap7/snoop_filter/base/6_final.def"
TOP_LEFS = [os.path.join(PLATFORM_LEF, "fakeregfile_64x64.lef"), "build/filter_slice/abstract/filter_slice.lef"]
PICTURES = [
    (SLICE_DEF, SLICE_LEFS, "doc/pictures/filter_slice_routed.png", 1100, False),
    (TOP_DEF, TOP_LEFS, "doc/pictures/snoop_filter_routed.png", 1200, False),
    (TOP_DEF, TOP_LEFS, "doc/pictures/snoop_filter_small.png", 600, True),
]

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
SRAM_CELLS = ("fakeram", "fakeregfile")
MACRO_HEIGHT = 10 * 270
SUPPLY_NETS = ("VDD", "VSS")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Sizes in pixels of the finished picture
TEXT = 13
PARTITION_TEXT = 24
SMALL_PARTITION_TEXT = 15
PIN_TICK = 6
OVERSAMPLING = 2
EDGE = 8

# Stroke font 2 of the viewer, measured
CHARACTER_WIDTH = 0.9
LINE_PITCH = 1.45


# LAYER STYLES
# Drawn in list order, so a later entry lies over the earlier ones
STYLES = [
    ("M1", dict(color=0xe6e6e6)),
    ("M2", dict(color=0xe6e6e6)),
    ("M3", dict(color=0xdedede)),
    ("M4", dict(color=0xdccdb0)),
    ("M5", dict(color=0xe6c3c3)),
    ("M6", dict(color=0xbfdcc6)),
    ("M7", dict(color=0xe0daef)),
    ("M8", dict(color=0xe0daef)),
    ("M9", dict(color=0xe0daef)),
    ("cell", dict(color=0xa9bbd6)),
    ("die", dict(color=0x404040, dither=1)),
    ("partition", dict(color=0xdfe7f5, frame=0x1f3f8f, dither=5, width=3)),
    ("sram", dict(color=0xf2b36b, frame=0xb0500a, dither=5, width=2)),
    ("pin", dict(color=0xd01010)),
    ("leader", dict(color=0x909090)),
    ("halo", dict(color=0xffffff, frame=0xb0b0b0)),
    # The viewer marks each text origin with a dot in its layer colour, so the layer is white
    # and the text takes the viewer's text colour.
    ("label", dict(color=0xffffff)),
]


def read_design(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM_LEF, name) for name in KIT_LEFS] + [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    config.routing_suffix = ""
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 5
    config.pins_suffix = ".PIN"
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 7
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def text_size(lines, height):
    return (max(len(line) for line in lines) * CHARACTER_WIDTH * height,
            height * (LINE_PITCH * len(lines) - (LINE_PITCH - 1)))


class Label:
    def __init__(self, lines, height, center, rotate=False, left=False):
        self.lines = lines
        self.height = height
        self.center = center
        self.rotate = rotate
        self.left = left

    def box(self, pad=0.0):
        across, along = text_size(self.lines, self.height)
        if self.rotate:
            across, along = along, across
        x, y = self.center
        pad *= self.height
        return db.Box(int(x - across / 2 - pad), int(y - along / 2 - pad),
                      int(x + across / 2 + pad), int(y + along / 2 + pad))

    def texts(self):
        count = len(self.lines)
        for row, line in enumerate(self.lines):
            offset = (row - (count - 1) / 2) * LINE_PITCH * self.height
            x, y = self.center
            if self.rotate:
                trans = db.Trans(db.Trans.R90, int(x + offset), int(y))
            else:
                trans = db.Trans(int(x), int(y - offset))
            text = db.Text(line, trans)
            text.size = int(self.height)
            text.font = 2
            text.halign = db.Text.HAlignLeft if self.left else db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            yield text


def wrap(name, count):
    # Break a hierarchical name after its separators into lines of even length
    parts = re.split(r"(?<=[./])", name)
    lines = []
    while parts:
        goal = sum(len(part) for part in parts) / (count - len(lines))
        line = parts.pop(0)
        while parts and len(lines) < count - 1 and abs(len(line) + len(parts[0]) - goal) <= abs(len(line) - goal):
            line += parts.pop(0)
        if len(lines) == count - 1:
            line += "".join(parts)
            parts = []
        lines.append(line)
    return lines


# PINS
def pin_points(layout, instance):
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            for shape in instance.cell.shapes(index).each():
                if shape.is_text() and shape.text_string not in SUPPLY_NETS:
                    yield instance.trans * db.Point(shape.text_pos.x, shape.text_pos.y)


def pin_group(name):
    tokens = re.sub(r"\[.*", "", name).split("_")
    if len(tokens) > 1 and not re.search(r"\d", tokens[0]) and re.search(r"\d", tokens[1]):
        return tokens[0] + "_" + tokens[1]
    return tokens[0]


def group_lines(groups):
    # Buses of one kind are folded, so snp_in0 to snp_in3 reads snp_in0-3
    families = {}
    for group in groups:
        match = re.match(r"(.*?)(\d+)$", group)
        stem, number = (match.group(1), int(match.group(2))) if match else (group, None)
        families.setdefault(stem, []).append(number)
    lines = []
    for stem, numbers in families.items():
        numbers = sorted(n for n in numbers if n is not None)
        if not numbers:
            lines.append(stem)
        elif numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 1:
            lines.append(f"{stem}{numbers[0]}-{numbers[-1]}")
        else:
            lines.append(stem + ",".join(str(n) for n in numbers))
    return lines


def nearest_edge(point, box):
    return min((point.x - box.left, "W"), (box.right - point.x, "E"),
               (point.y - box.bottom, "S"), (box.top - point.y, "N"))[1]


def pin_tick(point, edge, pixel, length):
    # One pixel wide at least, pointing out of its block
    half = max(pixel / 2, 16)
    length *= pixel
    if edge in "NS":
        sign = 1 if edge == "N" else -1
        return db.Box(int(point.x - half), point.y, int(point.x + half), int(point.y + sign * length))
    sign = 1 if edge == "E" else -1
    return db.Box(point.x, int(point.y - half), int(point.x + sign * length), int(point.y + half))


def collect_pins(layout, top):
    die = top.bbox()
    pins = []
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string not in SUPPLY_NETS:
                point = db.Point(shape.text_pos.x, shape.text_pos.y)
                pins.append((shape.text_string, nearest_edge(point, die), point))
    return pins


def pin_clusters(pins):
    # Interleaved buses share one label
    spans = {}
    for name, edge, point in pins:
        along = point.x if edge in "NS" else point.y
        key = (edge, pin_group(name))
        low, high = spans.get(key, (along, along))
        spans[key] = (min(low, along), max(high, along))
    clusters = []
    for edge in "NSEW":
        groups = sorted((span, group) for (side, group), span in spans.items() if side == edge)
        for (low, high), group in groups:
            if clusters and clusters[-1]["edge"] == edge and low <= clusters[-1]["high"]:
                clusters[-1]["high"] = max(clusters[-1]["high"], high)
                clusters[-1]["groups"].append(group)
            else:
                clusters.append(dict(edge=edge, low=low, high=high, groups=[group]))
    return clusters


def place_pin_labels(clusters, pixel):
    # Positions are in pixels along each edge, and labels that would touch are pushed apart in order
    for cluster in clusters:
        cluster["lines"] = group_lines(cluster["groups"])
        across, along = text_size(cluster["lines"], TEXT)
        span = (cluster["high"] - cluster["low"]) / pixel
        cluster["rotate"] = cluster["edge"] in "NS" and across > span + 2 * TEXT
        if cluster["edge"] in "NS" and not cluster["rotate"]:
            cluster["extent"], cluster["depth"] = across, along
        else:
            cluster["extent"], cluster["depth"] = along, across
        cluster["at"] = (cluster["low"] + cluster["high"]) / 2 / pixel
    depth = {edge: 0 for edge in "NSEW"}
    for edge in "NSEW":
        row = sorted((c for c in clusters if c["edge"] == edge), key=lambda c: c["at"])
        for _ in range(100):
            moved = False
            for first, second in zip(row, row[1:]):
                need = (first["extent"] + second["extent"]) / 2 + 0.8 * TEXT
                if second["at"] - first["at"] < need - 0.01:
                    push = (need - (second["at"] - first["at"])) / 2
                    first["at"] -= push
                    second["at"] += push
                    moved = True
            if not moved:
                break
        shifted = any(abs(c["at"] - (c["low"] + c["high"]) / 2 / pixel) > 1 for c in row)
        for cluster in row:
            cluster["offset"] = PIN_TICK + (2.0 if shifted else 0.6) * TEXT + cluster["depth"] / 2
            depth[edge] = max(depth[edge], cluster["offset"] + cluster["depth"] / 2)
    return depth


# PICTURE
def make_picture(def_file, lefs, png, width, small):
    layout = read_design(def_file, lefs)
    top = layout.top_cell()
    die = top.bbox()

    # Instances
    macros = []
    cells = db.Region()
    outline = layer_index(layout, "OUTLINE")
    for instance in top.each_inst():
        cell = instance.cell
        box = instance.bbox_per_layer(outline)
        if box.empty() or cell.name.startswith(PHYSICAL_CELLS):
            continue
        if box.height() > MACRO_HEIGHT:
            kind = "sram" if cell.name.startswith(SRAM_CELLS) else "partition"
            macros.append((kind, str(instance.property(1)), cell.name, instance, box))
        else:
            cells.insert(box)

    # Scale, with room outside the die for the pin ticks and labels
    pins = collect_pins(layout, top)
    clusters = [] if small else pin_clusters(pins)
    margin = {edge: EDGE for edge in "NSEW"}
    for _, edge, _ in pins:
        margin[edge] = EDGE + PIN_TICK
    for _ in range(3):
        pixel = die.width() / (width - margin["E"] - margin["W"])
        depth = place_pin_labels(clusters, pixel)
        for edge in "NSEW":
            margin[edge] = max(margin[edge], depth[edge] + EDGE)
    pixel = die.width() / (width - margin["E"] - margin["W"])

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    shapes = {name: canvas.shapes(picture.layer(number + 1, 0, name)) for number, (name, _) in enumerate(STYLES)}

    # Routing and cells
    for name in SIGNAL_LAYERS:
        index = layer_index(layout, name)
        if index is not None:
            shapes[name].insert(top.shapes(index))
    shapes["cell"].insert(cells.merged())
    shapes["die"].insert(die)

    # Macros
    labels = []
    for kind, name, master, instance, box in macros:
        shapes[kind].insert(box)
        for point in pin_points(layout, instance):
            shapes["pin"].insert(pin_tick(point, nearest_edge(point, box), pixel, PIN_TICK / 2))
        if kind == "partition":
            choices = [([name, master], False)]
            height = (SMALL_PARTITION_TEXT if small else PARTITION_TEXT) * pixel
        elif small:
            continue
        else:
            choices = [(wrap(name, count), rotate) for count in (1, 2, 3, 4) for rotate in (False, True)]
            height = TEXT * pixel
        center = (box.center().x, box.center().y)
        for lines, rotate in choices:
            across, along = text_size(lines, height)
            if rotate:
                across, along = along, across
            if across <= 0.9 * box.width() and along <= 0.9 * box.height():
                labels.append(Label(lines, height, center, rotate))
                break
        else:
            # A narrow macro is named beside it, on a side clear of the other macros
            lines = wrap(name, 2)
            across, along = text_size(lines, height)
            for side in (-1, 1):
                x = box.center().x + side * (box.width() / 2 + across / 2 + 0.6 * height)
                label = Label(lines, height, (x, box.center().y))
                outline_box = label.box(0.3)
                if die.contains(outline_box.p1) and die.contains(outline_box.p2) and \
                        not any(other.overlaps(outline_box) for _, _, _, _, other in macros):
                    labels.append(label)
                    shapes["halo"].insert(outline_box)
                    break

    # Pins
    for _, edge, point in pins:
        shapes["pin"].insert(pin_tick(point, edge, pixel, PIN_TICK))
    for cluster in clusters:
        edge = cluster["edge"]
        at = cluster["at"] * pixel
        middle = (cluster["low"] + cluster["high"]) / 2
        offset = cluster["offset"] * pixel
        reach = (cluster["offset"] - cluster["depth"] / 2 - 0.3 * TEXT) * pixel
        start = (PIN_TICK + 0.3 * TEXT) * pixel
        if edge == "N":
            center, points = (at, die.top + offset), [(middle, die.top + start), (at, die.top + reach)]
        elif edge == "S":
            center, points = (at, die.bottom - offset), [(middle, die.bottom - start), (at, die.bottom - reach)]
        elif edge == "E":
            center, points = (die.right + offset, at), [(die.right + start, middle), (die.right + reach, at)]
        else:
            center, points = (die.left - offset, at), [(die.left - start, middle), (die.left - reach, at)]
        labels.append(Label(cluster["lines"], TEXT * pixel, center, cluster["rotate"]))
        if abs(at - middle) > pixel:
            shapes["leader"].insert(db.Path([db.Point(int(x), int(y)) for x, y in points], 0))

    # Legend
    if not small:
        kinds = {kind for kind, _, _, _, _ in macros}
        entries = [("cell", "standard cells")]
        entries += [(kind, text) for kind, text in [("sram", "SRAM"), ("partition", "partition")] if kind in kinds]
        entries += [("pin", "pins"), ("routing", "signal routing"), (None, "supply nets not drawn")]
        x = die.left - (margin["W"] - EDGE) * pixel
        y = die.bottom - (margin["S"] + 0.8 * TEXT) * pixel
        right = die.right + (margin["E"] - EDGE) * pixel
        for kind, text in entries:
            swatch = 0 if kind is None else 1.9 * TEXT
            across = (swatch + text_size([text], TEXT)[0]) * pixel
            if x + across > right:
                x = die.left - (margin["W"] - EDGE) * pixel
                y -= 1.8 * TEXT * pixel
            square = db.Box(int(x), int(y - 0.5 * TEXT * pixel), int(x + TEXT * pixel), int(y + 0.5 * TEXT * pixel))
            if kind == "routing":
                for row, layer in enumerate(["M4", "M5", "M6"]):
                    line = int(y + (row - 1) * 0.35 * TEXT * pixel)
                    shapes[layer].insert(db.Box(square.left, line - int(pixel), square.right, line + int(pixel)))
            elif kind is not None:
                shapes[kind].insert(square)
            labels.append(Label([text], TEXT * pixel, (x + swatch * pixel, y), left=True))
            x += across + 1.6 * TEXT * pixel
        margin["S"] = (die.bottom - y) / pixel + TEXT + EDGE

    for label in labels:
        for text in label.texts():
            shapes["label"].insert(text)

    # Render
    dbu = layout.dbu
    target = db.DBox(dbu * (die.left - margin["W"] * pixel), dbu * (die.bottom - margin["S"] * pixel),
                     dbu * (die.right + margin["E"] * pixel), dbu * (die.top + margin["N"] * pixel))
    height = round(width * target.height() / target.width())
    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("drawing-workers", "2"), ("grid-visible", "false"),
                       ("grid-show-ruler", "false"), ("apply-text-trans", "true"), ("text-font", "2"),
                       ("text-color", "#101010")]:
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, style) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = style["color"]
        node.frame_color = style.get("frame", style["color"])
        node.dither_pattern = style.get("dither", 0)
        node.width = style.get("width", 1)
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(png, width, height, 0, OVERSAMPLING, 0, target, False)
    print(f"{png}: {width} x {height} px, {os.path.getsize(png)} bytes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--small", action="store_true")
    arguments = parser.parse_args()
    if arguments.def_file:
        make_picture(arguments.def_file, arguments.lef, arguments.png, arguments.width, arguments.small)
    else:
        for picture in PICTURES:
            make_picture(*picture)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

EDGES = ("west", "south", "east", "north")
SUPPLY_USES = ("POWER", "GROUND")
LISTED_FAILURES = 20


class InputError(Exception):
    pass


# GEOMETRY
def bounding_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def orient_point(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def place_box(box, origin, orient):
    corners = [orient_point(x, y, orient) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(x for x, _ in corners) + origin[0], min(y for _, y in corners) + origin[1],
            max(x for x, _ in corners) + origin[0], max(y for _, y in corners) + origin[1])


def shift_box(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def pin_edge(box, outline):
    gaps = {
        "west": box[0] - outline[0],
        "south": box[1] - outline[1],
        "east": outline[2] - box[2],
        "north": outline[3] - box[3],
    }
    edge = min(EDGES, key=lambda name: gaps[name])
    return edge if gaps[edge] == 0 else "none"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def along_edge(pin, edge):
    x, y = centre(pin["box"])
    return y if edge in ("west", "east") else x


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value):
    return f"{float(value):.3f}"


# DEF
def def_number(token, units, where):
    try:
        return Fraction(int(token), units)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a DEF coordinate")


def read_def_point(tokens, index, units, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise InputError(f"{where}: expected '( x y )' at '{' '.join(tokens[index:index + 4])}'")
    return (def_number(tokens[index + 1], units, where), def_number(tokens[index + 2], units, where)), index + 4


def parse_def_pin(statement, units, where):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{where}: unparsed pin statement '{statement[:60]}'")
    name = tokens[1]
    where = f"{where}: pin {name}"
    use = "SIGNAL"
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{where}: unparsed token '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                if keyword == "POLYGON" and "*" in tokens[index + 1:index + 3] and points:
                    x = points[-1][0] if tokens[index + 1] == "*" else def_number(tokens[index + 1], units, where)
                    y = points[-1][1] if tokens[index + 2] == "*" else def_number(tokens[index + 2], units, where)
                    points.append((x, y))
                    index += 4
                    continue
                point, index = read_def_point(tokens, index, units, where)
                points.append(point)
            if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                raise InputError(f"{where}: {keyword} {layer} without its corner points")
            box = (min(x for x, _ in points), min(y for _, y in points),
                   max(x for x, _ in points), max(y for _, y in points))
            ports[-1]["shapes"].append((layer, box))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            point, index = read_def_point(tokens, index, units, where)
            if index >= len(tokens) or tokens[index] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise InputError(f"{where}: placement without an orientation")
            ports[-1]["place"] = (point, tokens[index])
            index += 1
        elif keyword.startswith("ANTENNA") or keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"{where}: pin geometry '+ {keyword}' is not supported")

    shapes = []
    for port in ports:
        if not port["shapes"] or port["place"] is None:
            raise InputError(f"{where}: a port without shapes or without a placement")
        origin, orient = port["place"]
        shapes += [(layer, place_box(box, origin, orient)) for layer, box in port["shapes"]]
    if not shapes:
        raise InputError(f"{where}: no port")
    return name, use, shapes


def read_def(path):
    design = units = outline = None
    declared = None
    pins = {}
    supplies = []
    statement = []
    section = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    if units is None:
                        raise InputError(f"{path}:{number}: DIEAREA before UNITS")
                    tokens = line.replace(";", " ").split()[1:]
                    points = []
                    index = 0
                    while index < len(tokens):
                        point, index = read_def_point(tokens, index, units, f"{path}:{number}")
                        points.append(point)
                    xs = sorted({x for x, _ in points})
                    ys = sorted({y for _, y in points})
                    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                        raise InputError(f"{path}:{number}: DIEAREA is not a rectangle")
                    outline = (xs[0], ys[0], xs[1], ys[1])
                elif words[0] == "PINS":
                    if units is None:
                        raise InputError(f"{path}:{number}: PINS before UNITS")
                    declared = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.append(line)
            if ";" in line:
                text = " ".join(statement).replace(";", " ")
                statement = []
                name, use, shapes = parse_def_pin(text, units, f"{path}:{number}")
                if name in pins or name in supplies:
                    raise InputError(f"{path}:{number}: pin {name} given twice")
                if use in SUPPLY_USES:
                    supplies.append(name)
                else:
                    pins[name] = shapes
        else:
            raise InputError(f"{path}: no complete PINS section")
    if design is None or outline is None:
        raise InputError(f"{path}: no DESIGN or DIEAREA")
    if declared != len(pins) + len(supplies):
        raise InputError(f"{path}: PINS declares {declared} pins and holds {len(pins) + len(supplies)}")
    return design, outline, pins, supplies


# LEF
class LefTokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        lines = [line.split("#", 1)[0] for line in text.splitlines()]
        self.words = " ".join(lines).replace(";", " ; ").split()
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.words):
            raise InputError(f"{self.path}: ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return Fraction(word)
        except ValueError:
            raise InputError(f"{self.path}: '{word}' is not a number")


def read_lef_port(tokens, where):
    layer = None
    shapes = []
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("CLASS", "WIDTH"):
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise InputError(f"{where}: {word} before LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if words[:1] == ["ITERATE"] or len(words) % 2 or len(words) < 4:
                raise InputError(f"{where}: unparsed {word} '{' '.join(words)}'")
            values = [tokens.number(word) for word in words]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            raise InputError(f"{where}: pin geometry '{word}' is not supported")


def read_lef_pin(tokens, name, where):
    where = f"{where}: pin {name}"
    use = "SIGNAL"
    shapes = []
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{where}: closed under another name")
            return use, shapes
        if word == "PORT":
            shapes += read_lef_port(tokens, where)
            continue
        words = tokens.statement()
        if word == "USE" and words:
            use = words[0]


def read_lef(path, design):
    tokens = LefTokens(path)
    units = 1000
    while tokens.index < len(tokens.words):
        word = tokens.next()
        if word == "PROPERTYDEFINITIONS":
            while not (tokens.next() == "END" and tokens.next() == "PROPERTYDEFINITIONS"):
                pass
        elif word == "UNITS":
            while True:
                words = [tokens.next()]
                if words[0] == "END":
                    tokens.next()
                    break
                words += tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
        elif word == "MACRO":
            name = tokens.next()
            if design in (None, name):
                design = name
                break
    else:
        raise InputError(f"{path}: no MACRO {design}" if design else f"{path}: no MACRO")

    where = f"{path}: macro {design}"
    size = None
    origin = (Fraction(0), Fraction(0))
    pins = {}
    supplies = []
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != design:
                raise InputError(f"{where}: closed under another name")
            break
        if word == "PIN":
            name = tokens.next()
            use, shapes = read_lef_pin(tokens, name, where)
            if name in pins or name in supplies:
                raise InputError(f"{where}: pin {name} given twice")
            if not shapes:
                raise InputError(f"{where}: pin {name} has no shapes")
            if use in SUPPLY_USES:
                supplies.append(name)
            else:
                pins[name] = [(layer, shift_box(box, *origin)) for layer, box in shapes]
        elif word in ("OBS", "DENSITY"):
            while tokens.next() != "END":
                tokens.statement()
        else:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise InputError(f"{where}: unparsed SIZE")
                size = (tokens.number(words[0]), tokens.number(words[2]))
            elif word == "ORIGIN":
                if pins:
                    raise InputError(f"{where}: ORIGIN after the first PIN")
                origin = (tokens.number(words[0]), tokens.number(words[1]))
    if size is None:
        raise InputError(f"{where}: no SIZE")

    # LEF gives microns, and the database unit is the finest step a coordinate may take.
    for name, shapes in pins.items():
        for _, box in shapes:
            if any((value * units).denominator != 1 for value in box):
                raise InputError(f"{where}: pin {name} is off the {units}/um grid")
    return size, pins, supplies


# VIEWS
def summarize(shapes, outline):
    box = bounding_box([box for _, box in shapes])
    return {
        "layer": "+".join(sorted({layer for layer, _ in shapes})),
        "box": box,
        "edge": pin_edge(box, outline),
    }


def read_view(def_path, lef_path):
    errors = []
    design = None
    try:
        design, outline, def_pins, def_supplies = read_def(def_path)
    except InputError as error:
        errors.append(str(error))
    try:
        size, lef_pins, lef_supplies = read_lef(lef_path, design)
    except InputError as error:
        errors.append(str(error))
    if errors:
        raise InputError(*errors)
    if not def_pins:
        raise InputError(f"{def_path}: no signal pin")
    return {
        "design": design,
        "outline": outline,
        "size": size,
        "pins": {name: summarize(shapes, outline) for name, shapes in def_pins.items()},
        "lef": {name: summarize([(layer, shift_box(box, outline[0], outline[1])) for layer, box in shapes], outline)
                for name, shapes in lef_pins.items()},
        "supplies": (len(def_supplies), len(lef_supplies)),
    }


# RULES
def ordered_groups(pins, names, edge):
    positions = {}
    for name in names:
        positions.setdefault(along_edge(pins[name], edge), set()).add(name)
    return [frozenset(positions[key]) for key in sorted(positions)]


def first_order_difference(groups_a, groups_b):
    for index, (group_a, group_b) in enumerate(zip(groups_a, groups_b)):
        if group_a != group_b:
            return index, sorted(group_a, key=natural), sorted(group_b, key=natural)
    return None


def rule_moved_on_east(top_a, top_b):
    problems = []
    pins_a, pins_b = top_a["pins"], top_b["pins"]
    for name in sorted(set(pins_a) - set(pins_b), key=natural):
        problems.append(f"{name}: in Rev A only")
    for name in sorted(set(pins_b) - set(pins_a), key=natural):
        problems.append(f"{name}: in Rev B only")
    moved = kept = 0
    for name in sorted(set(pins_a) & set(pins_b), key=natural):
        pin_a, pin_b = pins_a[name], pins_b[name]
        if pin_a["box"] == pin_b["box"] and pin_a["layer"] == pin_b["layer"]:
            kept += 1
            if "none" in (pin_a["edge"], pin_b["edge"]):
                problems.append(f"{name}: kept at {describe(pin_a)}, off the outline in Rev "
                                f"{'A' if pin_a['edge'] == 'none' else 'B'}")
            continue
        moved += 1
        if pin_a["edge"] != "east" or pin_b["edge"] != "east":
            problems.append(f"{name}: moved from {pin_a['edge']} {describe(pin_a)} to {pin_b['edge']} {describe(pin_b)}")
    return problems, f"{moved} moved, {kept} kept"


def rule_east_order(top_a, top_b):
    pins_a, pins_b = top_a["pins"], top_b["pins"]
    east = sorted((name for name, pin in pins_a.items() if pin["edge"] == "east"), key=natural)
    if not east:
        return ["no pin on the Rev A east edge"], "0 pins"
    problems = []
    for name in east:
        if name not in pins_b:
            problems.append(f"{name}: not in Rev B")
        elif pins_b[name]["edge"] != "east":
            problems.append(f"{name}: on the {pins_b[name]['edge']} edge in Rev B")
        elif pins_b[name]["layer"] != pins_a[name]["layer"]:
            problems.append(f"{name}: layer {pins_a[name]['layer']} in Rev A, {pins_b[name]['layer']} in Rev B")
    for name in sorted((name for name, pin in pins_b.items() if pin["edge"] == "east" and name not in east), key=natural):
        problems.append(f"{name}: on the Rev B east edge only")
    both = [name for name in east if name in pins_b and pins_b[name]["edge"] == "east"]
    difference = first_order_difference(ordered_groups(pins_a, both, "east"), ordered_groups(pins_b, both, "east"))
    if difference:
        index, group_a, group_b = difference
        problems.append(f"position {index + 1} from the south holds {' '.join(group_a)} in Rev A, "
                        f"{' '.join(group_b)} in Rev B")
    layers = sorted({pins_a[name]["layer"] for name in east})
    return problems, f"{len(east)} pins on {' and '.join(layers)}"


def rule_east_strip(top_a, top_b, strip):
    problems = []
    if top_b["outline"][2] > strip:
        problems.append(f"the Rev B outline ends at x = {um(top_b['outline'][2])}, east of {um(strip)}")
    for revision, view in (("Rev A", top_a), ("Rev B", top_b)):
        for name, pin in sorted(view["pins"].items(), key=lambda item: natural(item[0])):
            if pin["box"][2] <= strip:
                continue
            if revision == "Rev A" and pin["edge"] == "east":
                continue
            problems.append(f"{name}: {revision} {pin['edge']} {describe(pin)} reaches x = {um(pin['box'][2])}")
    return problems, f"strip from x = {um(strip)}"


def rule_partition_edge(slice_a, slice_b, expected):
    problems = []
    pins_a, pins_b = slice_a["pins"], slice_b["pins"]
    for name in sorted(set(pins_a) ^ set(pins_b), key=natural):
        problems.append(f"{name}: in Rev {'A' if name in pins_a else 'B'} only")
    for revision, pins in (("Rev A", pins_a), ("Rev B", pins_b)):
        for name, pin in sorted(pins.items(), key=lambda item: natural(item[0])):
            if pin["edge"] != expected:
                problems.append(f"{name}: {revision} on the {pin['edge']} edge {describe(pin)}")
    common = sorted(set(pins_a) & set(pins_b), key=natural)
    for name in common:
        if pins_a[name]["layer"] != pins_b[name]["layer"]:
            problems.append(f"{name}: layer {pins_a[name]['layer']} in Rev A, {pins_b[name]['layer']} in Rev B")
    along = [name for name in common if pins_a[name]["edge"] == expected and pins_b[name]["edge"] == expected]
    difference = first_order_difference(ordered_groups(pins_a, along, expected), ordered_groups(pins_b, along, expected))
    if difference:
        index, group_a, group_b = difference
        problems.append(f"position {index + 1} along the {expected} edge holds {' '.join(group_a)} in Rev A, "
                        f"{' '.join(group_b)} in Rev B")
    return problems, f"{len(common)} pins on the {expected} edge"


def rule_lef_def(views):
    problems = []
    for label, view in views:
        if (view["outline"][2] - view["outline"][0], view["outline"][3] - view["outline"][1]) != view["size"]:
            problems.append(f"{label}: DIEAREA {um(view['outline'][2] - view['outline'][0])} x "
                            f"{um(view['outline'][3] - view['outline'][1])}, LEF SIZE "
                            f"{um(view['size'][0])} x {um(view['size'][1])}")
        if view["supplies"][0] != view["supplies"][1]:
            problems.append(f"{label}: {view['supplies'][0]} supply pins in the DEF, {view['supplies'][1]} in the LEF")
        for name in sorted(set(view["pins"]) | set(view["lef"]), key=natural):
            if name not in view["lef"]:
                problems.append(f"{label}: {name} in the DEF only")
            elif name not in view["pins"]:
                problems.append(f"{label}: {name} in the LEF only")
            elif view["pins"][name]["layer"] != view["lef"][name]["layer"] \
                    or view["pins"][name]["box"] != view["lef"][name]["box"]:
                problems.append(f"{label}: {name} DEF {describe(view['pins'][name])}, LEF {describe(view['lef'][name])}")
    return problems, f"{sum(len(view['pins']) for _, view in views)} pin views"


def describe(pin):
    x, y = centre(pin["box"])
    return f"{pin['layer']} ({um(x)}, {um(y)})"


# REPORT
def lef_state(view, name):
    if view is None or name not in view["pins"]:
        return None
    if name not in view["lef"]:
        return "missing"
    same = view["pins"][name]["layer"] == view["lef"][name]["layer"] and view["pins"][name]["box"] == view["lef"][name]["box"]
    return "same" if same else "differs"


def pin_table(title, view_a, view_b):
    names = sorted(set(view_a["pins"]) | set(view_b["pins"]), key=natural)

    def order(name):
        pin = view_a["pins"].get(name) or view_b["pins"][name]
        edge = pin["edge"]
        return (EDGES.index(edge) if edge in EDGES else len(EDGES), along_edge(pin, edge), natural(name))

    rows = [("pin", "layer A", "edge A", "x A", "y A", "layer B", "edge B", "x B", "y B", "change", "LEF A", "LEF B")]
    for name in sorted(names, key=order):
        row = [name]
        for view in (view_a, view_b):
            pin = view["pins"].get(name)
            if pin:
                x, y = centre(pin["box"])
                row += [pin["layer"], pin["edge"], um(x), um(y)]
            else:
                row += ["-", "-", "-", "-"]
        pin_a, pin_b = view_a["pins"].get(name), view_b["pins"].get(name)
        if pin_a is None or pin_b is None:
            row.append("Rev A only" if pin_b is None else "Rev B only")
        else:
            row.append("kept" if pin_a["box"] == pin_b["box"] and pin_a["layer"] == pin_b["layer"] else "moved")
        row += [lef_state(view_a, name) or "-", lef_state(view_b, name) or "-"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [title, ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def outline_text(view):
    outline = view["outline"]
    return f"{um(outline[2] - outline[0])} x {um(outline[3] - outline[1])} um"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of Rev A and Rev B at the top and the partition.")
    for revision in ("a", "b"):
        for level in ("top", "slice"):
            for kind in ("lef", "def"):
                parser.add_argument(f"--rev-{revision}-{level}-{kind}", required=True, metavar=kind.upper())
    parser.add_argument("--strip", type=Fraction, default=Fraction("272.32"),
                        help="west end of the east strip given up in Rev B, in um")
    parser.add_argument("--slice-edge", choices=EDGES, default="south",
                        help="spine-facing edge of the partition in its own frame")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    inputs = [(f"Rev {revision.upper()} {level}", getattr(arguments, f"rev_{revision}_{level}_def"),
               getattr(arguments, f"rev_{revision}_{level}_lef"))
              for revision in ("a", "b") for level in ("top", "slice")]
    views = {}
    errors = []
    for label, def_path, lef_path in inputs:
        try:
            views[label] = read_view(def_path, lef_path)
        except InputError as error:
            errors += [f"{label}: {message}" for message in error.args]
        except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
            errors.append(f"{label}: {def_path} or {lef_path} could not be read ({type(error).__name__}: {error})")

    results = []
    if not errors:
        top_a, top_b = views["Rev A top"], views["Rev B top"]
        slice_a, slice_b = views["Rev A slice"], views["Rev B slice"]
        if top_a["design"] != top_b["design"] or slice_a["design"] != slice_b["design"]:
            errors.append("the two revisions name different designs")
        else:
            results = [
                ("1 top pins move only on the east edge", *rule_moved_on_east(top_a, top_b)),
                ("2 east pins keep their order and layers", *rule_east_order(top_a, top_b)),
                ("3 no top pin in the east strip", *rule_east_strip(top_a, top_b, arguments.strip)),
                ("4 partition pins on one edge, same order", *rule_partition_edge(slice_a, slice_b, arguments.slice_edge)),
                ("5 LEF and DEF agree", *rule_lef_def(list(views.items()))),
            ]

    passed = not errors and all(not problems for _, problems, _ in results)
    lines = [f"PIN COMPARISON {'PASS' if passed else 'FAIL'}", ""]
    for label, def_path, lef_path in inputs:
        lines.append(f"{label:12} DEF {def_path}")
        lines.append(f"{'':12} LEF {lef_path}")
    lines.append("")
    if errors:
        lines += ["inputs FAIL, no rule was checked:"] + [f"  {error}" for error in errors]
    else:
        for label, view in views.items():
            lines.append(f"{label:12} {view['design']}, outline {outline_text(view)}, {len(view['pins'])} signal pins, "
                         f"{view['supplies'][0]} supply pins left out")
        lines.append("")
        width = max(len(name) for name, _, _ in results)
        for name, problems, detail in results:
            verdict = "FAIL" if problems else "pass"
            count = f", {len(problems)} fault{'s' if len(problems) > 1 else ''}" if problems else ""
            lines.append(f"{name.ljust(width)}  {verdict}  {detail}{count}")
        for name, problems, _ in results:
            if problems:
                lines += ["", f"{name}:"] + [f"  {problem}" for problem in problems[:LISTED_FAILURES]]
                if len(problems) > LISTED_FAILURES:
                    lines.append(f"  and {len(problems) - LISTED_FAILURES} more")
        lines += [""] + pin_table(f"TOP {views['Rev A top']['design']}", views["Rev A top"], views["Rev B top"])
        lines += [""] + pin_table(f"PARTITION {views['Rev A slice']['design']}", views["Rev A slice"], views["Rev B slice"])

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        sys.stderr.write(f"{arguments.report}: {error.strerror}\n")
        return 2
    return 0 if passed else (2 if errors else 1)


if __name__ == "__main__":
    sys.exit(main())

"""Write a GDS cell for a macro that the kit ships as LEF only, holding its supply pin shapes.

Usage: python3 scripts/macro_pin_gds.py MACRO.lef LAYERS.lyt CELLS.gds OUT.gds

The kit's fakeram macros have no layout, so the flow streams them as empty cells. The partition's
grid lands its via pads on the SRAM's M4 supply bars, and a pad without its bar breaks M4.W.3
wherever the partition is checked inside another layout. The cell written here carries the
supply pins (drawing datatype) and nothing else, so the partition's grid is complete at every
level that holds it. Signal pins and obstructions are left out: the router's wires end on the
signal pins' edges, and drawn alone those ends break the M4 spacing rules that the SRAM's own
layout would resolve. It takes the database unit of the kit's cell library
(CELLS.gds), since the flow's GDS merge takes the unit of the files it reads. The output is
generated; it is never committed.
"""

import re
import sys

import klayout.db as db


def layer_map(lyt_path):
    with open(lyt_path) as handle:
        text = handle.read()
    maps = re.findall(r"layer_map\((.*?)\)</layer-map>", text, re.S)
    if not any(maps):
        sys.exit(f"no layer map in {lyt_path}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", max(maps, key=len)):
        name, _, spec = entry.partition(":")
        layer, _, datatype = spec.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype))
    return layers


def read_pins(lef_path):
    macro = None
    size = None
    shapes = []
    pin = None
    use = None
    in_port = False
    layer = None
    properties = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            elif properties:
                continue
            elif words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = None
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port and use in ("POWER", "GROUND"):
                shapes.append((pin, layer, [float(value) for value in words[1:5]]))
    if macro is None or size is None or not shapes:
        sys.exit(f"{lef_path}: no macro, size or supply pin shapes read")
    return macro, size, shapes


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    lef_path, lyt_path, cells_path, out_path = sys.argv[1:]
    layers = layer_map(lyt_path)
    macro, size, shapes = read_pins(lef_path)

    cells = db.Layout()
    cells.read(cells_path)
    layout = db.Layout()
    layout.dbu = cells.dbu
    cell = layout.create_cell(macro)
    for pin, layer, (x1, y1, x2, y2) in shapes:
        if layer not in layers:
            sys.exit(f"pin {pin}: layer {layer} has no GDS number")
        index = layout.layer(*layers[layer])
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
    layout.write(out_path)
    print(f"{macro}: {len(shapes)} supply pin shapes, {size[0]} x {size[1]} um, unit {layout.dbu} um, written to {out_path}")


main()

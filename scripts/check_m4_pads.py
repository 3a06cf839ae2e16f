"""Check that every M4.W.3 marker of the top's DRC lies on a supply pin of an SRAM inside a partition.

Usage: python3 scripts/check_m4_pads.py VIOLATIONS.txt TOP.def SLICE.def SRAM.lef REPORT.json

The kit ships the table SRAM as LEF only. The top's DRC does not draw the supply pins of the SRAMs
inside a partition, so each M4 via pad that the partition's grid lands on them reads as a lone
shape there, with edges 96 nm long (M4.W.3), while the partition's own DRC draws the pins and finds
none. This check places every SRAM supply pin in the top's frame and passes when every marker that
sign-off judges is an M4.W.3 marker whose edge lies on one of them. Sign-off's report gives the
judged rules (its drc items rule/NAME); markers of the rules that stock blocks break too are counted
and not judged, as sign-off does. A judged marker of any other rule, an M4.W.3 marker anywhere
else, or a failing drc item that is not a rule fails it.
"""

import json
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        sys.exit(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    placed = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(components.group(1)):
        placed.append((name, master, int(x) / scale, int(y) / scale, orient))
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    return placed, size


def read_supply_pins(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M)
    if not macro or not size:
        sys.exit(f"{path}: no macro or size")
    rects = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        body = pin.group(2)
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer_block in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
            if layer_block.group(1) != "M4":
                continue
            for values in re.findall(r"RECT ([-0-9. ]+);", layer_block.group(2)):
                rects.append(tuple(float(value) for value in values.split()))
    if not rects:
        sys.exit(f"{path}: no M4 supply pin shapes")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), rects


def place(rect, x0, y0, width, height, orient):
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "FS", "S"):
        sys.exit(f"orientation {orient} is not handled")
    return (x0 + x1, y0 + y1, x0 + x2, y0 + y2)


def read_judged_rules(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("drc", {}).get("items")
    if not items:
        sys.exit(f"{path}: no drc items")
    judged = set()
    failing = []
    for item in items:
        if item["name"].startswith("rule/"):
            judged.add(item["name"][len("rule/"):])
        elif item["status"] != "pass":
            failing.append(item["name"])
    return judged, failing


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    violations_path, top_def, slice_def, sram_lef, report_path = sys.argv[1:]
    judged, failing_items = read_judged_rules(report_path)
    sram, sram_size, pins = read_supply_pins(sram_lef)
    top_cells, _ = read_def(top_def)
    slice_cells, slice_size = read_def(slice_def)

    srams = [cell for cell in slice_cells if cell[1] == sram]
    partitions = [cell for cell in top_cells if cell[1] == "filter_slice"]
    if not srams or not partitions:
        sys.exit(f"no {sram} in {slice_def} or no filter_slice in {top_def}")
    bars = []
    for _, _, px, py, porient in partitions:
        for _, _, sx, sy, sorient in srams:
            for pin in pins:
                local = place(pin, 0.0, 0.0, *sram_size, sorient)
                local = (local[0] + sx, local[1] + sy, local[2] + sx, local[3] + sy)
                bars.append(place(local, px, py, *slice_size, porient))

    markers = []
    other_rules = []
    not_judged = 0
    with open(violations_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{violations_path}: unreadable line {line!r}")
            if fields[0] not in judged:
                not_judged += 1
            elif fields[0] == "M4.W.3":
                markers.append(tuple(float(value) for value in fields[1:]))
            else:
                other_rules.append(line.strip())

    tolerance = 0.0005
    elsewhere = []
    for x1, y1, x2, y2 in markers:
        on_bar = any(
            bx1 - tolerance <= min(x1, x2) and max(x1, x2) <= bx2 + tolerance
            and by1 - tolerance <= min(y1, y2) and max(y1, y2) <= by2 + tolerance
            for bx1, by1, bx2, by2 in bars)
        if not on_bar:
            elsewhere.append((x1, y1, x2, y2))

    print(f"{len(markers)} M4.W.3 markers, {len(bars)} SRAM supply pin shapes in "
          f"{len(partitions)} partitions, {len(markers) - len(elsewhere)} on them")
    for marker in elsewhere[:20]:
        print("  not on an SRAM supply pin: %.3f %.3f %.3f %.3f" % marker)
    print(f"{len(other_rules)} markers of other judged rules; {not_judged} markers of rules that sign-off does not judge")
    for line in other_rules[:20]:
        print(f"  other rule: {line}")
    for name in failing_items:
        print(f"  failing drc item: {name}")
    if elsewhere or other_rules or failing_items:
        print(f"M4 PAD CHECK FAILED: {len(elsewhere)} M4.W.3 markers elsewhere, {len(other_rules)} markers of other "
              f"judged rules, {len(failing_items)} other failing drc items")
        sys.exit(1)
    print("M4 PAD CHECK PASSED")


main()

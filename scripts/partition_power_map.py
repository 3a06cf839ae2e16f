"""Share of a partition's power in each tile of its area, from its placement and sign-off power.

Usage: python3 scripts/partition_power_map.py ROUTED.def INSTANCES.tsv MACRO.lef TILES OUT

Each cell counts at its placed origin. A macro named in MACRO.lef counts spread evenly over its
outline, since the table SRAMs take most of the partition's power and each covers several tiles.
OUT holds one line per tile, "column row share", in the partition's own frame (origin lower left,
unmirrored); the shares add up to one. The output is generated; it is never committed.
"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_path, power_path, lef_path, tiles, out_path = sys.argv[1:]
    tiles = int(tiles)

    with open(lef_path) as handle:
        lef = handle.read()
    macro = re.search(r"^MACRO (\S+)", lef, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.M)
    if not macro or not size:
        sys.exit(f"{lef_path}: no macro or size")
    macro_name = macro.group(1)
    macro_size = (float(size.group(1)), float(size.group(2)))

    power = {}
    with open(power_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{power_path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{power_path}: unreadable line {line!r}")
            power[fields[0]] = (fields[1], float(fields[-1]))

    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        sys.exit(f"{def_path}: no units, die area or components")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width, height = x1 - x0, y1 - y0

    shares = [[0.0] * tiles for _ in range(tiles)]
    placed = 0
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    for name, cell, x, y in pattern.findall(components.group(1)):
        key = name.replace("\\", "")
        if key not in power:
            continue
        watts = power[key][1]
        x, y = int(x) / dbu - x0, int(y) / dbu - y0
        if cell == macro_name:
            steps = 20
            for i in range(steps):
                for j in range(steps):
                    px = x + (i + 0.5) * macro_size[0] / steps
                    py = y + (j + 0.5) * macro_size[1] / steps
                    column = min(tiles - 1, int(px / width * tiles))
                    row = min(tiles - 1, int(py / height * tiles))
                    shares[column][row] += watts / steps ** 2
        else:
            column = min(tiles - 1, max(0, int(x / width * tiles)))
            row = min(tiles - 1, max(0, int(y / height * tiles)))
            shares[column][row] += watts
        placed += 1

    total = sum(sum(column) for column in shares)
    if placed == 0 or total <= 0:
        sys.exit("no placed instance with power")
    with open(out_path, "w") as handle:
        for column in range(tiles):
            for row in range(tiles):
                handle.write(f"{column} {row} {shares[column][row] / total:.6f}\n")
    largest = max(max(column) for column in shares) / total
    print(f"{placed} instances with power in {tiles} x {tiles} tiles; largest tile {100 * largest:.1f}%")


main()

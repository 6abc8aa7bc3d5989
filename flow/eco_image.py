#!/usr/bin/env python3
# =============================================================================
# eco_image.py    Picture of the ECO layout with the change's cells marked
# =============================================================================
"""Standard cells in grey by their density, the SRAMs in blue, the cells
that the change adds in red, the places of the cells that it removes in
yellow and the cells of the last repair stage in cyan, over the outline of
the layout."""

import argparse
import re
import sys

from congestion_image import read_lef_size, write_png

SCALE_UM = 2.0


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        components[name] = (master, int(x) / units, int(y) / units)
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
    parser.add_argument("--base-def", required=True, help="DEF of the base layout")
    parser.add_argument("--change", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--fix-cells", required=True, help="cells that the last repair stage added or sized")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    die, components = read_components(options.def_file)
    _, base = read_components(options.base_def)
    added, removed = [], []
    for line in open(options.change):
        words = line.split()
        if words and words[0] in ("add", "register"):
            added.append(words[1])
        elif words and words[0] == "remove":
            removed.append(words[1])
    missing = [name for name in removed if name not in base]
    if missing:
        print("eco_image: removed cells not in the base layout: %s" % " ".join(missing[:10]))
        return 1
    fixed = [name for name in open(options.fix_cells).read().split()]
    lost = [name for name in fixed if name not in components]
    if lost:
        print("eco_image: cells of the last repair stage not in the layout: %s" % " ".join(lost[:10]))
        return 1
    # the repair may take out buffers of the change, which are then counted
    gone = [name for name in added if name not in components]
    added = [name for name in added if name in components]

    width = int(die[2] / SCALE_UM) + 1
    height = int(die[3] / SCALE_UM) + 1
    density = [0] * (width * height)
    pixels = bytearray([16, 16, 16] * width * height)

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour):
        for y in range(int(y0 / SCALE_UM), int(y1 / SCALE_UM) + 1):
            for x in range(int(x0 / SCALE_UM), int(x1 / SCALE_UM) + 1):
                put(x, y, colour)

    for name, (master, x, y) in components.items():
        if "fill" in master or master.startswith("sky130_sram"):
            continue
        index = int(y / SCALE_UM) * width + int(x / SCALE_UM)
        if 0 <= index < len(density):
            density[index] += 1
    for index, count in enumerate(density):
        if count:
            level = min(150, 50 + 25 * count)
            put(index % width, index // width, (level, level, level))
    for name, (master, x, y) in components.items():
        if master.startswith("sky130_sram"):
            sram_width, sram_height = read_lef_size(options.sram_lef, master)
            box(x, y, x + sram_width, y + sram_height, (60, 60, 110))

    def mark(x, y, colour):
        cx, cy = int(x / SCALE_UM), int(y / SCALE_UM)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                if abs(dx) == 2 or abs(dy) == 2:
                    put(cx + dx, cy + dy, colour)
        put(cx, cy, colour)

    for name in removed:
        mark(base[name][1], base[name][2], (240, 220, 40))
    for name in added:
        mark(components[name][1], components[name][2], (240, 40, 40))
    for name in fixed:
        mark(components[name][1], components[name][2], (40, 220, 240))
    write_png(options.output, pixels, width, height)
    xs = [components[name][1] for name in added]
    ys = [components[name][2] for name in added]
    print("eco_image: %d cells of the change in x %.0f to %.0f um, y %.0f to %.0f um (%d taken out again by the "
          "repair); %d base cells removed; %d cells of the last repair stage; %s"
          % (len(added), min(xs), max(xs), min(ys), max(ys), len(gone), len(removed), len(fixed), options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())

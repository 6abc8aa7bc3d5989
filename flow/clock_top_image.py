#!/usr/bin/env python3
# =============================================================================
# clock_top_image.py    Picture of a designed clock top level
# =============================================================================
"""Draws the designed top level of a clock from a layout's DEF: the die, the
SRAMs, each spine, rib and tap cell, and a line from every such cell to the
designed cells that it drives. Needs the klayout module ($PYTHON_EXE)."""

import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def read_def(path, prefix):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
            masters[name] = master
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    edges = []
    shape = re.compile(rf"{re.escape(prefix)}(spine\S*|region_\d+|region_\d+_pad_\d+)$")
    designed = {name for name in places if shape.match(name)}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets_text, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        cells = [cell for cell, pin in pins if cell in designed]
        drivers = [cell for cell, pin in pins if cell in designed and pin in ("X", "Y")]
        for driver in drivers:
            for cell in cells:
                if cell != driver:
                    edges.append((driver, cell))
    return units, die, places, masters, designed, edges


def sram_size(lef_path, master):
    text = open(lef_path).read()
    macro = text[text.index(f"MACRO {master}"):]
    width, height = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", macro).groups()
    return float(width), float(height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-master", required=True)
    parser.add_argument("--prefix", default="clk_core_")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, places, masters, designed, edges = read_def(args.def_path, args.prefix)
    if not designed or not edges:
        print(f"clock_top_image: no designed cells named {args.prefix}* with connections in {args.def_path}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "sram", "wire", "spine", "tap"], start=1)}
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))

    width, height = sram_size(args.sram_lef, args.sram_master)
    for name, master in masters.items():
        if master != args.sram_master:
            continue
        x, y, orient = places[name]
        w, h = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
        top.shapes(layers["sram"]).insert(db.Box(x, y, x + int(w * units), y + int(h * units)))

    mark = 6 * units
    for name in designed:
        x, y, orient = places[name]
        kind = "tap" if re.match(rf"{re.escape(args.prefix)}region_\d+$", name) else "spine"
        top.shapes(layers[kind]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    for driver, load in edges:
        x0, y0, _ = places[driver]
        x1, y1, _ = places[load]
        path = db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1)], 3 * units)
        top.shapes(layers["wire"]).insert(path)

    with tempfile.NamedTemporaryFile(suffix=".oas") as temporary:
        layout.write(temporary.name)
        view = lay.LayoutView()
        view.load_layout(temporary.name, True)
        colours = {"die": 0xffffff, "sram": 0x505070, "wire": 0x40c0ff, "spine": 0xff4040, "tap": 0xffd040}
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            name = ["die", "sram", "wire", "spine", "tap"][properties.source_layer - 1]
            properties.fill_color = colours[name]
            properties.frame_color = colours[name]
            properties.dither_pattern = 1 if name in ("die", "sram") else 0
            view.set_layer_properties(iterator, properties)
            iterator.next()
        view.set_config("background-color", "#000000")
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.output, 1200, 880)
    taps = sum(1 for name in designed if re.match(rf"{re.escape(args.prefix)}region_\d+$", name))
    print(f"clock_top_image: {len(designed)} cells, {taps} taps, {len(edges)} connections, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

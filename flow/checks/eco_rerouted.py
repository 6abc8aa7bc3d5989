#!/usr/bin/env python3
# =============================================================================
# eco_rerouted.py    Changed wires of an ECO layout, by cause
# =============================================================================

import argparse
import re
import sys

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (\d+) (\d+) \)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "cells"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if section == "cells" and words[0] == "-":
                placed = PLACEMENT.search(whole)
                cells[words[1]] = (words[2], placed.groups() if placed else None)
            elif section == "nets" and words[0] == "-":
                head, _, wires = whole.partition("+")
                nets[words[1]] = (tuple(sorted(CONNECTION.findall(head))), wires)
    if not cells or not nets:
        sys.exit(f"eco_rerouted: no components or nets read from {path}")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Count an ECO layout's changed nets by cause")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--near", type=float, default=5.0,
                        help="distance from a new cell (um) within which a rerouted net counts as near")
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    cells, nets = read_def(args.eco)
    units = 1000

    new_nets = [name for name in nets if name not in base_nets]
    removed = [name for name in base_nets if name not in nets]
    pins_changed = []
    cells_changed = []
    rerouted = []
    for name, (connections, wires) in nets.items():
        if name not in base_nets or wires == base_nets[name][1]:
            continue
        if connections != base_nets[name][0]:
            pins_changed.append(name)
        elif any(cell != "PIN" and cells.get(cell) != base_cells.get(cell) for cell, _ in connections):
            cells_changed.append(name)
        else:
            rerouted.append(name)

    # Distance of each rerouted net's wire points from the nearest new cell
    grid = 20 * units
    new_places = {}
    for name, (master, placed) in cells.items():
        if name in base_cells or placed is None or name.startswith("FILLER"):
            continue
        x, y = int(placed[0]), int(placed[1])
        new_places.setdefault((x // grid, y // grid), []).append((x, y))
    reach = int(args.near * units)
    near = 0
    for name in rerouted:
        points = [(int(x), int(y)) for x, y in POINT.findall(nets[name][1])]
        found = False
        for x, y in points:
            for column in range((x - reach) // grid, (x + reach) // grid + 1):
                for row in range((y - reach) // grid, (y + reach) // grid + 1):
                    if any(abs(px - x) + abs(py - y) <= reach for px, py in new_places.get((column, row), ())):
                        found = True
                        break
                if found:
                    break
            if found:
                break
        near += found

    moved = [name for name in base_cells if name in cells and cells[name][1] != base_cells[name][1]
             and not name.startswith("FILLER")]
    total = len(new_nets) + len(removed) + len(pins_changed) + len(cells_changed) + len(rerouted)
    print(f"new nets                              {len(new_nets):6d}")
    print(f"removed nets                          {len(removed):6d}")
    print(f"base nets with other pins             {len(pins_changed):6d}")
    print(f"base nets of moved or resized cells   {len(cells_changed):6d}")
    print(f"base nets rerouted, pins unchanged    {len(rerouted):6d}  ({near} within {args.near:g} um of a new cell)")
    print(f"changed nets in all                   {total:6d}")
    print(f"base cells moved                      {len(moved):6d}")


if __name__ == "__main__":
    main()

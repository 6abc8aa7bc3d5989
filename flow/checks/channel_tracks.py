#!/usr/bin/env python3
# =============================================================================
# channel_tracks.py    Channel track demand and supply from a routed DEF
# =============================================================================

import argparse
import math
import re
import sys


# -----------------------------------------------------------------------------
# Technology and settings
# -----------------------------------------------------------------------------
def read_tech(path):
    layers = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
        table = re.search(r"SPACINGTABLE.*?WIDTH 0 ([\d.]+)", body, re.S)
        plain = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        spacing = float(table.group(1) if table else plain.group(1))
        layers[name] = {"direction": direction, "width": width, "spacing": spacing}
    return layers


def read_sram(path, master):
    text = open(path).read()
    block = text[text.index(f"MACRO {master}"):]
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block).groups()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", block, re.S | re.M):
        rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(width), float(height), pins


def place_pin(x, y, orient, width, height, pin):
    px, py = pin
    if orient in ("FS", "S"):
        py = height - py
    if orient in ("FN", "S"):
        px = width - px
    return x + px, y + py


def read_settings(path):
    text = open(path).read()
    values = {}
    for name in ("route_adjustments", "signal_layers", "channel_s_share", "macro_row_pitch"):
        match = re.search(rf"^set {name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if match:
            values[name] = match.group(1).strip("{}")
    adjustments = dict(zip(values["route_adjustments"].split()[0::2],
                           map(float, values["route_adjustments"].split()[1::2])))
    return adjustments, values


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, sram_master):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[layer] = [(int(start) + i * int(step)) / units for i in range(int(count))]
    srams = []
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {re.escape(sram_master)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS"), re.M):
        srams.append((name, int(x) / units, int(y) / units, orient))

    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                 section(text, "COMPONENTS"), re.M):
        places[name] = (int(x) / units, int(y) / units)
    ports = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                 section(text, "PINS"), re.M | re.S):
        ports[name] = (int(x) / units, int(y) / units)

    special = []
    for statement in section(text, "SPECIALNETS").split(";"):
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? ((?:\( [-\d*]+ [-\d*]+ \) ?)+)", statement):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
            if len(coordinates) != 2:
                continue
            (x0, y0), (x1, y1) = coordinates
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 == y1:
                special.append((layer, int(width) / units, int(y0) / units,
                                min(int(x0), int(x1)) / units, max(int(x0), int(x1)) / units))

    nets = {}
    for statement in section(text, "NETS").split(";\n"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        terminals = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        segments = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", statement):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", points):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous and previous[1] == y and previous[0] != x:
                    segments.append((layer, y, min(previous[0], x), max(previous[0], x)))
                previous = (x, y)
        nets[head.group(1)] = (use.group(1) if use else "SIGNAL", segments, terminals)
    return srams, tracks, special, nets, places, ports


# -----------------------------------------------------------------------------
# Channels and cuts
# -----------------------------------------------------------------------------
def channels(srams, sram_width, sram_height):
    rows = sorted({round(y, 3) for _, _, y, _ in srams})
    columns = sorted({round(x, 3) for _, x, _, _ in srams})
    if len(srams) != 6 or len(rows) != 3 or len(columns) != 2:
        raise ValueError(f"expected six SRAMs in three rows of two, found {len(srams)} in "
                         f"{len(rows)} rows and {len(columns)} columns")
    west, east = columns
    span = (west, east + sram_width)
    bands = {"S": (rows[0] + sram_height, rows[1]), "N": (rows[1] + sram_height, rows[2])}
    for name, (low, high) in bands.items():
        if high <= low:
            raise ValueError(f"channel {name} has no height ({low:.2f} to {high:.2f} um)")
    cuts = {"west mouth": west + 10.0, "column gap": (west + sram_width + east) / 2.0,
            "east edge": east + sram_width - 10.0}
    return bands, cuts, span


def supply(layer, band, cut, tracks, special, tech):
    low, high = band
    rule = tech[layer]
    free = 0
    blocked = 0
    shapes = [(y, width) for name, width, y, x0, x1 in special if name == layer and x0 <= cut <= x1]
    for track in tracks.get(layer, []):
        if not low + rule["width"] / 2 <= track <= high - rule["width"] / 2:
            continue
        if any(abs(track - y) < width / 2 + rule["width"] / 2 + rule["spacing"] for y, width in shapes):
            blocked += 1
        else:
            free += 1
    return free, blocked


def demand(layer, band, cut, nets):
    low, high = band
    crossing = set()
    wires = 0
    for name, (use, segments, _) in nets.items():
        for wire_layer, y, x0, x1 in segments:
            if wire_layer == layer and low <= y <= high and x0 < cut < x1:
                crossing.add(name)
                wires += 1
    return crossing, wires


def pin_points(nets, places, ports, srams, sram_width, sram_height, sram_pins):
    macros = {name: (x, y, orient) for name, x, y, orient in srams}
    points = {}
    for name, (use, _, terminals) in nets.items():
        located = []
        for owner, pin in terminals:
            if owner == "PIN":
                if pin in ports:
                    located.append(ports[pin])
            elif owner.replace("\\", "") in macros or owner in macros:
                x, y, orient = macros.get(owner, macros.get(owner.replace("\\", "")))
                if pin in sram_pins:
                    located.append(place_pin(x, y, orient, sram_width, sram_height, sram_pins[pin]))
            elif owner in places:
                located.append(places[owner])
        points[name] = located
    return points


def pin_demand(band, cut, points, margin=3.0):
    low, high = band
    count = 0
    for located in points.values():
        inside = any(x > cut and low - margin <= y <= high + margin for x, y in located)
        west = any(x < cut for x, _ in located)
        if inside and west:
            count += 1
    return count


def router_capacity(path, band):
    # Only edges over capacity are listed, so this reads the capacity where
    # the channel is full, with the cells' own pins taken off.
    low, high = band
    item = re.compile(r"violation type: Horizontal congestion.*?capacity:(\d+) usage:(\d+).*?"
                      r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    capacity = 0
    height = 0.0
    edges = 0
    for value, _, x0, y0, x1, y1 in item.findall(open(path).read()):
        if low <= float(y0) and float(y1) <= high:
            capacity += int(value)
            height += float(y1) - float(y0)
            edges += 1
    return (capacity / height if height else None), edges


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-master", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--congestion-report",
                        help="congestion report of the first global route, for the router's own capacity")
    # The global router gave the full edges of release 1.1's channel S 81%
    # of the adjusted track count, because the cells' pins take part of
    # met1, so a channel is sized for its wires at that share.
    parser.add_argument("--fill", type=float, default=0.81,
                        help="share of the adjusted track count that the wires may take")
    options = parser.parse_args()

    tech = read_tech(options.tech_lef)
    adjustments, settings = read_settings(options.settings)
    first, last = settings["signal_layers"].split("-")
    names = list(tech)
    horizontal = [name for name in names[names.index(first):names.index(last) + 1]
                  if tech[name]["direction"] == "HORIZONTAL"]
    pitch = float(settings.get("macro_row_pitch", 6.9))

    sram_width, sram_height, sram_pins = read_sram(options.sram_lef, options.sram_master)
    srams, tracks, special, nets, places, ports = read_def(options.def_file, options.sram_master)
    try:
        bands, cuts, span = channels(srams, sram_width, sram_height)
    except ValueError as error:
        print(f"channel_tracks: {error}", file=sys.stderr)
        return 1
    if not any(segments for _, segments, _ in nets.values()):
        print("channel_tracks: the DEF holds no routed signal wires", file=sys.stderr)
        return 1

    points = pin_points(nets, places, ports, srams, sram_width, sram_height, sram_pins)
    results = {}
    for channel, band in bands.items():
        height = band[1] - band[0]
        print(f"Channel {channel}  {band[0]:.2f} to {band[1]:.2f} um, {height:.1f} um high")
        print(f"  {'cut':<12} {'x (um)':>8} {'layer':<6} {'tracks':>6} {'blocked':>7} {'adjusted':>8} "
              f"{'wires':>6} {'nets':>5}")
        worst = None
        for cut_name, x in cuts.items():
            total_adjusted = 0.0
            total_wires = 0
            all_nets = set()
            for layer in horizontal:
                free, blocked = supply(layer, band, x, tracks, special, tech)
                adjusted = free * (1.0 - adjustments.get(layer, 0.0))
                crossing, wires = demand(layer, band, x, nets)
                total_adjusted += adjusted
                total_wires += wires
                all_nets |= crossing
                print(f"  {cut_name:<12} {x:8.1f} {layer:<6} {free:6d} {blocked:7d} {adjusted:8.1f} "
                      f"{wires:6d} {len(crossing):5d}")
            clock = sum(1 for name in all_nets if nets[name][0] == "CLOCK")
            density = total_adjusted / height
            need = total_wires / (density * options.fill)
            print(f"  {cut_name:<12} {x:8.1f} {'all':<6} {'':>6} {'':>7} {total_adjusted:8.1f} "
                  f"{total_wires:6d} {len(all_nets):5d}  ({clock} clock nets)")
            print(f"  {'':<12} {'':>8} {pin_demand(band, x, points)} nets with a pin in the channel east "
                  f"of the cut and one west of it")
            print(f"  {'':<12} {'':>8} {total_adjusted / height:.3f} adjusted tracks per um, "
                  f"{100 * total_wires / total_adjusted:.0f}% filled, needs {need:.1f} um at "
                  f"{100 * options.fill:.0f}% fill")
            if worst is None or need > worst[1]:
                worst = (cut_name, need, max(total_wires, pin_demand(band, x, points)), density)
        # The router's own capacity is listed only for the edges over it,
        # which are the channel's worst, so it is shown beside the track
        # count and not used for the height.
        if options.congestion_report:
            router, edges = router_capacity(options.congestion_report, band)
            if router:
                print(f"  router capacity on {edges} edges over it: {router:.3f} tracks per um, "
                      f"{100 * router / worst[3]:.0f}% of the adjusted track count")
            else:
                print(f"  no edge of the channel over the router's capacity")
        results[channel] = (height, worst)
        print()

    total = sum(height for height, _ in results.values())
    need_s = results["S"][1][1]
    need_n = results["N"][1][1]
    print(f"Channels together {total:.1f} um, channel S needs {need_s:.1f} um "
          f"({results['S'][1][0]}), channel N {need_n:.1f} um ({results['N'][1][0]})")
    height_s = results["S"][0]
    steps = math.ceil((need_s - height_s) / pitch - 1e-6)
    grid_s = height_s + steps * pitch
    low = (grid_s - pitch / 2) / total
    high = (grid_s + pitch / 2) / total
    print(f"  share for channel S by its own need     {need_s / total:.3f}")
    print(f"  share splitting the need in proportion  {need_s / (need_s + need_n):.3f}")
    print(f"  a {pitch} um step of the middle row moves {pitch / total:.3f} of the share")
    print(f"  smallest channel S on the row grid      {grid_s:.1f} um, channel N {total - grid_s:.1f} um, "
          f"from shares {low:.3f} to {high:.3f}")
    density_n = results["N"][1][3]
    print(f"  channel N then fills                    "
          f"{100 * results['N'][1][2] / (density_n * (total - grid_s)):.0f}% at its {results['N'][1][0]}")
    if need_s + need_n > total:
        print(f"  the channels need {need_s + need_n:.1f} um together, more than the {total:.1f} um "
              f"between the rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())

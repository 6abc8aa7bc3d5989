#!/usr/bin/env python3
# =============================================================================
# clock_budget.py    Latency budget of clk_core from the budget sessions
# =============================================================================
"""Joins the budget sessions of one layout into a report: the clock path of
the latest and the median clk_core pin stage by stage, with the routed wire
of each net by layer, the estimate beside the extraction, the box of each
clock gate's registers, and what the kit's strongest clock buffer on a
repeated wire takes over the same distance."""

import argparse
import bisect
import collections
import re
import sys


class BudgetError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def read_session(path):
    session = {"run": {}, "sinks": {}, "stages": collections.defaultdict(list), "gates": [], "missing": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "run" and len(fields) == 3:
                session["run"][fields[1]] = fields[2]
            elif kind == "sinks" and len(fields) == 3:
                session["sinks"][fields[1]] = fields[2]
            elif kind == "stage" and len(fields) == 19:
                session["stages"][fields[1]].append(stage_row(fields))
            elif kind == "gate" and len(fields) == 11:
                session["gates"].append(gate_row(fields))
            elif kind == "missing":
                session["missing"].append(fields[-1])
            else:
                raise BudgetError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    for key in ("count", "earliest", "median", "latest", "latest_pin"):
        if key not in session["sinks"]:
            raise BudgetError(f"{path}: no '{key}' of the clock sinks")
    if "latest" not in session["stages"]:
        raise BudgetError(f"{path}: the latest pin's path is missing")
    return session


def number(text):
    return None if text == "-" else float(text)


def stage_row(fields):
    keys = ["label", "index", "inst", "master", "net", "fanout", "load", "x0", "y0", "x1", "y1",
            "sink_x", "sink_y", "cell", "wire", "slew", "arrival", "sink"]
    row = dict(zip(keys, fields[1:]))
    for key in ("load", "x0", "y0", "x1", "y1", "sink_x", "sink_y", "cell", "wire", "slew", "arrival"):
        row[key] = number(row[key])
    row["inst"] = row["inst"].replace("\\", "")
    row["fanout"] = int(row["fanout"])
    return row


def gate_row(fields):
    name, count, x0, y0, x1, y1, gx, gy, arrival, latest = fields[1:]
    return {"gate": name.replace("\\", ""), "registers": int(count), "box": tuple(map(float, (x0, y0, x1, y1))),
            "at": (float(gx), float(gy)), "arrival": number(arrival), "latest": number(latest)}


def traced(session, pin):
    """Stages of the path to a pin, from the latest, median or named traces"""
    for label, stages in session["stages"].items():
        if stages and stages[-1]["sink"].replace("\\", "") == pin.replace("\\", ""):
            return stages
    return None


# -----------------------------------------------------------------------------
# Routed wire by layer
# -----------------------------------------------------------------------------
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def routed_layers(def_path, wanted):
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    text = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
                continue
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                if name in wanted:
                    lengths[name] = net_wire(" ".join(text), units)
                name = None
    return lengths


def net_wire(text, units):
    by_layer = collections.Counter()
    rule = ""
    found = re.search(r"NONDEFAULTRULE\s+(\S+)", text)
    if found:
        rule = found.group(1)
    for segment in re.split(r"(?=\bNEW\b)|(?=\+\s*ROUTED\b)|(?=\+\s*FIXED\b)", text):
        layer = re.search(r"(?:NEW|ROUTED|FIXED)\s+(met\d|li1)", segment)
        if not layer:
            continue
        rest = re.sub(r"RECT\s*\([^)]*\)", "", segment[layer.end():])
        previous = None
        for x, y in POINT.findall(rest):
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            if previous is not None:
                by_layer[layer.group(1)] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
    return by_layer, rule


# -----------------------------------------------------------------------------
# Liberty tables of one arc
# -----------------------------------------------------------------------------
def liberty_arc(path, cell, pin):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise BudgetError(f"{path}: no cell {cell}")
    body = text[start:text.find("cell (", start + 10)]
    capacitance = re.search(r'pin \("' + pin + r'"\)\s*\{.*?capacitance\s*:\s*([0-9.]+)', body, re.S)
    tables = {}
    for kind in ("cell_rise", "rise_transition"):
        found = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                          body, re.S)
        if not found:
            raise BudgetError(f"{path}: no {kind} table of {cell}")
        slews = [float(v) for v in found.group(1).split(",")]
        loads = [float(v) for v in found.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(3))]
        tables[kind] = (slews, loads, rows)
    if not capacitance:
        raise BudgetError(f"{path}: no input capacitance of {cell}/{pin}")
    return float(capacitance.group(1)), tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def span(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[index - 1], axis[index]
        return index - 1, index, (value - low) / (high - low)

    i0, i1, a = span(slews, slew)
    j0, j1, b = span(loads, load)
    return ((1 - a) * (1 - b) * rows[i0][j0] + a * (1 - b) * rows[i1][j0]
            + (1 - a) * b * rows[i0][j1] + a * b * rows[i1][j1])


def repeated_wire(tables, input_cap, capacitance, resistance, distance, slew_limit):
    """Stages of a clock buffer driving its own copy over a wire of the given
    capacitance (pF/um) and resistance (ohm/um), at the stage length that
    takes least time over the distance with every edge within the limit"""
    best = None
    for length in range(100, 2001, 25):
        load = capacitance * length + input_cap
        slew = 0.1
        for _ in range(20):
            delay = lookup(tables["cell_rise"], slew, load)
            slew = lookup(tables["rise_transition"], slew, load)
        if slew > slew_limit:
            break
        wire = 0.69 * resistance * length * (capacitance * length / 2 + input_cap) * 1e-3
        per_um = (delay + wire) / length
        if best is None or per_um < best[0]:
            best = (per_um, length, delay + wire, slew)
    if best is None:
        raise BudgetError("no stage length keeps the edge within the limit")
    per_um, length, stage, slew = best
    return {"length": length, "stage": stage, "slew": slew, "total": per_um * distance,
            "stages": distance / length}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def part_of(row):
    name = row["inst"]
    master = row["master"]
    if name == "port":
        return "port wire"
    if "mux2" in master:
        return "test clock mux"
    if "sdlclkp" in master:
        return "clock gate"
    if "_trunk" in name:
        return "trunk repeaters"
    if "late_tap" in name or "_tap_" in name or "_way_" in name or "_pad" in name:
        return "taps and pads"
    if "upper" in name:
        return "upper levels (doubled)"
    if "sram_clock" in name:
        return "SRAM clock buffer"
    if "leaf" in name:
        return "leaf buffer"
    return "tree builder levels"


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def path_table(title, routed, estimate, stage_estimate, wires, out):
    print(f"\n{title}", file=out)
    print(f"  sink {routed[-1]['sink']}", file=out)
    header = (f"  {'#':>2} {'driver':34} {'cell':11} {'fo':>3} {'load':>6} {'est':>6} {'wire um':>7} "
              f"{'layers':24} {'cell':>6} {'est':>6} {'wire':>6} {'est':>6} {'slew':>6} {'est':>6} "
              f"{'arrival':>7} {'est':>6} {'tree':>6}")
    print(header, file=out)
    by_inst = {row["inst"]: row for row in (estimate or [])}
    by_tree = {row["inst"]: row for row in (stage_estimate or [])}
    for row in routed:
        other = by_inst.get(row["inst"], {})
        tree = by_tree.get(row["inst"], {})
        layers, rule = wires.get(row["net"].replace("\\", ""), (collections.Counter(), ""))
        length = sum(layers.values())
        shares = " ".join(f"{layer[3:]}:{100 * value / length:.0f}" for layer, value in sorted(layers.items())
                          if length and value / length >= 0.05)
        if rule:
            shares += f" {rule}"
        master = row["master"].replace("sky130_fd_sc_hd__", "")
        print(f"  {row['index']:>2} {row['inst'][:34]:34} {master[:11]:11} {row['fanout']:>3} {fmt(row['load'], 4):>6} "
              f"{fmt(other.get('load'), 4):>6} {length:7.0f} {shares[:24]:24} {fmt(row['cell']):>6} "
              f"{fmt(other.get('cell')):>6} {fmt(row['wire']):>6} {fmt(other.get('wire')):>6} "
              f"{fmt(row['slew']):>6} {fmt(other.get('slew')):>6} {fmt(row['arrival']):>7} "
              f"{fmt(other.get('arrival')):>6} {fmt(tree.get('arrival')):>6}", file=out)


def parts_table(routed, out):
    parts = collections.OrderedDict()
    wire_total = 0.0
    for row in routed:
        part = part_of(row)
        parts.setdefault(part, [0, 0.0])
        parts[part][0] += 1
        parts[part][1] += (row["cell"] or 0.0)
        wire_total += row["wire"] or 0.0
    print("\n  latest path by part      stages   cell delay", file=out)
    for part, (count, delay) in parts.items():
        print(f"  {part:24} {count:6d} {delay:12.3f}", file=out)
    print(f"  {'wires between stages':24} {'':6} {wire_total:12.3f}", file=out)
    print(f"  {'total':24} {len(routed):6d} {routed[-1]['arrival']:12.3f}", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="session on the extraction")
    parser.add_argument("--estimated", required=True, help="session of the same layout on estimated wires")
    parser.add_argument("--tree", help="session of the tree stage's layout on estimated wires")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--liberty", required=True, help="slow-corner cell library")
    parser.add_argument("--clock", default="clk_core", help="clock named in the report")
    parser.add_argument("--buffer", default="sky130_fd_sc_hd__clkbuf_16")
    parser.add_argument("--slew-limit", type=float, default=0.23, help="edge limit at ss (ns)")
    parser.add_argument("--wire-resistance", type=float, default=0.157,
                        help="clock wire resistance (ohm/um), met4 at its least width")
    args = parser.parse_args()

    try:
        routed = read_session(args.routed)
        estimate = read_session(args.estimated)
        tree = read_session(args.tree) if args.tree else None
        nets = set()
        for stages in routed["stages"].values():
            nets.update(row["net"].replace("\\", "") for row in stages)
        wires = routed_layers(args.def_path, nets)
        input_cap, tables = liberty_arc(args.liberty, args.buffer, "A")
    except (BudgetError, OSError) as error:
        print(f"clock_budget: {error}")
        return 2

    out = sys.stdout
    print(f"Latency budget of {args.clock} at {routed['run'].get('corner')}", file=out)
    print(f"  layout {routed['run'].get('database')}", file=out)
    print(f"  {'':10} {'pins':>6} {'earliest':>9} {'median':>8} {'latest':>8}  latest pin", file=out)
    sessions = [("extracted", routed), ("estimated", estimate)] + ([("tree", tree)] if tree else [])
    for name, session in sessions:
        sinks = session["sinks"]
        print(f"  {name:10} {sinks['count']:>6} {float(sinks['earliest']):9.3f} {float(sinks['median']):8.3f} "
              f"{float(sinks['latest']):8.3f}  {sinks['latest_pin']}", file=out)

    for label in ("latest", "median"):
        stages = routed["stages"][label]
        pin = stages[-1]["sink"]
        path_table(f"Path to the {label} routed pin (load pF, wire um and layer shares in %, times ns; "
                   f"est: same layout on estimated wires; tree: tree-stage layout)",
                   stages, traced(estimate, pin), traced(tree, pin) if tree else None, wires, out)
        if label == "latest":
            parts_table(stages, out)

    print("\nRegisters below each clock gate (um, ns; off box: from the gate to the centre of its registers' box)",
          file=out)
    print(f"  {'gate':48} {'regs':>5} {'width':>6} {'height':>6} {'off box':>7} {'gate clk':>8} {'latest':>7}",
          file=out)
    for gate in sorted(routed["gates"], key=lambda g: -(g["box"][2] - g["box"][0] + g["box"][3] - g["box"][1])):
        x0, y0, x1, y1 = gate["box"]
        off = abs(gate["at"][0] - (x0 + x1) / 2) + abs(gate["at"][1] - (y0 + y1) / 2)
        print(f"  {gate['gate'][:48]:48} {gate['registers']:5d} {x1 - x0:6.0f} {y1 - y0:6.0f} {off:7.0f} "
              f"{fmt(gate['arrival']):>8} {fmt(gate['latest']):>7}", file=out)

    # The measured clock wire: capacitance per routed micron over the long
    # nets of the latest path, taken from the extraction's loads
    latest = routed["stages"]["latest"]
    first, last = latest[0], latest[-1]
    distance = abs(last["sink_x"] - first["x0"]) + abs(last["sink_y"] - first["y0"])
    wire_cap = []
    for row in latest:
        layers, _ = wires.get(row["net"].replace("\\", ""), (collections.Counter(), ""))
        length = sum(layers.values())
        if row["load"] is not None and length > 200:
            wire_cap.append((row["load"], length, row["fanout"]))
    if not wire_cap:
        print("clock_budget: no long net on the latest path to measure the wire by")
        return 2
    per_um = sum(load - fanout * input_cap for load, _, fanout in wire_cap) / sum(length for _, length, _ in wire_cap)
    best = repeated_wire(tables, input_cap, per_um, args.wire_resistance, distance, args.slew_limit)
    print(f"\nThe kit's best over the latest pin's distance", file=out)
    print(f"  distance from the clock pin     {distance:8.0f} um (Manhattan)", file=out)
    print(f"  clock wire                      {1e3 * per_um:8.3f} fF/um (long nets of the latest path, extracted)", file=out)
    print(f"  {args.buffer.replace('sky130_fd_sc_hd__', '')} stage             {best['length']:8.0f} um, "
          f"{best['stage']:.3f} ns, edge {best['slew']:.3f} ns", file=out)
    print(f"  repeated wire over the distance {best['total']:8.3f} ns ({best['stages']:.1f} stages)", file=out)
    mux = sum(row["cell"] or 0.0 for row in latest if part_of(row) == "test clock mux")
    leaf = latest[-1]["cell"] or 0.0
    print(f"  with the test clock mux and one leaf buffer {mux + best['total'] + leaf:8.3f} ns, "
          f"against {last['arrival']:.3f} ns", file=out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

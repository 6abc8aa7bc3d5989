#!/usr/bin/env python3
# =============================================================================
# spare_list.py    Spare cells and their places on a layout
# =============================================================================

import argparse
import math
import re
import sys

from floorplan_check import TIE, read_def, read_lef, read_settings

# -----------------------------------------------------------------------------
# Placement report
# -----------------------------------------------------------------------------


def read_placement_report(path):
    spares = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 5 or words[0] == "name":
                continue
            name, master, x, y, region = words
            try:
                spares[name] = {"master": master, "x": float(x), "y": float(y), "region": region}
            except ValueError:
                continue
    return spares


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


def cluster_of(name, prefix):
    match = re.match(re.escape(prefix) + r"(\d+)_", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Spare cells and their places on a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--placement-report", required=True,
                        help="the spare cells as the placement stage created them")
    parser.add_argument("--settings", action="append", default=[], help="layout settings that give spare_prefix")
    parser.add_argument("--prefix", help="name prefix of the spare cells, by default the settings'")
    parser.add_argument("--output", help="listing for the hand-off")
    options = parser.parse_args()

    macros = {}
    try:
        for path in options.lef:
            read_lef(path, macros, [])
        design = read_def(options.def_file)
        planned = read_placement_report(options.placement_report)
        settings = read_settings(options.settings)
    except OSError as error:
        print(f"spare_list: {error}")
        return 2
    prefix = options.prefix or settings.get("spare_prefix")
    if not prefix:
        print("spare_list: no spare prefix given, and the settings name none")
        return 2
    if not planned:
        print(f"spare_list: {options.placement_report} lists no spare cells")
        return 2

    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    # Each spare of the report must stand in the layout with its own master,
    # every input on its cluster's tie cell and every output open.
    problems = []
    rows = []
    largest_move = 0.0
    spare_area = 0.0
    for name in planned:
        plan = planned[name]
        component = design.components.get(name)
        if component is None:
            problems.append(f"{name} ({plan['master']}) is missing from the layout")
            continue
        if component["master"] != plan["master"]:
            problems.append(f"{name} is {component['master']}, the placement made {plan['master']}")
        if not component["placed"]:
            problems.append(f"{name} is not placed")
        master = macros.get(component["master"])
        if master is None:
            problems.append(f"{name}: no LEF for {component['master']}")
            continue
        spare_area += master.width * master.height
        tie = f"{prefix}{cluster_of(name, prefix)}_tie"
        for pin, info in master.pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None or (tie, "LO") not in design.nets.get(net, []):
                    problems.append(f"{name}/{pin} is not tied to {tie}/LO")
            elif TIE.search(component["master"]):
                if pin == "LO" and net is None:
                    problems.append(f"{name}/LO drives nothing")
            elif net is not None and len(design.nets.get(net, [])) > 1:
                problems.append(f"{name}/{pin} drives the net {net}")
        x = component["x"] / design.units
        y = component["y"] / design.units
        move = math.hypot(x - plan["x"], y - plan["y"])
        largest_move = max(largest_move, move)
        rows.append(f"{name:<24} {component['master']:<28} {x:9.2f} {y:9.2f} {component['orient']:<3} "
                    f"{plan['region']:<12} {move:7.2f}")

    # Cells with the prefix that the placement did not make
    extra = sorted(n for n in design.components if n.startswith(prefix) and n not in planned)
    for name in extra:
        problems.append(f"{name} carries the spare prefix but is not in the placement report")

    cell_area = 0.0
    for component in design.components.values():
        master = macros.get(component["master"])
        if master and not master.lef_class.startswith("BLOCK") and "SPACER" not in master.lef_class \
                and not re.search(r"__(fill|decap)|sky130_ef_sc_hd__decap", component["master"]):
            cell_area += master.width * master.height
    clusters = len({cluster_of(n, prefix) for n in planned})
    present = sum(1 for name in planned if name in design.components)
    summary = (f"spare cells: {clusters} clusters, {present} of {len(planned)} cells in the layout, {spare_area:.0f} um2, "
               f"{100.0 * spare_area / cell_area if cell_area else 0.0:.2f} % of the standard-cell area, "
               f"largest move from the placement report {largest_move:.2f} um")

    lines = [f"Spare cells on {options.def_file}",
             f"{'name':<24} {'master':<28} {'x':>9} {'y':>9} {'or':<3} {'region':<12} {'moved':>7}"]
    lines += rows
    lines.append(summary)
    if options.output:
        with open(options.output, "w") as listing:
            listing.write("\n".join(lines) + "\n")
    for line in lines[:2] + rows[:10]:
        print(line)
    if len(rows) > 10:
        print(f"... {len(rows) - 10} more lines{' in ' + options.output if options.output else ''}")
    print(summary)
    for problem in problems[:20]:
        print(f"spare_list: {problem}")
    if len(problems) > 20:
        print(f"spare_list: and {len(problems) - 20} more faults")
    print(f"spare_list: {'FAIL' if problems else 'PASS'}, {len(problems)} faults")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

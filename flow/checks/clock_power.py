#!/usr/bin/env python3
"""Break the sign-off power of the clock network down by part.

Reads the clock cells that clock_power_tree.tcl found in a layout, and the
sign-off power check's own files of one run: the power of each instance
(power/instances.tsv), the instances that it counted as clock network
(power/clocks.log, lines 'GROUP clock NAME'), and the workload's activity
(activity/activity.tcl). It writes one table by part of the tree, one by
component of the clock network and one by clock gate of the RTL, with the
enable duty on the workload.

The power of a cell is the sign-off check's own figure for that instance:
internal power, the switching of the net that it drives (wire and pins) and
leakage. The parts add up to the check's clock_power_mw; a cell of the
clock group that the walk of the tree did not reach fails the script, as
does a cell of the walk that the group lacks in the functional mode (other
than the scan clock branch, which carries no clock in that mode).

The component table charges a cell with its internal power, its leakage and
the switching of the pins and wire that it drives, except on a leaf net
(one that reaches register clock pins): there the register clock pins and
the wire are components of their own. The switching power of a net is
split in proportion to the capacitance of its wire (the run's extraction)
and of its pins (Liberty, at tt). A clock cell that no component takes
fails the script, and so does a missing input (exit 2).
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_by_unit  # noqa: E402

COPY = re.compile(r"_copy\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

# Parts in the order of the table. The first rule that matches a cell names
# its part.
PARTS = [
    ("scan", "scan_clk branch (shift pads in front of the test clock muxes)"),
    ("mux", "test clock muxes and their copies"),
    ("sram", "SRAM clock branches (buffer and pads at clk0)"),
    ("tap", "dump_early taps and pads"),
    ("above", "ungated tree above the gates (drives no register)"),
    ("ungated_leaf", "ungated leaves (drive registers directly)"),
    ("gate", "clock gate copies"),
    ("root", "subtree roots under gate copies"),
    ("leaf", "buffers below the roots of gated subtrees"),
]


def part_of(row):
    name = row["instance"]
    if row["port"] == "scan_clk" or "_shift_pad_" in name:
        return "scan"
    if row["kind"] == "mux":
        return "mux"
    if name.startswith("sram_clock_"):
        return "sram"
    if name.startswith("dump_early_"):
        return "tap"
    if row["kind"] == "gate":
        return "gate"
    if row["state"] == "gated":
        return "root" if row["parent_kind"] == "gate" else "leaf"
    if int(row["registers"]) > 0:
        return "ungated_leaf"
    return "above"


# Components in the order of the table
COMPONENTS = [
    ("register_pins", "register and latch clock pins (switching)"),
    ("leaf_wire", "leaf wire (switching)"),
    ("gate", "clock gates of the RTL"),
    ("gate_copy", "region copies of the clock gates"),
    ("below_gates", "tree builder's cells below the gates"),
    ("ungated_leaf", "tree builder's ungated leaf drivers"),
    ("upper", "tree builder's upper levels (ungated)"),
    ("trunk", "trunk from the test clock mux"),
    ("doubled", "doubled upper cells"),
    ("early_pad", "early pads"),
    ("late_tap", "late-leaf taps and their repeaters"),
    ("tap", "dump_early group taps and pads"),
    ("sram", "SRAM clock buffers and pads"),
    ("slow_leaf", "repair stage's slow-leaf buffers"),
    ("mux", "test clock muxes and the builder's clones"),
    ("load", "dummy loads on clock nets"),
    ("scan", "scan clock parts (scan_clk branch, shift pads)"),
]
BUILDER = re.compile(r"^(clkbuf|clkinv|clone)_|_root$")
NAMED = [
    ("sram", re.compile(r"^sram_clock_\d+(_pad_\d+)?$")),
    ("tap", re.compile(r"^dump_early_(tap|retap|pad)_\d+(_\d+)?$")),
    ("early_pad", re.compile(r"^early_pad_\d+$")),
    ("doubled", re.compile(r"^clk_core_upper_\d+$")),
    ("trunk", re.compile(r"_trunk_\d+$")),
    ("late_tap", re.compile(r"^(routed_)?late_tap_\d+(_way_\d+)?$")),
    ("slow_leaf", re.compile(r"^slow_leaf_\d+$")),
]


def component_of(row):
    name = row["instance"]
    if row["port"] == "scan_clk" or "_shift_pad_" in name or name.startswith("scan_clk_"):
        return "scan"
    if row["kind"] == "load":
        return "load"
    if row["kind"] == "mux":
        return "mux"
    for key, pattern in NAMED:
        if pattern.search(name):
            return key
    if row["kind"] == "gate":
        return "gate_copy" if re.search(r"_region_\d+$", name) else "gate"
    if row["kind"] == "buffer" and BUILDER.search(name):
        if row["state"] == "gated":
            return "below_gates"
        return "ungated_leaf" if int(row["registers"]) > 0 else "upper"
    return None


def loads(row):
    return sum(int(row[k]) for k in ("registers", "gates", "srams", "buffers", "muxes", "others"))


def read_power(path):
    power = {}
    parts = {}
    cells = {}
    with open(path) as f:
        for row in csv.DictReader(f, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
            parts[row["instance"]] = tuple(float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w"))
            cells[row["instance"]] = row["cell"]
    return power, parts, cells


def read_group(path):
    names = set()
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
                names.add(fields[2])
    return names


def read_activity(path):
    activity = {}
    with open(path) as f:
        for line in f:
            m = ACTIVITY.match(line.strip())
            if m:
                activity[plain(m.group(1))] = (float(m.group(2)), float(m.group(3)))
    return activity


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree", help="table of clock_power_tree.tcl")
    parser.add_argument("--run", help="folder of a sign-off run, for the four files below")
    parser.add_argument("--instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clocks", help="power/clocks.log of the same run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--clock-rate", type=float, default=2 * 81.92e6,
                        help="toggles a second of clk_core on the workload")
    parser.add_argument("--reported-clock-mw", type=float,
                        help="clock_power_mw of the run, which the parts must add up to")
    args = parser.parse_args()
    if args.run:
        args.instances = args.instances or f"{args.run}/power/instances.tsv"
        args.clocks = args.clocks or f"{args.run}/power/clocks.log"
        args.activity = args.activity or f"{args.run}/activity/activity.tcl"
        report = f"{args.run}/report.json"
        if args.reported_clock_mw is None:
            if not os.path.isfile(report):
                print(f"clock_power: missing input: {report}")
                return 2
            with open(report) as f:
                args.reported_clock_mw = json.load(f)["figures"].get("clock_power_mw")
    if not (args.instances and args.clocks and args.activity):
        parser.error("give --run, or --instances, --clocks and --activity")
    for path in (args.tree, args.instances, args.clocks, args.activity):
        if not os.path.isfile(path):
            print(f"clock_power: missing input: {path}")
            return 2
    if args.reported_clock_mw is None:
        print("clock_power: missing input: the run's clock_power_mw (report.json or --reported-clock-mw)")
        return 2

    try:
        with open(args.tree) as f:
            rows = list(csv.DictReader(f, delimiter="\t"))
        kinds = {r["instance"]: r["kind"] for r in rows}
        for r in rows:
            r["instance"] = plain(r["instance"])
            r["parent_kind"] = kinds.get(r["parent"], "port")
            for key in ("wire_um", "wire_ff", "register_pin_ff", "other_pin_ff"):
                r[key] = float(r[key])
        power, power_parts, masters_of = read_power(args.instances)
        group = read_group(args.clocks)
        activity = read_activity(args.activity)
    except (KeyError, ValueError, TypeError) as error:
        print(f"clock_power: unreadable input: {error!r}")
        return 2
    if not rows or not power or not group or not activity:
        print("clock_power: an input file holds no rows")
        return 2

    failures = []
    walked = {r["instance"] for r in rows}
    for name in sorted(group - walked):
        failures.append(f"{name}: counted as clock network by sign-off, not reached from a clock port")
    for r in rows:
        if r["instance"] not in power:
            failures.append(f"{r['instance']}: no power figure")
        if r["instance"] not in group and part_of(r) != "scan":
            failures.append(f"{r['instance']}: reached from {r['port']} but not in sign-off's clock group")

    # ---------------------------------------------------------------- parts
    totals = collections.defaultdict(float)
    counts = collections.Counter()
    one_load = collections.Counter()
    one_load_mw = collections.defaultdict(float)
    masters = collections.defaultdict(collections.Counter)
    for r in rows:
        part = part_of(r)
        if r["instance"] not in group and part != "scan":
            continue
        mw = power.get(r["instance"], 0.0)
        totals[part] += mw
        counts[part] += 1
        masters[part][r["master"].split("__")[-1]] += 1
        if r["kind"] == "buffer" and loads(r) == 1 and int(r["registers"]) + int(r["srams"]) == 0:
            one_load[part] += 1
            one_load_mw[part] += mw
    total = sum(totals.values())

    print("Clock network power by part (tt, workload; mW as sign-off's power check gives each instance)")
    print()
    print(f"{'part':<58} {'cells':>6} {'mW':>7}  {'one-load buffers':>16}  cells by size")
    for key, label in PARTS:
        sizes = ", ".join(f"{n} {m}" for m, n in masters[key].most_common())
        extra = f"{one_load[key]} ({one_load_mw[key]:.2f} mW)" if one_load[key] else "-"
        print(f"{label:<58} {counts[key]:>6} {totals[key]:>7.2f}  {extra:>16}  {sizes}")
    total -= totals["scan"]
    print(f"{'clock network (without the scan_clk branch)':<58} {sum(counts.values()) - counts['scan']:>6} {total:>7.2f}")
    print("The scan_clk branch carries no clock in the functional mode, in which the workload runs.")
    if args.reported_clock_mw is not None:
        print(f"sign-off's clock_power_mw: {args.reported_clock_mw:.2f}")
        if abs(total - args.reported_clock_mw) > 0.01:
            failures.append(f"parts add up to {total:.3f} mW, sign-off gives {args.reported_clock_mw:.3f}")

    # ----------------------------------------------------------- components
    comp_mw = collections.defaultdict(float)
    comp_cells = collections.Counter()
    comp_nets = collections.Counter()
    comp_wire = collections.defaultdict(float)
    comp_pins = collections.Counter()
    outside_mw = collections.defaultdict(float)
    for r in rows:
        key = component_of(r)
        if key is None:
            failures.append(f"{r['instance']}: no component takes this {r['kind']} ({r['master']})")
            continue
        name = r["instance"]
        if name not in power_parts:
            continue
        internal, switching, leakage = power_parts[name]
        if name not in group:
            outside_mw[key] += power[name]
            comp_cells[key] += 1
            comp_nets[key] += 1 if r["net"] else 0
            comp_wire[key] += r["wire_um"]
            comp_pins[key] += int(r["registers"]) + int(r["other_pins"])
            continue
        comp_cells[key] += 1
        wire, register_pins, other_pins = r["wire_ff"], r["register_pin_ff"], r["other_pin_ff"]
        load = wire + register_pins + other_pins
        if switching > 0.0 and load <= 0.0:
            failures.append(f"{name}: {switching:.4f} mW of switching on a net of no capacitance")
            continue
        share = switching / load if load > 0.0 else 0.0
        leaf = int(r["registers"]) > 0
        cell_mw = internal + leakage + share * other_pins
        if leaf:
            comp_mw["register_pins"] += share * register_pins
            comp_pins["register_pins"] += int(r["registers"])
            comp_mw["leaf_wire"] += share * wire
            comp_wire["leaf_wire"] += r["wire_um"]
            comp_nets["leaf_wire"] += 1
        else:
            cell_mw += share * wire
            comp_wire[key] += r["wire_um"]
            comp_nets[key] += 1 if r["net"] else 0
        comp_mw[key] += cell_mw
        comp_pins[key] += int(r["other_pins"])
    component_total = sum(comp_mw.values())

    print()
    print("Clock network power by component (tt, workload). A cell carries the pins and wire that it drives,")
    print("except the register clock pins and the wire of leaf nets, which are components of their own.")
    print()
    print(f"{'component':<50} {'mW':>7} {'cells':>6} {'nets':>5} {'wire um':>9} {'pins':>6}")
    for key, label in COMPONENTS:
        cells = "-" if key in ("register_pins", "leaf_wire") else comp_cells[key]
        wire = f"{comp_wire[key]:.0f}" if key != "register_pins" else "-"
        print(f"{label:<50} {comp_mw[key]:>7.2f} {cells!s:>6} {comp_nets[key]:>5} {wire:>9} {comp_pins[key]:>6}")
    inside = [key for key, _ in COMPONENTS if key not in outside_mw]
    print(f"{'sum of the components':<50} {component_total:>7.2f} "
          f"{sum(comp_cells[k] for k in inside):>6} {sum(comp_nets[k] for k in inside):>5} "
          f"{sum(comp_wire[k] for k in inside):>9.0f} {sum(comp_pins[k] for k in inside):>6}")
    print(f"{'sign-off clock_power_mw':<50} {args.reported_clock_mw:>7.2f}")
    print(f"{'difference':<50} {component_total - args.reported_clock_mw:>7.3f}")
    for key, mw in sorted(outside_mw.items()):
        label = dict(COMPONENTS)[key]
        print(f"Outside sign-off's clock network: {label}, {mw:.3f} mW (scan_clk is stopped in the functional mode).")
    if abs(component_total - args.reported_clock_mw) > 0.01:
        failures.append(f"components add up to {component_total:.3f} mW, sign-off gives {args.reported_clock_mw:.3f}")

    # The unit table counts clock cells by cell and name, not by the timer's
    # clock network, so it differs from clock_power_mw.
    by_unit = {name for name, cell in masters_of.items()
               if power_by_unit.unit_of(name, cell)[0] == "clock network"}
    kind_of = {r["instance"]: component_of(r) for r in rows}
    extra = collections.defaultdict(lambda: [0, 0.0])
    for name in by_unit - group:
        key = kind_of.get(name) or f"not reached from a clock port ({masters_of[name].split('__')[-1]})"
        extra[key][0] += 1
        extra[key][1] += power[name]
    missing = collections.defaultdict(lambda: [0, 0.0])
    for name in group - by_unit:
        key = kind_of.get(name) or "not reached from a clock port"
        missing[key][0] += 1
        missing[key][1] += power[name]
    unit_mw = sum(power[name] for name in by_unit)
    print()
    print(f"The power-by-unit table's clock network: {unit_mw:.2f} mW; sign-off's: {args.reported_clock_mw:.2f} mW.")
    for title, table in (("counted by unit, not by sign-off", extra), ("counted by sign-off, not by unit", missing)):
        for key, (count, mw) in sorted(table.items(), key=lambda kv: -kv[1][1]):
            label = dict(COMPONENTS).get(key, key)
            print(f"  {title}: {label}, {count} cells, {mw:.3f} mW")

    # ---------------------------------------------------------------- gates
    print()
    print("Clock gates of the RTL: copies, registers, enable duty and power below and at the copies")
    print()
    below = collections.defaultdict(float)
    by_name = {r["instance"]: r for r in rows}
    for r in rows:
        if r["gate"] and r["instance"] in group:
            below[plain(r["gate"])] += power.get(r["instance"], 0.0)
    gates = collections.defaultdict(list)
    for r in rows:
        if r["kind"] == "gate":
            gates[COPY.sub("", r["instance"])].append(r)
    registers_below = collections.Counter()
    for r in rows:
        if r["gate"]:
            registers_below[COPY.sub("", plain(r["gate"]))] += int(r["registers"])
    for r in rows:
        if r["kind"] == "gate":
            registers_below[COPY.sub("", r["instance"])] += int(r["registers"])
    print(f"{'gate':<52} {'copies':>6} {'regs':>5} {'duty':>6} {'copies mW':>9} {'below mW':>9}")
    gate_table = []
    for name, copies in gates.items():
        duties = []
        enables = []
        for c in copies:
            toggles = activity.get(f"{plain(c['instance'])}.GCLK")
            if toggles is None:
                failures.append(f"{c['instance']}.GCLK: no activity")
                continue
            duties.append(toggles[0] / args.clock_rate)
            enables.append(activity.get(f"{plain(c['instance'])}.GATE", (0.0, float("nan")))[1])
        duty = sum(duties) / len(duties) if duties else float("nan")
        copies_mw = sum(power.get(c["instance"], 0.0) for c in copies)
        below_mw = sum(below[c["instance"]] for c in copies)
        gate_table.append((name, len(copies), registers_below[name], duty, copies_mw, below_mw))
    pattern = re.compile(r"\[\d+\]")
    summary = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0])
    for name, n, regs, duty, cmw, bmw in gate_table:
        key = pattern.sub("[*]", name)
        s = summary[key]
        s[0] += 1
        s[1] += n
        s[2] += regs
        s[3] += duty
        s[4] += cmw
        s[5] += bmw
    for key, (instances, n, regs, duty_sum, cmw, bmw, _) in sorted(summary.items(), key=lambda kv: -kv[1][4] - kv[1][5]):
        label = f"{key} (x{instances})" if instances > 1 else key
        print(f"{label:<52} {n:>6} {regs:>5} {duty_sum / instances:>6.3f} {cmw:>9.2f} {bmw:>9.2f}")

    ungated = sum(int(r["registers"]) for r in rows if r["state"] == "ungated" and r["kind"] != "gate")
    print()
    print(f"registers clocked without a gate: {ungated}")

    if failures:
        print()
        for line in failures[:20]:
            print(f"FAIL {line}")
        print(f"clock_power: {len(failures)} inconsistencies")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

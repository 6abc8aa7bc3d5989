#!/usr/bin/env python3
"""Break the sign-off power of the clock network down by part.

Reads the clock cells that clock_power_tree.tcl found in a layout, and the
sign-off power check's own files of one run: the power of each instance
(power/instances.tsv), the instances that it counted as clock network
(power/clocks.log, lines 'GROUP clock NAME'), and the workload's activity
(activity/activity.tcl). It writes one table by part of the tree and one by
clock gate of the RTL, with the enable duty on the workload.

The power of a cell is the sign-off check's own figure for that instance:
internal power, the switching of the net that it drives (wire and pins) and
leakage. The parts add up to the check's clock_power_mw; a cell of the
clock group that the walk of the tree did not reach fails the script, as
does a cell of the walk that the group lacks in the functional mode (other
than the scan clock branch, which carries no clock in that mode).
"""

import argparse
import collections
import csv
import json
import re
import sys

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


def loads(row):
    return sum(int(row[k]) for k in ("registers", "gates", "srams", "buffers", "muxes", "others"))


def read_power(path):
    power = {}
    with open(path) as f:
        for row in csv.DictReader(f, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
    return power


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
        if args.reported_clock_mw is None:
            with open(f"{args.run}/report.json") as f:
                args.reported_clock_mw = json.load(f)["figures"]["clock_power_mw"]
    if not (args.instances and args.clocks and args.activity):
        parser.error("give --run, or --instances, --clocks and --activity")

    with open(args.tree) as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    kinds = {r["instance"]: r["kind"] for r in rows}
    for r in rows:
        r["instance"] = plain(r["instance"])
        r["parent_kind"] = kinds.get(r["parent"], "port")
    power = read_power(args.instances)
    group = read_group(args.clocks)
    activity = read_activity(args.activity)
    if not power or not group or not activity:
        sys.exit("clock_power: an input file holds no rows")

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

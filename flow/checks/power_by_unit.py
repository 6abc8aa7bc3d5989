#!/usr/bin/env python3
# =============================================================================
# power_by_unit.py    Power of a sign-off run, summed by unit
# =============================================================================

import argparse
import csv
import json
import re
import sys

# Units by instance name, first match wins. Clock cells are found by cell.
UNITS = [
    ("finger", re.compile(r"^g_finger\\?\[(\d+)\\?\]\.")),
    ("deskew wrapper", re.compile(r"^g_deskew\\?\[(\d+)\\?\]\.")),
    ("engine", re.compile(r"^u_symbol_engine\.")),
    ("combiner", re.compile(r"^u_combiner\.")),
    ("allocator", re.compile(r"^u_allocator\.")),
    ("registers", re.compile(r"^(u_register_file|u_ahb_slave)\.")),
    ("front", re.compile(r"^(u_sample_fifo|u_timeline)\.")),
]
SRAM_CELL = re.compile(r"^sky130_sram_")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|sdlclkp|dlclkp|mux2_8)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet|clk_core_|dump_early_|late_tap|routed_late_tap|scan_clk_)")
SCALED = ("finger", "deskew wrapper", "deskew SRAM", "SRAM power taken by sign-off")


def unit_of(instance, cell):
    if SRAM_CELL.match(cell):
        match = UNITS[1][1].match(instance)
        return "deskew SRAM", (match.group(1) if match else None)
    if CLOCK_CELL.search(cell) or CLOCK_NAME.match(instance):
        return "clock network", None
    for name, pattern in UNITS:
        match = pattern.match(instance)
        if match:
            return name, (match.group(1) if match.groups() else None)
    return "other (repair, ports, fill)", None


def main():
    parser = argparse.ArgumentParser(description="Power by unit from a sign-off run's instance table")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", help="the run's report.json, for the SRAM power that sign-off adds")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on the fingers' and deskew wrappers' power, for a scaled estimate")
    options = parser.parse_args()

    totals = {}
    copies = {}
    try:
        with open(options.instances) as table:
            rows = csv.DictReader(table, delimiter="\t")
            for row in rows:
                unit, index = unit_of(row["instance"], row["cell"])
                totals[unit] = totals.get(unit, 0.0) + float(row["total_w"])
                if index is not None and unit in SCALED:
                    copies.setdefault(unit, set()).add(index)
    except (OSError, KeyError, ValueError) as error:
        print(f"power_by_unit: cannot read {options.instances}: {error}")
        return 2
    if not totals:
        print(f"power_by_unit: no instances in {options.instances}")
        return 2
    # Sign-off's power adds each SRAM at the limits' macro power on top of
    # the cells' internal, switching and leakage power.
    if options.report:
        try:
            with open(options.report) as report:
                figures = json.load(report)["figures"]
        except (OSError, ValueError) as error:
            print(f"power_by_unit: cannot read {options.report}: {error}")
            return 2
        try:
            macro = figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"] \
                - figures["leakage_power_mw"]
        except KeyError as error:
            print(f"power_by_unit: {options.report} has no figure {error}")
            return 2
        totals["SRAM power taken by sign-off"] = macro / 1e3

    total = sum(totals.values())
    scaled_total = 0.0
    print(f"Power by unit, {options.label} (mW)")
    print(f"  {'unit':28s} {'copies':>6s} {'power':>9s} {'share':>7s} {'scaled':>9s}")
    for unit in sorted(totals, key=totals.get, reverse=True):
        power = 1e3 * totals[unit]
        scaled = power * (options.scale if unit in SCALED else 1.0)
        scaled_total += scaled
        count = len(copies.get(unit, ())) or ""
        print(f"  {unit:28s} {count!s:>6s} {power:9.2f} {100 * totals[unit] / total:6.1f}% {scaled:9.2f}")
    print(f"  {'total':28s} {'':>6s} {1e3 * total:9.2f} {100.0:6.1f}% {scaled_total:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

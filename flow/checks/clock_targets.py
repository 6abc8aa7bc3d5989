#!/usr/bin/env python3
# =============================================================================
# clock_targets.py    Clock tree and hold targets, judged at both corners
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import textwrap

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
CORNERS = [SLOW, FAST]
CLOCKS = ["clk_core", "clk_adc", "hclk"]

INSERTION_LIMIT = 3.5
SKEW_LIMIT      = 0.6
LATENCY_MARGIN  = 0.3
GROUP_TOLERANCE = 0.15
CAPTURE_LIMIT   = 0.3
HOLD_AREA_LIMIT = 8.0

# Scheduled groups. Each finger has a group of its own, named GROUP.FINGER
# in the measurements.
GROUPS = [
    {
        "name": "dump_early",
        "clock": "clk_core",
        "offset": -1.0,
        "sinks": "pilot dump registers of one finger (pilot_dump_i, pilot_dump_q)",
        "reason": "The discriminator is the longest stage of the six-cycle carrier loop. "
                  "The dump registers only copy the accumulators, so the path into them repays "
                  "the borrowed time inside the loop. An early group adds no insertion delay.",
    },
]

FLOORPLAN_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_check.py")


class Missing(Exception):
    pass


# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------


class Measurement:
    def __init__(self, path):
        self.path = path
        self.values = {}
        try:
            with open(path) as table:
                for line in table:
                    line = line.rstrip("\n")
                    if not line or line.startswith("#"):
                        continue
                    fields = line.split("\t")
                    if len(fields) != 4 or fields[0] == "section":
                        continue
                    self.values[tuple(fields[:3])] = fields[3]
        except OSError as error:
            raise Missing(f"cannot read {path}: {error.strerror}")

    def text(self, section, name, quantity):
        key = (section, name, quantity)
        if key not in self.values:
            raise Missing(f"{self.path}: no {section} {name} {quantity}")
        return self.values[key]

    def number(self, section, name, quantity):
        value = self.text(section, name, quantity)
        try:
            return float(value)
        except ValueError:
            raise Missing(f"{self.path}: {section} {name} {quantity} is '{value}', not a number")

    def names(self, section):
        return sorted({key[1] for key in self.values if key[0] == section})


def group_fingers(measurement, group):
    prefix = group["name"] + "."
    return sorted(int(name[len(prefix):]) for name in measurement.names("group") if name.startswith(prefix))


def finger_of(sram):
    found = re.search(r"\[(\d+)\]", sram)
    return int(found.group(1)) if found else None


# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------


def floorplan_figures(options):
    if options.floorplan_report:
        try:
            with open(options.floorplan_report) as report:
                text = report.read()
        except OSError as error:
            raise Missing(f"cannot read {options.floorplan_report}: {error.strerror}")
        source = options.floorplan_report
    else:
        if not options.def_file:
            raise Missing("no layout for the floorplan check (--def or --floorplan-report)")
        # The routed rule judges the cell area as it stands, which also suits a
        # layout after the clock tree.
        command = [sys.executable, FLOORPLAN_CHECK, "--def", options.def_file, "--stage", "routed"]
        for lef in options.lef:
            command += ["--lef", lef]
        if options.settings:
            command += ["--settings", options.settings]
        result = subprocess.run(command, capture_output=True, text=True)
        text = result.stdout
        source = "floorplan_check.py"
        if options.floorplan_output:
            with open(options.floorplan_output, "w") as saved:
                saved.write(text)
        if result.returncode == 2:
            raise Missing(f"floorplan check could not run: {text.strip().splitlines()[-1] if text.strip() else ''}")

    figures = {}
    for line in text.splitlines():
        found = re.match(r"(utilization|aspect_ratio)\s+(PASS|FAIL)\s+(.*)", line)
        if found:
            figures[found.group(1)] = (found.group(2) == "PASS", found.group(3))
    for check in ("utilization", "aspect_ratio"):
        if check not in figures:
            raise Missing(f"{source}: no {check} line")
    utilization = re.match(r"([\d.]+) %", figures["utilization"][1])
    aspect = re.search(r"([\d.]+):1", figures["aspect_ratio"][1])
    if not utilization or not aspect:
        raise Missing(f"{source}: utilization or aspect ratio unreadable")
    return {
        "utilization": (figures["utilization"][0], float(utilization.group(1)), figures["utilization"][1]),
        "aspect_ratio": (figures["aspect_ratio"][0], float(aspect.group(1)), figures["aspect_ratio"][1]),
    }


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------


class Row:
    def __init__(self, target, limit, values, passed, message=""):
        self.target = target
        self.limit = limit
        self.values = values
        self.passed = passed
        self.message = message


def tree_mean(measurement, clock):
    return measurement.number("clock", clock, "mean")


def judge(measurements, floorplan):
    rows = []
    slow = measurements[SLOW]

    # Register sinks reached by their clock
    unreached = {corner: sum(int(m.number("clock", clock, "unreached")) for clock in CLOCKS)
                 for corner, m in measurements.items()}
    rows.append(Row("register sinks without clock", "0", [str(unreached[c]) for c in CORNERS],
                    all(unreached[c] == 0 for c in CORNERS)))

    # Insertion delay and skew
    for clock in CLOCKS:
        latest = {c: m.number("clock", clock, "latest") for c, m in measurements.items()}
        rows.append(Row(f"insertion delay {clock}", f"<= {INSERTION_LIMIT:.3f}",
                        [f"{latest[c]:.3f}" for c in CORNERS],
                        all(latest[c] <= INSERTION_LIMIT for c in CORNERS),
                        f"latest sink at {SLOW}: {slow.text('clock', clock, 'latest_sink')}"))
    for clock in CLOCKS:
        skew = {c: m.number("clock", clock, "max") - m.number("clock", clock, "min") for c, m in measurements.items()}
        rows.append(Row(f"skew outside groups {clock}", f"<= {SKEW_LIMIT:.3f}",
                        [f"{skew[c]:.3f}" for c in CORNERS], all(skew[c] <= SKEW_LIMIT for c in CORNERS)))

    # Group offsets from the tree's mean, judged at the slow corner
    fingers = sorted(finger for finger in (finger_of(name) for name in slow.names("sram")) if finger is not None)
    if not fingers:
        raise Missing(f"{slow.path}: no sram section")
    offsets = {}
    for group in GROUPS:
        for corner, m in measurements.items():
            found = group_fingers(m, group)
            lost = [finger for finger in fingers if finger not in found]
            if lost:
                raise Missing(f"{m.path}: no {group['name']} group for finger {', '.join(map(str, lost))}")
        for finger in fingers:
            name = f"{group['name']}.{finger}"
            offset = {c: m.number("group", name, "mean") - tree_mean(m, group["clock"]) for c, m in measurements.items()}
            offsets[name] = offset
            error = offset[SLOW] - group["offset"]
            rows.append(Row(f"{group['name']} finger {finger} offset",
                            f"{group['offset']:+.2f} +- {GROUP_TOLERANCE:.2f} at ss",
                            [f"{offset[c]:+.3f}" for c in CORNERS], abs(error) <= GROUP_TOLERANCE + 1e-9,
                            f"{error:+.3f} ns from plan at {SLOW}"))

    # Latency, offset and margin of every sink
    for clock in CLOCKS:
        worst = {}
        for corner, m in measurements.items():
            values = [(m.number("clock", clock, "max") + LATENCY_MARGIN, f"{clock} outside groups")]
            for group in GROUPS:
                if group["clock"] != clock:
                    continue
                for finger in fingers:
                    name = f"{group['name']}.{finger}"
                    values.append((m.number("group", name, "max") + offsets[name][corner] + LATENCY_MARGIN,
                                   f"{group['name']} finger {finger}"))
            worst[corner] = max(values)
        rows.append(Row(f"latency+offset+{LATENCY_MARGIN:.1f} {clock}", f"<= {INSERTION_LIMIT:.3f}",
                        [f"{worst[c][0]:.3f}" for c in CORNERS], all(worst[c][0] <= INSERTION_LIMIT for c in CORNERS),
                        f"latest at {SLOW}: {worst[SLOW][1]}"))

    # SRAM capture registers after clk0, and the read's setup slack
    for sram in slow.names("sram"):
        label = sram.split(".")[0]
        spans = {}
        slack = {}
        for corner, m in measurements.items():
            if int(m.number("sram", sram, "captures")) == 0:
                raise Missing(f"{m.path}: no capture registers found for {sram}")
            spans[corner] = (m.number("sram", sram, "capture_min"), m.number("sram", sram, "capture_max"))
            slack[corner] = m.number("sram", sram, "read_slack")
        rows.append(Row(f"capture after clk0 {label}", f"<= {CAPTURE_LIMIT:.3f}",
                        [f"{spans[c][0]:+.3f}..{spans[c][1]:+.3f}" for c in CORNERS],
                        all(spans[c][1] <= CAPTURE_LIMIT for c in CORNERS)))
        rows.append(Row(f"read setup slack {label}", ">= 0.000", [f"{slack[c]:.3f}" for c in CORNERS],
                        all(slack[c] >= 0.0 for c in CORNERS)))

    # Hold buffers
    share = {c: 100.0 * m.number("area", "hold_cells", "area") / m.number("area", "standard_cells", "area")
             for c, m in measurements.items()}
    rows.append(Row("hold-buffer area (%)", f"< {HOLD_AREA_LIMIT:.1f}", [f"{share[c]:.2f}" for c in CORNERS],
                    all(share[c] < HOLD_AREA_LIMIT for c in CORNERS),
                    f"{int(slow.number('area', 'hold_cells', 'count'))} cells, "
                    f"{slow.number('area', 'hold_cells', 'area'):.0f} um2"))

    # Floorplan figures of the same layout
    passed, utilization, text = floorplan["utilization"]
    rows.append(Row("utilization (%)", "48 +- 2", [f"{utilization:.1f}"] * 2, passed, text))
    passed, aspect, text = floorplan["aspect_ratio"]
    rows.append(Row("aspect ratio", "1.40 +- 0.02", [f"{aspect:.3f}"] * 2, passed, text))

    # Extraction coverage
    loose = {c: int(m.number("run", "-", "unannotated_loaded")) for c, m in measurements.items()}
    rows.append(Row("loaded nets without parasitics", "0", [str(loose[c]) for c in CORNERS],
                    all(loose[c] == 0 for c in CORNERS)))
    return rows, offsets, fingers


def print_table(rows):
    widths = [max(len(r.target) for r in rows), max(len(r.limit) for r in rows), 16, 16]
    header = ["target", "limit", "ss", "ff", "verdict"]
    print(f"{header[0]:<{widths[0]}}  {header[1]:<{widths[1]}}  {header[2]:>{widths[2]}}  "
          f"{header[3]:>{widths[3]}}  {header[4]}")
    for row in rows:
        verdict = "PASS" if row.passed else "FAIL"
        line = (f"{row.target:<{widths[0]}}  {row.limit:<{widths[1]}}  {row.values[0]:>{widths[2]}}  "
                f"{row.values[1]:>{widths[3]}}  {verdict}")
        if row.message and not row.passed:
            line += f"  {row.message}"
        print(line)


# -----------------------------------------------------------------------------
# Skew schedule
# -----------------------------------------------------------------------------


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def paragraph(text, words):
    text += textwrap.wrap(words, width=100) + [""]


def write_schedule(path, measurements, offsets, fingers, rows):
    slow = measurements[SLOW]
    fast = measurements[FAST]
    text = [".. Generated by flow/checks/clock_targets.py from the measurements of",
            ".. flow/checks/clock_targets.tcl (make clock-targets). Do not edit by hand.", ""]
    title = "NOIA-RAKE skew schedule"
    text += ["=" * len(title), title, "=" * len(title), ""]

    text += ["1 Scheduled groups", "==================", ""]
    paragraph(text, "Each clock of noia_rake has its own tree from its port, and its registers are balanced to "
              "each other except where a scheduled group is clocked earlier on purpose. A group's offset is "
              "the mean latency of its sinks less the mean latency of the clock's other registers. It must lie "
              f"within {GROUP_TOLERANCE:.2f} ns of plan at {SLOW}. The offset at {FAST} is recorded as measured.")
    paragraph(text, "The planned groups are listed in the following table. The planned latency is the measured "
              f"mean of the other registers of the group's clock at {SLOW} plus the planned offset.")
    lines = []
    for group in GROUPS:
        mean = tree_mean(slow, group["clock"])
        lines.append([group["name"], group["clock"], f"{group['offset']:+.2f}", f"{mean + group['offset']:.3f}",
                      f"one group in each of {len(fingers)} fingers"])
    text += [rst_table(["Group", "Clock", "Offset (ns)", "Latency (ns)", "Sinks"], lines), ""]
    for group in GROUPS:
        paragraph(text, f"The sinks of {group['name']} are the {group['sinks']}. "
                  f"{group['reason']}")

    text += ["2 Measured latency", "==================", ""]
    paragraph(text, "The following table gives the mean latency and offset of each group at both corners, in ns, "
              "for the run of section 3. The first line is the mean of the clock's registers outside groups.")
    lines = []
    for group in GROUPS:
        clock = group["clock"]
        lines.append([f"{clock} others", str(int(slow.number("clock", clock, "sinks"))),
                      f"{tree_mean(slow, clock):.3f}", "", f"{tree_mean(fast, clock):.3f}", "", ""])
        for finger in fingers:
            name = f"{group['name']}.{finger}"
            offset = offsets[name]
            verdict = "on plan" if abs(offset[SLOW] - group["offset"]) <= GROUP_TOLERANCE + 1e-9 else "off plan"
            lines.append([f"{group['name']} finger {finger}", str(int(slow.number("group", name, "sinks"))),
                          f"{slow.number('group', name, 'mean'):.3f}", f"{offset[SLOW]:+.3f}",
                          f"{fast.number('group', name, 'mean'):.3f}", f"{offset[FAST]:+.3f}", verdict])
    text += [rst_table(["Sinks", "Count", "ss latency", "ss offset", "ff latency", "ff offset", "Result"], lines), ""]
    paragraph(text, "Latency is the rising clock arrival at a register's clock pin from the clock port, midway "
              "between the early and late arrival, so that the derates cancel. It is measured with the "
              "functional constraints and propagated clocks, with one corner loaded in each session.")

    text += ["3 Run", "=====", ""]
    paragraph(text, "The measurements were taken on the following layout.")
    lines = [
        ["Layout", slow.text("run", "-", "database")],
        ["Layout written", slow.text("run", "-", "written")],
        ["Checkout commit", slow.text("run", "-", "commit")],
        [f"Parasitics {SLOW}", slow.text("run", "-", "parasitics")],
        [f"Parasitics {FAST}", fast.text("run", "-", "parasitics")],
    ]
    text += [rst_table(["Item", "Value"], lines), ""]
    paragraph(text, "The commit is that of the checkout when the layout was measured, and +changes marks "
              "uncommitted changes to tracked files. The SRAM has a typical view only, so the SRAM figures "
              "are estimates at both corners.")

    text += ["4 Clock targets", "===============", ""]
    paragraph(text, "The clock targets of the run are judged in the following table, with latencies in ns. The "
              "latency of a sink plus its group's measured offset and a margin of "
              f"{LATENCY_MARGIN} ns must stay within {INSERTION_LIMIT} ns, and the offset is zero outside "
              "groups. The capture line gives the earliest and latest capture register against clk0.")
    lines = [[row.target, row.limit, row.values[0], row.values[1], "pass" if row.passed else "fail"] for row in rows]
    text += [rst_table(["Target", "Limit", SLOW, FAST, "Result"], lines)]

    with open(path, "w") as schedule:
        schedule.write("\n".join(text) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Clock tree and hold targets at both corners")
    parser.add_argument("--slow", required=True, help=f"measurement file at {SLOW}")
    parser.add_argument("--fast", required=True, help=f"measurement file at {FAST}")
    parser.add_argument("--def", dest="def_file", help="the measured layout, for the floorplan check")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--floorplan-report", help="saved output of the floorplan check, in place of --def")
    parser.add_argument("--floorplan-output", help="where to keep the floorplan check's output")
    parser.add_argument("--schedule", help="skew schedule to write")
    options = parser.parse_args()

    try:
        measurements = {SLOW: Measurement(options.slow), FAST: Measurement(options.fast)}
        for corner, m in measurements.items():
            if m.text("run", "-", "corner") != corner:
                raise Missing(f"{m.path} was measured at {m.text('run', '-', 'corner')}, not {corner}")
            if m.text("run", "-", "database") != measurements[SLOW].text("run", "-", "database") or \
                    m.text("run", "-", "stamp") != measurements[SLOW].text("run", "-", "stamp"):
                raise Missing(f"{m.path} measured another layout than {options.slow}")
        if options.def_file:
            try:
                changed = int(os.path.getmtime(options.def_file)) != int(measurements[SLOW].number("run", "-", "stamp"))
            except OSError as error:
                raise Missing(f"cannot read {options.def_file}: {error.strerror}")
            if changed:
                raise Missing(f"{options.def_file} was written again after it was measured")
        floorplan = floorplan_figures(options)
        rows, offsets, fingers = judge(measurements, floorplan)
    except Missing as error:
        print(f"clock_targets: {error}")
        print("clock_targets: a check could not run")
        return 2

    print(f"clock_targets: {measurements[SLOW].text('run', '-', 'database')}")
    print_table(rows)
    failed = [row for row in rows if not row.passed]
    if options.schedule:
        write_schedule(options.schedule, measurements, offsets, fingers, rows)
        print(f"clock_targets: skew schedule written to {options.schedule}")
    print(f"clock_targets: {len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

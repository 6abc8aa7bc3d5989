#!/usr/bin/env python3
# =============================================================================
# clock_targets.py    Clock tree and hold targets at three corners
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

SLOW    = "ss_100C_1v60"
TYPICAL = "tt_025C_1v80"
FAST    = "ff_n40C_1v95"
CORNERS = [SLOW, TYPICAL, FAST]
JUDGED  = [SLOW, FAST]
SHORT   = {SLOW: "ss", TYPICAL: "tt", FAST: "ff"}

# Functional clocks are measured with the functional constraints, and the
# scan clock with the shift constraints.
MODES  = {"func": ["clk_core", "clk_adc", "hclk"], "shift": ["scan_clk"]}
CLOCKS = MODES["func"]

INSERTION_LIMIT = 3.5
SKEW_LIMIT      = 0.6
GROUP_TOLERANCE = 0.15
CAPTURE_LIMIT   = 0.3
HOLD_AREA_LIMIT = 8.0

# The flow builds the tree for this margin below the insertion limit
# (latency_margin in the flow settings). It is an aim and is not judged.
LATENCY_MARGIN = 0.3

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
        for settings in options.settings:
            command += ["--settings", settings]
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
    # The limits are the floorplan check's own, as its report states them.
    limits = {}
    for check in ("utilization", "aspect_ratio"):
        found = re.search(r"\(target ([^)]+)\)", figures[check][1])
        limits[check] = found.group(1) if found else "floorplan check"
    return {
        "utilization": (figures["utilization"][0], float(utilization.group(1)), figures["utilization"][1],
                        limits["utilization"]),
        "aspect_ratio": (figures["aspect_ratio"][0], float(aspect.group(1)), figures["aspect_ratio"][1],
                         limits["aspect_ratio"]),
    }


# -----------------------------------------------------------------------------
# Sessions and checkout
# -----------------------------------------------------------------------------


def load_sessions(paths):
    sessions = {}
    for path in paths:
        measurement = Measurement(path)
        key = (measurement.text("run", "-", "mode"), measurement.text("run", "-", "corner"))
        if key not in [(mode, corner) for mode in MODES for corner in CORNERS]:
            raise Missing(f"{path} was measured in {key[0]} mode at {key[1]}, which is not a session of this check")
        if key in sessions:
            raise Missing(f"{path} and {sessions[key].path} were both measured in {key[0]} mode at {key[1]}")
        sessions[key] = measurement
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in sessions:
                raise Missing(f"no measurement in {mode} mode at {corner}")

    first = sessions[("func", SLOW)]
    for measurement in sessions.values():
        for quantity in ("database", "stamp"):
            if measurement.text("run", "-", quantity) != first.text("run", "-", quantity):
                raise Missing(f"{measurement.path} measured another layout than {first.path}")
    kinds = {m.text("run", "-", "parasitics").split(",")[0] for m in sessions.values()}
    if len(kinds) != 1:
        raise Missing(f"the sessions mix parasitics ({', '.join(sorted(kinds))})")
    return sessions


def checkout_state():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], cwd=root, capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return "uncommitted changes" if changes else head


# A commit is named only where every session and this script ran on that
# commit with no changes.
def checkout(sessions):
    states = {m.text("run", "-", "commit") for m in sessions.values()} | {checkout_state()}
    if len(states) == 1 and not states & {"unknown", "uncommitted changes"}:
        return states.pop(), True
    if "uncommitted changes" in states:
        return "uncommitted changes", False
    if "unknown" in states:
        return "unknown", False
    return f"several commits ({', '.join(sorted(states))})", False


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------


class Row:
    def __init__(self, target, limit, judged, values, verdict, message=""):
        self.target = target
        self.limit = limit
        self.judged = judged
        self.values = values
        self.verdict = verdict
        self.message = message

    @property
    def failed(self):
        return self.verdict == "FAIL"


def target(name, limit, values, test, corners=JUDGED, message=""):
    judged = ", ".join(SHORT[c] for c in corners)
    passed = all(test(c) for c in corners)
    return Row(name, limit, judged, [values[c] for c in CORNERS], "PASS" if passed else "FAIL", message)


def tree_mean(measurement, clock):
    return measurement.number("clock", clock, "mean")


def judge(sessions, floorplan):
    rows = []
    func = {corner: sessions[("func", corner)] for corner in CORNERS}
    slow = func[SLOW]

    def clock_session(clock, corner):
        mode = next(mode for mode, clocks in MODES.items() if clock in clocks)
        return sessions[(mode, corner)]

    # Clock pins reached by a clock, in both modes
    unreached = {c: sum(int(clock_session(clock, c).number("insertion", clock, "unreached"))
                        for clocks in MODES.values() for clock in clocks)
                 + sum(int(sessions[(mode, c)].number("clock_pins", "-", "without_clock")) for mode in MODES)
                 for c in CORNERS}
    first = [sessions[(mode, SLOW)].text("clock_pins", "-", "first_without_clock") for mode in MODES]
    rows.append(target("clock pins without clock", "0", {c: str(unreached[c]) for c in CORNERS},
                       lambda c: unreached[c] == 0,
                       message=f"first at {SLOW}: {', '.join(name for name in first if name != '-') or '-'}"))

    # Insertion delay, the latest clock pin from the port
    insertion = {clock: {c: clock_session(clock, c).number("insertion", clock, "max") for c in CORNERS}
                 for clocks in MODES.values() for clock in clocks}
    for clocks in MODES.values():
        for clock in clocks:
            latest = clock_session(clock, SLOW).text("insertion", clock, "latest_sink")
            rows.append(target(f"insertion delay {clock}", f"<= {INSERTION_LIMIT:.3f}",
                               {c: f"{insertion[clock][c]:.3f}" for c in CORNERS},
                               lambda c: insertion[clock][c] <= INSERTION_LIMIT, [SLOW],
                               f"latest pin at {SLOW}: {latest}"))
    aim = INSERTION_LIMIT - LATENCY_MARGIN
    for clock in CLOCKS:
        met = insertion[clock][SLOW] <= aim
        rows.append(Row(f"insertion aim {clock}", f"<= {aim:.3f}", "-",
                        [f"{insertion[clock][c]:.3f}" for c in CORNERS], "aim met" if met else "aim missed",
                        f"{insertion[clock][SLOW] - aim:+.3f} ns from the aim at {SLOW}"))

    # Skew outside groups
    for clock in CLOCKS:
        skew = {c: m.number("clock", clock, "max") - m.number("clock", clock, "min") for c, m in func.items()}
        rows.append(target(f"skew outside groups {clock}", f"<= {SKEW_LIMIT:.3f}",
                           {c: f"{skew[c]:.3f}" for c in CORNERS}, lambda c: skew[c] <= SKEW_LIMIT))

    # Group offsets from the tree's mean, judged at the slow corner
    srams = slow.names("sram")
    if not srams:
        raise Missing(f"{slow.path}: no sram section")
    for m in func.values():
        if m.names("sram") != srams or int(m.number("insertion", "clk_core", "macros")) != len(srams):
            raise Missing(f"{m.path}: the SRAMs differ from the {len(srams)} measured at {SLOW}")
    fingers = sorted(finger for finger in (finger_of(name) for name in srams) if finger is not None)
    offsets = {}
    for group in GROUPS:
        for m in func.values():
            found = group_fingers(m, group)
            lost = [finger for finger in fingers if finger not in found]
            if lost:
                raise Missing(f"{m.path}: no {group['name']} group for finger {', '.join(map(str, lost))}")
        for finger in fingers:
            name = f"{group['name']}.{finger}"
            offset = {c: m.number("group", name, "mean") - tree_mean(m, group["clock"]) for c, m in func.items()}
            offsets[name] = offset
            error = offset[SLOW] - group["offset"]
            rows.append(target(f"{group['name']} finger {finger} offset",
                               f"{group['offset']:+.2f} +- {GROUP_TOLERANCE:.2f}",
                               {c: f"{offset[c]:+.3f}" for c in CORNERS},
                               lambda c: abs(error) <= GROUP_TOLERANCE + 1e-9, [SLOW],
                               f"{error:+.3f} ns from plan at {SLOW}"))

    # SRAM capture registers after clk0, and the read's setup slack
    for sram in srams:
        label = sram.split(".")[0]
        spans = {}
        slack = {}
        for corner, m in func.items():
            if int(m.number("sram", sram, "captures")) == 0:
                raise Missing(f"{m.path}: no capture registers found for {sram}")
            spans[corner] = (m.number("sram", sram, "capture_min"), m.number("sram", sram, "capture_max"))
            slack[corner] = m.number("sram", sram, "read_slack")
        rows.append(target(f"capture after clk0 {label}", f"<= {CAPTURE_LIMIT:.3f}",
                           {c: f"{spans[c][0]:+.3f}..{spans[c][1]:+.3f}" for c in CORNERS},
                           lambda c: spans[c][1] <= CAPTURE_LIMIT))
        rows.append(target(f"read setup slack {label}", ">= 0.000", {c: f"{slack[c]:.3f}" for c in CORNERS},
                           lambda c: slack[c] >= 0.0))

    # Hold buffers
    share = {c: 100.0 * m.number("area", "hold_cells", "area") / m.number("area", "standard_cells", "area")
             for c, m in func.items()}
    rows.append(target("hold-buffer area (%)", f"< {HOLD_AREA_LIMIT:.1f}", {c: f"{share[c]:.2f}" for c in CORNERS},
                       lambda c: share[c] < HOLD_AREA_LIMIT,
                       message=f"{int(slow.number('area', 'hold_cells', 'count'))} cells, "
                               f"{slow.number('area', 'hold_cells', 'area'):.0f} um2"))

    # Floorplan figures of the same layout
    passed, utilization, text, limit = floorplan["utilization"]
    rows.append(Row("utilization (%)", limit, "layout", [f"{utilization:.1f}"] * len(CORNERS),
                    "PASS" if passed else "FAIL", text))
    passed, aspect, text, limit = floorplan["aspect_ratio"]
    rows.append(Row("aspect ratio", limit, "layout", [f"{aspect:.3f}"] * len(CORNERS),
                    "PASS" if passed else "FAIL", text))

    # Extraction coverage
    loose = {c: sum(int(sessions[(mode, c)].number("run", "-", "unannotated_loaded")) for mode in MODES)
             for c in CORNERS}
    rows.append(target("loaded nets without parasitics", "0", {c: str(loose[c]) for c in CORNERS},
                       lambda c: loose[c] == 0))
    return rows, offsets, fingers


def print_table(rows):
    header = ["target", "limit", "judged", *[SHORT[c] for c in CORNERS], "verdict"]
    widths = [max(len(r.target) for r in rows), max(len(r.limit) for r in rows), 6] + [16] * len(CORNERS)
    print(f"{header[0]:<{widths[0]}}  {header[1]:<{widths[1]}}  {header[2]:<{widths[2]}}  "
          + "  ".join(f"{name:>{width}}" for name, width in zip(header[3:-1], widths[3:])) + f"  {header[-1]}")
    for row in rows:
        line = (f"{row.target:<{widths[0]}}  {row.limit:<{widths[1]}}  {row.judged:<{widths[2]}}  "
                + "  ".join(f"{value:>{width}}" for value, width in zip(row.values, widths[3:])) + f"  {row.verdict}")
        if row.message and row.verdict in ("FAIL", "aim missed"):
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


def write_schedule(path, design, sessions, offsets, fingers, rows, commit):
    func = {corner: sessions[("func", corner)] for corner in CORNERS}
    slow = func[SLOW]
    text = [".. Generated by flow/checks/clock_targets.py from the measurements of",
            ".. flow/checks/clock_targets.tcl (make clock-targets). Do not edit by hand.",
            f".. Checkout: {commit}", ""]
    title = f"{design.upper().replace('_', '-')} skew schedule"
    text += ["=" * len(title), title, "=" * len(title), ""]

    text += ["1 Scheduled groups", "==================", ""]
    paragraph(text, f"Each clock of {design} has its own tree from its port, and its registers are balanced to "
              "each other except where a scheduled group is clocked earlier on purpose. A group's offset is "
              "the mean latency of its sinks less the mean latency of the clock's other registers. It must lie "
              f"within {GROUP_TOLERANCE:.2f} ns of plan at {SLOW}. The offsets at {TYPICAL} and {FAST} are "
              "recorded as measured.")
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

    text += ["2 Insertion delay", "=================", ""]
    paragraph(text, "The insertion delay of each clock runs from its port to the clock pins of its registers and "
              "SRAMs, and the chip's clock planner balances the block against the blocks around it with these "
              "figures. The following table gives them in ns. The functional clocks are measured with the "
              "functional constraints and scan_clk with the shift constraints, in which it reaches every "
              "register through the test clock muxes.")
    lines = []
    for mode, clocks in MODES.items():
        for clock in clocks:
            for corner in CORNERS:
                m = sessions[(mode, corner)]
                pins = int(m.number("insertion", clock, "sinks"))
                macros = int(m.number("insertion", clock, "macros"))
                lines.append([clock, mode, corner, str(pins - macros), str(macros),
                              f"{m.number('insertion', clock, 'min'):.3f}",
                              f"{m.number('insertion', clock, 'mean'):.3f}",
                              f"{m.number('insertion', clock, 'max'):.3f}"])
    text += [rst_table(["Clock", "Mode", "Corner", "Registers", "SRAM pins", "Min", "Mean", "Max"], lines), ""]
    paragraph(text, f"The maximum of every clock must not exceed {INSERTION_LIMIT} ns at {SLOW} on the routed "
              "and extracted layout, that of scan_clk in the shift mode. The functional trees are built for a "
              f"margin of {LATENCY_MARGIN} ns below that, which is reported as an aim and not judged. The figures "
              f"at {TYPICAL} and {FAST} are reported only.")

    text += ["3 Measured latency", "==================", ""]
    paragraph(text, "The following table gives the mean latency and offset of each group at the slow, typical and "
              "fast corners, in ns, for the run of section 4. The first line is the mean of the clock's "
              "registers outside groups.")
    lines = []
    for group in GROUPS:
        clock = group["clock"]
        others = []
        for corner in CORNERS:
            others += [f"{tree_mean(func[corner], clock):.3f}", ""]
        lines.append([f"{clock} others", str(int(slow.number("clock", clock, "sinks"))), *others, ""])
        for finger in fingers:
            name = f"{group['name']}.{finger}"
            offset = offsets[name]
            measured = []
            for corner in CORNERS:
                measured += [f"{func[corner].number('group', name, 'mean'):.3f}", f"{offset[corner]:+.3f}"]
            verdict = "on plan" if abs(offset[SLOW] - group["offset"]) <= GROUP_TOLERANCE + 1e-9 else "off plan"
            lines.append([f"{group['name']} finger {finger}", str(int(slow.number("group", name, "sinks"))),
                          *measured, verdict])
    header = ["Sinks", "Count"]
    for corner in CORNERS:
        header += [f"{SHORT[corner]} latency", f"{SHORT[corner]} offset"]
    text += [rst_table([*header, "Result"], lines), ""]
    paragraph(text, "Latency is the rising clock arrival at a clock pin from the clock port, midway between the "
              "early and late arrival, so that the derates cancel. It is measured with propagated clocks, with "
              "one corner and one mode loaded in each session.")

    text += ["4 Run", "=====", ""]
    paragraph(text, "The measurements were taken on the following layout.")
    measured = sorted(m.text("run", "-", "measured") for m in sessions.values())
    lines = [
        ["Layout", slow.text("run", "-", "database")],
        ["Layout written", slow.text("run", "-", "written")],
        ["Measured", measured[0] if measured[0] == measured[-1] else f"{measured[0]} to {measured[-1]}"],
        ["Scripts", "flow/checks/clock_targets.tcl, flow/checks/clock_targets.py"],
        ["Checkout", commit],
    ]
    for mode in MODES:
        lines.append([f"Constraints {mode}", sessions[(mode, SLOW)].text("run", "-", "constraints")])
    for corner in CORNERS:
        lines.append([f"Parasitics {corner}", func[corner].text("run", "-", "parasitics")])
    text += [rst_table(["Item", "Value"], lines), ""]
    paragraph(text, "The checkout is the commit on which every session and the judgement ran. A checkout with "
              "uncommitted changes, or with files that are not tracked, is named as such and not by its "
              "commit. The SRAM has a typical view only, so the SRAM figures are estimates at every corner.")

    text += ["5 Clock targets", "===============", ""]
    paragraph(text, "The clock targets of the run are judged in the following table, with latencies in ns. Each "
              f"target is judged at the corners that the table names, and the figures at {TYPICAL} are "
              "reported only. The aim lines hold the insertion delay against the limit less the flow's "
              f"margin of {LATENCY_MARGIN} ns and do not fail the run. The capture line gives the earliest and "
              "latest capture register against clk0.")
    result = {"PASS": "pass", "FAIL": "fail"}
    lines = [[row.target, row.limit, row.judged, *row.values, result.get(row.verdict, row.verdict)] for row in rows]
    text += [rst_table(["Target", "Limit", "Judged at", *CORNERS, "Result"], lines)]

    with open(path, "w") as schedule:
        schedule.write("\n".join(text) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Clock tree and hold targets at three corners")
    parser.add_argument("measurements", nargs="+",
                        help="measurement files, one for each mode (func, shift) and corner")
    parser.add_argument("--def", dest="def_file", help="the measured layout, for the floorplan check")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--floorplan-report", help="saved output of the floorplan check, in place of --def")
    parser.add_argument("--floorplan-output", help="where to keep the floorplan check's output")
    parser.add_argument("--schedule", help="skew schedule to write")
    parser.add_argument("--design", help="name of the level in the skew schedule (noia_rake8)")
    options = parser.parse_args()
    if options.schedule and not options.design:
        parser.error("--schedule needs --design")

    try:
        sessions = load_sessions(options.measurements)
        slow = sessions[("func", SLOW)]
        if options.def_file:
            try:
                changed = int(os.path.getmtime(options.def_file)) != int(slow.number("run", "-", "stamp"))
            except OSError as error:
                raise Missing(f"cannot read {options.def_file}: {error.strerror}")
            if changed:
                raise Missing(f"{options.def_file} was written again after it was measured")
        floorplan = floorplan_figures(options)
        rows, offsets, fingers = judge(sessions, floorplan)
    except Missing as error:
        print(f"clock_targets: {error}")
        print("clock_targets: a check could not run")
        return 2

    commit, clean = checkout(sessions)
    print(f"clock_targets: {slow.text('run', '-', 'database')}")
    if not clean:
        print(f"clock_targets: no commit named ({commit})")
    print_table(rows)
    failed = [row for row in rows if row.failed]
    if options.schedule:
        write_schedule(options.schedule, options.design, sessions, offsets, fingers, rows, commit)
        print(f"clock_targets: skew schedule written to {options.schedule}")
    print(f"clock_targets: {len(rows) - len(failed)} passed or reported, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

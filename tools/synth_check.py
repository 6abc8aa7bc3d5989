#!/usr/bin/env python3
# =============================================================================
# synth_check.py    Clocks and worst slack of a synthesis run
# =============================================================================

import argparse
import math
import os
import re
import sys

# -----------------------------------------------------------------------------
# Messages read
# -----------------------------------------------------------------------------

CREATE_CLOCK   = re.compile(r"^\s*create_clock\b.*\s-name\s+(\S+)")
FAILED_SDC     = re.compile(r"^Warning: \[SDC-002\] (\S+\.sdc:\d+): (.*)$")
RESULT         = re.compile(r"^Note: \[FLOW-040\] (.*)$")
RESULT_CLOCK   = re.compile(r"the clock of ([0-9.]+) ns")
WORST_SLACK    = re.compile(r"^worst slack (\S+)$")
PATH_END       = re.compile(r"^Endpoint (.+), slack (\S+)$")
PATH_START     = re.compile(r"^Startpoint (.+), (?:rising|falling) edge of (\S+)$")
LISTED_CLOCK   = re.compile(r"^clock (\S+) ([0-9.]+)$")
LISTED_COUNT   = re.compile(r"^clocks (\d+)$")


def read_lines(path, problems, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problems.append(f"{what} {path} is missing or empty")
        return []
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

def expected_clocks(mode_sdc, problems):
    names = []
    for line in read_lines(mode_sdc, problems, "mode constraints"):
        match = CREATE_CLOCK.match(line)
        if match:
            names.append(match.group(1))
    if not names:
        problems.append(f"no create_clock with -name in {mode_sdc}")
    return names


def created_clocks(listing, problems):
    lines = read_lines(listing, problems, "clock listing")
    clocks = {}
    count = None
    for line in lines:
        failed = FAILED_SDC.match(line)
        if failed:
            problems.append(f"clock listing: constraint line not run, {failed.group(1)}: {failed.group(2)}")
        match = LISTED_CLOCK.match(line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        match = LISTED_COUNT.match(line)
        if match:
            count = int(match.group(1))
    if lines and count is None:
        problems.append(f"clock listing {listing} has no closing count, so it is cut or failed")
    elif lines and count != len(clocks):
        problems.append(f"clock listing {listing} counts {count} clocks but lists {len(clocks)}")
    return clocks


# -----------------------------------------------------------------------------
# Synthesis log
# -----------------------------------------------------------------------------

def read_log(log, problems):
    result = {"result": None, "result_clock": None, "worst": None, "paths": []}
    worst_lines = []
    start = None
    for line in read_lines(log, problems, "synthesis log"):
        failed = FAILED_SDC.match(line)
        if failed:
            problems.append(f"constraint line not run, {failed.group(1)}: {failed.group(2)}")
        match = RESULT.match(line)
        if match:
            result["result"] = match.group(1)
            clock = RESULT_CLOCK.search(match.group(1))
            result["result_clock"] = float(clock.group(1)) if clock else None
        match = WORST_SLACK.match(line)
        if match:
            worst_lines.append(match.group(1))
        match = PATH_START.match(line)
        if match and start is not None:
            result["paths"].append((start[0], start[1], match.group(2)))
            start = None
        match = PATH_END.match(line)
        if match:
            if start is not None:
                problems.append(f"path to {start[0]} names no clock")
            start = (match.group(1), number(match.group(2)))
    if start is not None:
        problems.append(f"path to {start[0]} names no clock")

    if result["result"] is None:
        problems.append("no FLOW-040 result line in the synthesis log")
    elif result["result_clock"] is None:
        problems.append(f"synthesis timed no clock: {result['result']}")

    if len(worst_lines) != 1:
        problems.append(f"{len(worst_lines)} 'worst slack' lines in the synthesis log, where 1 is expected")
    else:
        result["worst"] = number(worst_lines[0])
        if result["worst"] is None:
            problems.append(f"worst slack '{worst_lines[0]}' is no number, so no path was timed")

    if not result["paths"]:
        problems.append("the synthesis log reports no timed path")
    return result


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(arguments):
    problems = []
    expected = expected_clocks(arguments.mode_sdc, problems)
    created = created_clocks(arguments.clocks, problems)
    run = read_log(arguments.log, problems)

    for name in expected:
        if name not in created:
            problems.append(f"clock {name} of {arguments.mode_sdc} was not created by the synthesis constraints")
    for endpoint, slack, clock in run["paths"]:
        if clock not in expected:
            problems.append(f"path to {endpoint} is timed by {clock}, which is no clock of {arguments.mode_sdc}")
        if slack is None:
            problems.append(f"path to {endpoint} has no numeric slack")

    # A slack as large as the longest period is no timing of these clocks.
    worst = run["worst"]
    if worst is not None:
        if not created:
            problems.append("worst slack cannot be judged without a created clock")
        elif abs(worst) >= max(created.values()):
            problems.append(f"worst slack {worst:.4f} ns is beyond the longest period, {max(created.values()):.3f} ns")
        if run["paths"] and run["paths"][0][1] is not None and abs(run["paths"][0][1] - worst) > 0.001:
            problems.append(f"worst slack {worst:.4f} ns differs from the first reported path's, {run['paths'][0][1]:.4f} ns")

    lines = [f"synth_check  {'FAIL' if problems else 'PASS'}",
             f"log          {arguments.log}",
             f"listing      {arguments.clocks}",
             f"expected     {' '.join(expected) or 'none'} ({arguments.mode_sdc})"]
    for name in expected + sorted(set(created) - set(expected)):
        period = f"{created[name]:8.3f} ns" if name in created else "       -   "
        state = "created" if name in created else "MISSING"
        if name not in expected:
            state = "created, no clock of the mode"
        lines.append(f"  {name:<10} {period}  {state}")
    worst_text = f"{worst:.4f} ns" if worst is not None else "none"
    lines.append(f"worst slack  {worst_text} at the slow corner, ideal clocks")
    if run["paths"]:
        endpoint, slack, clock = run["paths"][0]
        lines.append(f"worst path   to {endpoint}, {clock}")
    period = run["result_clock"]
    lines.append(f"built for    {f'{period:.2f} ns' if period is not None else 'area, no timed path'}")
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Clocks and worst slack of a synthesis run")
    parser.add_argument("--log", required=True, help="synthesis log")
    parser.add_argument("--clocks", required=True, help="clock listing of the synthesis constraints")
    parser.add_argument("--mode-sdc", required=True, help="mode constraints whose clocks must be created")
    parser.add_argument("--report", help="report file")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())

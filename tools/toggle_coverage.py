#!/usr/bin/env python3
# =============================================================================
# toggle_coverage.py    Toggle coverage from the simulator's activity files
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
ESCAPE = re.compile(r"\\(.)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
INDEX = re.compile(r"\[\d+\]")
TIMESCALE = re.compile(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$")
SECONDS_PER_UNIT = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class ActivityError(Exception):
    pass


# -----------------------------------------------------------------------------
# Activity file
# -----------------------------------------------------------------------------
def parse_tree(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ActivityError(f"{path}: cannot read ({error.strerror})")
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ActivityError(f"{path}: cannot read, unbalanced ')'")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ActivityError(f"{path}: cannot read, {len(stack) - 1} unclosed '(' (file cut short?)")
    roots = [node for node in stack[0] if isinstance(node, list)]
    if len(roots) != 1 or not roots[0] or roots[0][0] != "SAIFILE":
        raise ActivityError(f"{path}: cannot read, not one SAIFILE")
    return roots[0]


def unescape(name):
    return ESCAPE.sub(lambda match: match.group(1), name) if "\\" in name else name


def find_scope(node, scope):
    for name in scope:
        children = [child for child in node[1:] if isinstance(child, list) and len(child) > 1
                    and child[0] == "INSTANCE" and unescape(child[1]) == name]
        if not children:
            return None
        node = children[0]
    return node


def toggle_counts(node, path, counts):
    for child in node[2:] if node[0] == "INSTANCE" else node[1:]:
        if not isinstance(child, list) or not child:
            continue
        if child[0] == "INSTANCE":
            toggle_counts(child, path + (unescape(child[1]),), counts)
        elif child[0] == "NET":
            for net in child[1:]:
                if not isinstance(net, list) or not net or isinstance(net[0], list):
                    raise ActivityError(f"{'.'.join(path)}: a net without a name")
                values = {field[0]: field[1] for field in net[1:] if isinstance(field, list) and len(field) == 2}
                if "TC" not in values:
                    raise ActivityError(f"{'.'.join(path)}.{unescape(net[0])}: no TC count")
                counts[path + (unescape(net[0]),)] = int(values["TC"])


def read_run(path, scope):
    tree = parse_tree(path)
    duration = next((node[1] for node in tree if isinstance(node, list) and node[0] == "DURATION"), None)
    timescale = next((" ".join(node[1:]) for node in tree if isinstance(node, list) and node[0] == "TIMESCALE"), "")
    match = TIMESCALE.match(timescale)
    if duration is None or not duration.isdigit() or not match:
        raise ActivityError(f"{path}: cannot read, no DURATION or TIMESCALE")
    microseconds = int(duration) * int(match.group(1)) * SECONDS_PER_UNIT[match.group(2)] * 1e6
    top = find_scope(tree, scope)
    if top is None:
        raise ActivityError(f"{path}: no instance {'.'.join(scope)}")
    counts = {}
    toggle_counts(top, (), counts)
    if not counts:
        raise ActivityError(f"{path}: no net below {'.'.join(scope)}")
    return counts, microseconds


# -----------------------------------------------------------------------------
# Grouping
# -----------------------------------------------------------------------------
# A bit counts as toggled once it has both risen and fallen in one run. The
# file gives only the number of 0/1 changes, so two or more are taken as both.
def covered(count):
    return count >= 2


def unit_of(key):
    return INDEX.sub("[*]", key[0]) if len(key) > 1 else "(top-level nets)"


def signal_of(key):
    match = BIT.match(key[-1])
    name = match.group(1) if match else key[-1]
    return ".".join(INDEX.sub("[*]", part) for part in key[:-1]) + ("." if len(key) > 1 else "") + name


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="toggle coverage of the design under test")
    parser.add_argument("activity", nargs="+", help="activity file of one run, named RUN.saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb.dut")
    parser.add_argument("--minimum", type=float, default=85.0, help="lowest passing figure in percent")
    parser.add_argument("--runs", help="table of the runs: name, seconds and arguments per line")
    parser.add_argument("--least", type=int, default=30, help="signals listed as least toggled")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    scope = tuple(arguments.scope.split("."))
    merged = defaultdict(int)
    runs = []
    try:
        for path in arguments.activity:
            counts, microseconds = read_run(path, scope)
            for key, count in counts.items():
                merged[key] = max(merged[key], count)
            bits = len(counts)
            runs.append((Path(path).stem, microseconds, sum(covered(count) for count in counts.values()), bits))
    except ActivityError as error:
        print(f"TOGGLE FAIL: {error}")
        return 1

    run_notes = {}
    if arguments.runs:
        for line in Path(arguments.runs).read_text().splitlines():
            fields = line.split(maxsplit=2)
            if len(fields) >= 2:
                run_notes[fields[0]] = (fields[1], fields[2] if len(fields) > 2 else "")

    total = len(merged)
    toggled = sum(covered(count) for count in merged.values())
    once = sum(count == 1 for count in merged.values())
    never = sum(count == 0 for count in merged.values())
    figure = percent(toggled, total)

    units = defaultdict(lambda: [0, 0])
    signals = defaultdict(lambda: [0, 0, 0, 0])
    for key, count in merged.items():
        units[unit_of(key)][0] += covered(count)
        units[unit_of(key)][1] += 1
        signal = signals[signal_of(key)]
        signal[0] += covered(count)
        signal[1] += 1
        signal[2] += count == 0
        signal[3] += count == 1

    lines = []
    lines.append(f"Toggle coverage of {arguments.scope}")
    lines.append("")
    lines.append(f"Toggled bits   {toggled} of {total}   {figure:.1f} %   (minimum {arguments.minimum:.1f} %)")
    lines.append(f"Changed once   {once}")
    lines.append(f"Never changed  {never}")
    lines.append("A bit is toggled when it rose and fell in one run. Unpacked arrays (memories) are not counted.")
    lines.append("")
    lines.append("Runs")
    lines.append(f"  {'run':<18} {'seconds':>8} {'simulated':>12} {'toggled':>8}  arguments")
    for name, microseconds, bits_covered, bits in runs:
        seconds, plusargs = run_notes.get(name, ("", ""))
        simulated = f"{microseconds:.1f} us"
        lines.append(f"  {name:<18} {seconds:>8} {simulated:>12} {percent(bits_covered, bits):>7.1f}%  {plusargs}")
    lines.append("")
    lines.append("Units")
    lines.append(f"  {'unit':<24} {'bits':>8} {'toggled':>8} {'percent':>8}")
    for name in sorted(units, key=lambda name: percent(*units[name])):
        part, whole = units[name]
        lines.append(f"  {name:<24} {whole:>8} {part:>8} {percent(part, whole):>7.1f}%")
    lines.append("")
    lines.append("Least toggled signals (generate copies taken together)")
    lines.append(f"  {'percent':>7} {'bits':>6} {'never':>6} {'once':>6}  signal")
    ranked = sorted(signals.items(), key=lambda item: (percent(item[1][0], item[1][1]), -(item[1][1] - item[1][0]), item[0]))
    for name, (part, whole, zero, single) in ranked[:arguments.least]:
        if part == whole:
            break
        lines.append(f"  {percent(part, whole):>6.1f}% {whole:>6} {zero:>6} {single:>6}  {name}")
    lines.append("")
    verdict = "PASS" if figure >= arguments.minimum else "FAIL"
    lines.append(f"TOGGLE {verdict} {figure:.1f} % of {total} bits over {len(runs)} runs (minimum {arguments.minimum:.1f} %)")

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

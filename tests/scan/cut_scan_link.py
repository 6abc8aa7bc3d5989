#!/usr/bin/env python3
# =============================================================================
# cut_scan_link.py    Netlist copy with one scan chain link cut
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "LO", "HI"}


def read_cells(text):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins, match.span(3))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def trace_chain(cells, loads, chain):
    """Scan elements from scan_in[chain] onwards, in shift order."""
    members = []
    net = f"scan_in[{chain}]"
    while True:
        step = None
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if pin == "SCD" or (pin == "D" and "__dlxtn" in master):
                step = (name, "Q")
                break
            # repair, hold and port buffers, and inverter pairs, in a final netlist
            if pin == "A" and re.search(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_", master):
                step = (name, "X")
            if pin == "A" and re.search(r"__(inv|clkinv)_", master):
                step = (name, "Y")
        if step is None:
            return members
        name, output = step
        if cells[name][0].startswith("sky130_fd_sc_hd__s"):
            members.append(name)
        net = cells[name][1][output]


def main():
    parser = argparse.ArgumentParser(description="Tie one scan data input of a chain low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=None, help="register index in the chain (default: middle)")
    parser.add_argument("--skip", action="store_true",
                        help="feed the register from the one two places back instead of tying it low")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells, loads = read_cells(text)
    members = trace_chain(cells, loads, arguments.chain)
    if not members:
        print(f"cut_scan_link.py: no chain starts at scan_in[{arguments.chain}]")
        return 1
    position = len(members) // 2 if arguments.position is None else arguments.position
    if not 2 <= position < len(members):
        print(f"cut_scan_link.py: chain {arguments.chain} has {len(members)} registers")
        return 1

    name = members[position]
    start, end = cells[name][2]
    body = text[start:end]
    if arguments.skip:
        source = cells[members[position - 1]][1]["SCD"]
        if source.startswith("\\"):
            source += " "
        effect = f"now fed past register {position - 1}"
    else:
        source = "1'b0"
        effect = "whose scan input is tied low"
    cut, count = re.subn(r"\.SCD\((.*?)\)", lambda match: f".SCD({source})", body, count=1)
    if count != 1:
        print(f"cut_scan_link.py: {name} has no SCD pin")
        return 1

    with open(arguments.output, "w") as output:
        output.write(text[:start] + cut + text[end:])
    print(f"cut_scan_link.py: chain {arguments.chain} of {len(members)} registers cut before register "
          f"{position} ({name}), {effect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

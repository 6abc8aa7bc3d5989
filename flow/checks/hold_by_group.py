#!/usr/bin/env python3
# =============================================================================
# hold_by_group.py    Hold buffers on the paths out of each scheduled group
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"__(s?e?dfx|s?e?dfr|s?e?dfs|sdfb|dlx|dlr)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--group", default=r"g_finger\\?\[(\d+)\\?\]\.u_finger\.pilot_dump_[iq]\\?\[")
    parser.add_argument("--hold-prefix", default="hold")
    options = parser.parse_args()

    text = open(options.netlist).read()
    loads = defaultdict(list)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
    if not cells:
        print("hold_by_group: no cells read from the netlist")
        return 2

    group = re.compile(options.group)
    starts = defaultdict(list)
    for name, (master, pins) in cells.items():
        found = group.search(name)
        if found and REGISTER.search(master):
            starts[found.group(1)].append(name)
    if not starts:
        print("hold_by_group: no register of the group found")
        return 2

    total = sum(1 for name in cells if name.startswith(options.hold_prefix))
    print(f"hold_by_group: {options.netlist}, {total} hold buffers in all")
    for index in sorted(starts, key=int):
        seen = set()
        holds = set()
        queue = deque()
        for name in starts[index]:
            net = cells[name][1].get("Q")
            if net:
                queue.append(net)
        while queue:
            net = queue.popleft()
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                master, pins = cells[load]
                if REGISTER.search(master):
                    continue
                if load.startswith(options.hold_prefix):
                    holds.add(load)
                for pin, out in pins.items():
                    if pin in OUTPUTS:
                        queue.append(out)
        print(f"group {index}: {len(starts[index])} registers, {len(holds)} hold buffers on the paths out of them")
    return 0


if __name__ == "__main__":
    sys.exit(main())

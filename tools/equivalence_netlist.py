#!/usr/bin/env python3
# =============================================================================
# equivalence_netlist.py    Netlist copy for the equivalence check
# =============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The nets stay, as plain wires that the cells still drive
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def bridge_latches(text, master, buffer):
    # A lockup latch feeds only the scan input of the next register, which
    # the job holds unused by scan_en = 0, at most through repair buffers and
    # antenna diodes.
    # The copy passes D straight to Q, so that the registers pair one to one
    # with the reference.
    cells = list(CELL.finditer(text))
    loads = {}
    for cell in cells:
        pins = PIN.findall(cell.group(3))
        for pin, net in pins:
            loads.setdefault(net, []).append((cell.group(1), pin, dict(pins)))

    def scan_only(net, depth=0):
        for cell_master, pin, pins in loads.get(net, []):
            if pin in ("Q", "X", "Y", "DIODE") or pin == "SCD":
                continue
            if pin == "A" and BUFFER.match(cell_master) and depth < 32 and \
                    scan_only(pins.get("X") or pins.get("Y"), depth + 1):
                continue
            return False
        return True

    pieces = []
    last = 0
    count = 0
    for cell in cells:
        if cell.group(1) != master:
            continue
        pins = dict(PIN.findall(cell.group(3)))
        if not scan_only(pins["Q"]):
            others = [f"{load_master}/{pin}" for load_master, pin, _ in loads.get(pins["Q"], []) if pin != "Q"]
            raise ValueError(f"{cell.group(2).strip()} drives {', '.join(others)}, not only scan inputs")
        pieces.append(text[last:cell.start(1)])
        pieces.append(f"{buffer} {cell.group(2).strip()} (.A({pins['D']} ),\n    .X({pins['Q']} ));")
        last = cell.end()
        count += 1
    pieces.append(text[last:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description="Netlist copy for the equivalence check")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lockup-cell", default="sky130_fd_sc_hd__dlxtn_1")
    parser.add_argument("--buffer-cell", default="sky130_fd_sc_hd__buf_1")
    options = parser.parse_args()

    text = open(options.netlist).read()
    try:
        text = remove_ports(text, options.top, options.remove_port)
        text, bridged = bridge_latches(text, options.lockup_cell, options.buffer_cell)
    except ValueError as error:
        print(f"equivalence_netlist: {error}")
        return 1
    with open(options.copy, "w") as output:
        output.write(text)
    print(f"equivalence_netlist: {options.copy} without {', '.join(options.remove_port) or 'no port'}, "
          f"{bridged} lockup latches passed through")
    return 0


if __name__ == "__main__":
    sys.exit(main())

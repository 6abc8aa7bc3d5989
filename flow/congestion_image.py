#!/usr/bin/env python3
# =============================================================================
# congestion_image.py    Picture of global-route overflow over the floorplan
# =============================================================================

import argparse
import re
import struct
import sys
import zlib

SCALE_UM = 2.0

ITEM = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                  r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (sky130_sram_\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return die, macros


def read_lef_size(path, master):
    text = open(path).read()
    block = text[text.index(f"MACRO {master}"):]
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block).groups()
    return float(width), float(height)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    die, macros = read_def(options.def_file)
    items = ITEM.findall(open(options.report).read())
    width = int(die[2] / SCALE_UM) + 1
    height = int(die[3] / SCALE_UM) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, colour, outline=False):
        for y in range(max(0, int(y0 / SCALE_UM)), min(height, int(y1 / SCALE_UM) + 1)):
            for x in range(max(0, int(x0 / SCALE_UM)), min(width, int(x1 / SCALE_UM) + 1)):
                edge = (y in (int(y0 / SCALE_UM), int(y1 / SCALE_UM)) or x in (int(x0 / SCALE_UM), int(x1 / SCALE_UM)))
                if outline and not edge:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for master, x, y, orient in macros:
        sram_width, sram_height = read_lef_size(options.sram_lef, master)
        if orient in ("E", "W", "FE", "FW"):
            sram_width, sram_height = sram_height, sram_width
        fill(x, y, x + sram_width, y + sram_height, (70, 70, 110))
    total = 0
    for direction, capacity, usage, _, x0, y0, x1, y1 in items:
        over = int(usage) - int(capacity)
        total += max(over, 0)
        level = min(255, 90 + 30 * max(over, 0))
        colour = (level, 40, 40) if direction == "Horizontal" else (level, level // 2, 0)
        fill(float(x0), float(y0), float(x1), float(y1), colour)
    fill(die[0], die[1], die[2] - SCALE_UM, die[3] - SCALE_UM, (200, 200, 200), outline=True)
    write_png(options.output, pixels, width, height)
    print(f"congestion_image: {len(items)} gcells over capacity, {total} tracks, {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

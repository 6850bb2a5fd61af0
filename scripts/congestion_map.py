#!/usr/bin/env python3
# =============================================================================
# congestion_map.py   Global-route congestion map of a layout
# =============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_congestion(path):
    """Boxes of the report with their overflow in tracks."""
    boxes = []
    comment = None
    for line in open(path):
        match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if match:
            comment = int(match.group(3))
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            if comment is None:
                raise SystemExit(f"congestion_map: a box without its congestion in {path}")
            boxes.append(tuple(float(value) for value in match.groups()) + (comment,))
            comment = None
    return boxes


def read_def(path):
    """Die size and macro boxes of a DEF, in um."""
    units = die = None
    macros = []
    sizes = {}
    in_components = False
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and " RM_IHPSG13_" in line:
                match = re.search(r"- (\S+) (RM_\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    macros.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units,
                                   match.group(5)))
    if die is None:
        raise SystemExit(f"congestion_map: no DIEAREA in {path}")
    return die, macros


def write_png(path, width, height, pixels):
    """An RGB PNG from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + b"".join(struct.pack("BBB", *pixel) for pixel in row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


MACRO_SIZES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
}


def main():
    parser = argparse.ArgumentParser(description="Congestion map of a global route")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--png", help="write the heat map here")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin in the heat map")
    parser.add_argument("--title", default="", help="first line of the table")
    args = parser.parse_args()

    boxes = read_congestion(args.report)
    (die_width, die_height), macros = read_def(args.def_path)
    columns = int(die_width / args.bin) + 1
    lines = int(die_height / args.bin) + 1
    overflow = defaultdict(int)
    total = 0
    for x1, y1, x2, y2, tracks in boxes:
        overflow[(int((x1 + x2) / 2 / args.bin), int((y1 + y2) / 2 / args.bin))] += tracks
        total += tracks

    print(args.title or f"Congestion of {args.report}")
    print(f"boxes {len(boxes)}, overflow {total} tracks, bins of {args.bin:g} um")
    worst = sorted(overflow.items(), key=lambda item: -item[1])[:10]
    print("worst bins (x_um y_um tracks):")
    for (column, line), tracks in worst:
        print(f"  {column * args.bin:8.0f} {line * args.bin:8.0f} {tracks:6d}")

    thirds = defaultdict(int)
    for (column, line), tracks in overflow.items():
        thirds[(min(2, int(3 * column * args.bin / die_width)), min(2, int(3 * line * args.bin / die_height)))] += tracks
    print("overflow by ninth of the die (rows north to south, columns west to east):")
    for third_y in (2, 1, 0):
        print("  " + " ".join(f"{thirds[(third_x, third_y)]:7d}" for third_x in (0, 1, 2)))

    if args.png:
        peak = max(overflow.values()) if overflow else 1
        pixels = [[(255, 255, 255)] * columns for _ in range(lines)]
        for master, x, y, orient in macros:
            width, height = MACRO_SIZES.get(master, (0, 0))
            for column in range(int(x / args.bin), min(columns, int((x + width) / args.bin) + 1)):
                for line in range(int(y / args.bin), min(lines, int((y + height) / args.bin) + 1)):
                    pixels[line][column] = (170, 170, 170)
        for (column, line), tracks in overflow.items():
            if 0 <= column < columns and 0 <= line < lines:
                level = min(1.0, tracks / peak)
                pixels[line][column] = (255, int(230 * (1 - level)), 0)
        rows = []
        for row in reversed(pixels):
            wide = [pixel for pixel in row for _ in range(args.scale)]
            rows.extend([wide] * args.scale)
        write_png(args.png, columns * args.scale, lines * args.scale, rows)
        print(f"heat map written to {args.png}")


if __name__ == "__main__":
    sys.exit(main())

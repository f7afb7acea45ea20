#!/usr/bin/env python3
"""Congestion map of a global route."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 2
BACKGROUND = (255, 255, 255)
OUTLINE = (60, 60, 60)
PARTITION = (225, 232, 245)
LEVELS = ((1, (255, 190, 0)), (2, (255, 100, 0)), (3, (200, 0, 0)))


def read_def(path):
    die = None
    partitions = []
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+cpe_part\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif " cpe_part " in line:
                match = pattern.match(line)
                if match:
                    partitions.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                                       match.group(4)))
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
    if die is None:
        sys.exit(f"congestion_map: FAIL {path} has no DIEAREA")
    return die, partitions


def read_size(path):
    with open(path) as file:
        match = re.search(r"MACRO cpe_part.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S)
    if not match:
        sys.exit(f"congestion_map: FAIL {path} has no size for cpe_part")
    return float(match.group(1)), float(match.group(2))


def read_report(path):
    edges = []
    congestion = None
    with open(path) as file:
        for line in file:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if congestion is None:
                    sys.exit(f"congestion_map: FAIL a box in {path} has no congestion before it")
                edges.append((congestion, *[float(value) for value in match.groups()]))
                congestion = None
    return edges


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Read the outline, the partitions and the congested edges
    print(f"congestion_map: reading {args.def_file}")
    die, partitions = read_def(args.def_file)
    part_width, part_height = read_size(args.part_lef)
    edges = read_report(args.report)
    total = sum(edge[0] for edge in edges)
    print(f"congestion_map: {len(edges)} congested gcell edges, {total} tracks over capacity")

    # Paint the die, the partitions and each congested gcell
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[row + x] = colour

    for name, x, y, orient in partitions:
        wide, tall = (part_height, part_width) if orient in ("E", "W", "FE", "FW") else (part_width, part_height)
        fill(x, y, x + wide, y + tall, PARTITION)
    for congestion, x0, y0, x1, y1 in edges:
        colour = [level[1] for level in LEVELS if congestion >= level[0]][-1]
        fill(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5, colour)
    fill(die[0], die[1], die[2], die[1] + 0.5, OUTLINE)
    fill(die[0], die[3] - 0.5, die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0] + 0.5, die[3], OUTLINE)
    fill(die[2] - 0.5, die[1], die[2], die[3], OUTLINE)
    write_png(args.png, pixels, width, height)
    print(f"congestion_map: wrote {args.png}, {width} x {height} pixels, {len(partitions)} partitions")

    # List the congested edges by place
    for congestion, x0, y0, x1, y1 in sorted(edges, key=lambda edge: (edge[2], edge[1])):
        print(f"congestion_map: {congestion} track(s) over at ({x0:.1f}, {y0:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Congestion map of global routes"""

import argparse
import re
import struct
import sys
import zlib

DIE = (199.746, 278.100)
SCALE = 2.0
COLOURS = {1: (255, 200, 0), 2: (255, 120, 0), 3: (230, 0, 0)}
OUTLINE = (160, 160, 160)


def read_report(path):
    edges = []
    amount = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("comment:"):
                match = re.search(r"congestion:(-?\d+)", line)
                if not match:
                    raise ValueError(f"{path}: no congestion figure in: {line}")
                amount = int(match.group(1))
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or amount is None:
                    raise ValueError(f"{path}: unreadable line: {line}")
                edges.append((amount, numbers))
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the gcell edges over capacity of one or more congestion reports side by side.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    panel_width = int(DIE[0] * SCALE)
    panel_height = int(DIE[1] * SCALE)
    gap = 10
    width = len(args.reports) * panel_width + (len(args.reports) - 1) * gap
    pixels = bytearray([255]) * (width * panel_height * 3)

    def paint(x, y, colour):
        offset = (y * width + x) * 3
        pixels[offset:offset + 3] = bytes(colour)

    # Draw each report in a panel of its own, the die outline in grey
    for index, report in enumerate(args.reports):
        edges = read_report(report)
        left = index * (panel_width + gap)
        for x in range(panel_width):
            paint(left + x, 0, OUTLINE)
            paint(left + x, panel_height - 1, OUTLINE)
        for y in range(panel_height):
            paint(left, y, OUTLINE)
            paint(left + panel_width - 1, y, OUTLINE)
        counts = {}
        for amount, (x0, y0, x1, y1) in edges:
            level = max(1, min(3, amount))
            counts[level] = counts.get(level, 0) + 1
            for y in range(int(y0 * SCALE), max(int(y1 * SCALE), int(y0 * SCALE) + 1)):
                for x in range(int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)):
                    row = panel_height - 1 - y
                    if 0 <= row < panel_height and 0 <= x < panel_width:
                        paint(left + x, row, COLOURS[level])
        summary = ", ".join(f"{counts.get(level, 0)} edges at {level}{'+' if level == 3 else ''}" for level in (1, 2, 3))
        print(f"congestion map: {report}: {len(edges)} edges over capacity ({summary})")
    write_png(args.output, width, panel_height, pixels)
    print(f"congestion map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Draws a rail's drop map as a PNG from the node voltages of the sign-off drop analysis."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

# dark blue through green and yellow to red
COLOURS = [(20, 20, 90), (30, 90, 200), (40, 180, 160), (120, 210, 60), (240, 220, 40), (240, 120, 30), (200, 20, 20)]


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = int(position)
    high = min(low + 1, len(COLOURS) - 1)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[high]))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="RAIL.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--full-scale", type=float, default=3.6, help="drop in percent at the top colour")
    parser.add_argument("--spread", type=int, default=2, help="bins that each node's drop also colours, so that a single feed node shows")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    worst = {}
    width = height = 0.0
    nodes = 0
    with open(args.voltages, newline="") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"{args.voltages}: unreadable row {row}: {error}")
            drop = args.supply - volts if args.rail == "VDD" else volts
            key = (int(x / args.bin), int(y / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
            nodes += 1
    if not nodes:
        sys.exit(f"{args.voltages}: no nodes")

    columns = int(width / args.bin) + 1
    lines = int(height / args.bin) + 1
    shown = dict(worst)
    for (column, line), drop in worst.items():
        for dx in range(-args.spread, args.spread + 1):
            for dy in range(-args.spread, args.spread + 1):
                key = (column + dx, line + dy)
                if key not in worst and shown.get(key, -1.0) < drop:
                    shown[key] = drop
    background = (0, 0, 0)
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            drop = shown.get((column, line))
            pixel = background if drop is None else colour(100.0 * drop / args.supply / args.full_scale)
            row.extend([pixel] * args.scale)
        rows.extend([row] * args.scale)
    write_png(Path(args.output), columns * args.scale, lines * args.scale, rows)
    peak = max(worst.values())
    print(f"{args.rail}: {nodes} nodes in {columns} x {lines} bins of {args.bin} um, worst {1000 * peak:.1f} mV "
          f"({100 * peak / args.supply:.2f}%), full scale {args.full_scale}%")


if __name__ == "__main__":
    main()

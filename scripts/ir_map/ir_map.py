#!/usr/bin/env python3
"""Drop map of one supply net from signoff's ir/NET.voltage.csv, as a PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_points(path, net, volts):
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"IR MAP FAIL: unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise SystemExit(f"IR MAP FAIL: {path} line {number} has {len(row)} fields")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise SystemExit(f"IR MAP FAIL: {path} line {number} is not numeric")
            drop = volts - voltage if net == "power" else voltage
            points.append((x, y, drop, row[0]))
    if not points:
        raise SystemExit(f"IR MAP FAIL: no points in {path}")
    return points


# blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (40, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--net", choices=["power", "ground"], required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in red")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--pixels-per-bin", type=int, default=2)
    parser.add_argument("--mark", default=None, help="regular expression of instances drawn as 5 x 5 bins")
    args = parser.parse_args()

    points = read_points(args.voltage_csv, args.net, args.volts)
    width_um = max(p[0] for p in points)
    height_um = max(p[1] for p in points)
    columns = int(width_um / args.bin_um) + 1
    rows = int(height_um / args.bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    marked = re.compile(args.mark) if args.mark else None
    for x, y, drop, name in points:
        column, row = int(x / args.bin_um), int(y / args.bin_um)
        reach = 2 if marked and marked.search(name) else 0
        for r in range(max(row - reach, 0), min(row + reach, rows - 1) + 1):
            for c in range(max(column - reach, 0), min(column + reach, columns - 1) + 1):
                if grid[r][c] is None or drop > grid[r][c]:
                    grid[r][c] = drop

    scale = args.pixels_per_bin
    image = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = grid[row][column]
            rgb = (235, 235, 235) if value is None else colour(value * 1000 / args.scale_mv)
            line.extend(rgb * scale)
        image.extend([line] * scale)
    write_png(args.png, columns * scale, rows * scale, image)

    worst = max(points, key=lambda p: p[2])
    print(f"{args.voltage_csv}: worst drop {worst[2] * 1000:.2f} mV ({worst[2] / args.volts * 100:.3f}%) "
          f"at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}); red = {args.scale_mv} mV; {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Static drop map from a pin voltage file of OpenROAD's analyze_power_grid."""

import argparse
import csv
import math
import struct
import sys
import zlib


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: {path} is not a pin voltage file")
        for row in rows:
            voltage = float(row[5])
            drop = supply - voltage if net == "VDD" else voltage
            drops.append((float(row[3]), float(row[4]), drop))
    if not drops:
        sys.exit(f"drop_map: {path} holds no pins")
    return drops


def colour(fraction):
    # Blue through green and yellow to red at the limit, white beyond it
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (30, 60, 170)), (0.33, (40, 170, 80)), (0.66, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="drop in percent of the supply drawn red")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.net, args.supply)
    width = math.ceil(max(x for x, _, _ in drops) / args.bin) + 1
    height = math.ceil(max(y for _, y, _ in drops) / args.bin) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column, row = int(x / args.bin), int(y / args.bin)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit = args.limit / 100.0 * args.supply
    pixels = [[(0, 0, 0) if value is None else colour(value / limit) for value in worst[row]]
              for row in reversed(range(height))]
    write_png(args.picture, width, height, pixels)

    values = sorted(drop for _, _, drop in drops)
    x, y, peak = max(drops, key=lambda item: item[2])
    print(f"{args.net}: {len(values)} pins, worst {1000 * peak:.1f} mV ({100 * peak / args.supply:.2f} %) "
          f"at ({x:.1f}, {y:.1f}), median {1000 * values[len(values) // 2]:.1f} mV, "
          f"99th percentile {1000 * values[int(0.99 * (len(values) - 1))]:.1f} mV")


if __name__ == "__main__":
    main()

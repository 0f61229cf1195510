#!/usr/bin/env python3
"""Drop map of one supply net from sign-off's IR report, as a PNG.

Usage: flow/drop_map.py NET.voltage.csv VOLTS OUT.png [UM_PER_PIXEL]

Each pixel shows the worst drop of the nodes in it, from dark blue (none) to
red (the worst on the net); pixels without a node are black. The scale is
printed, since the picture has no legend.
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (0, 150, 200)), (0.6, (60, 200, 60)),
             (0.8, (240, 220, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    source, volts, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    step = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
    ground = "VSS" in source.split("/")[-1]
    nodes = []
    with open(source) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            nodes.append((float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        sys.exit(f"drop_map: no nodes in {source}")

    width = int(max(x for x, _, _ in nodes) / step) + 1
    height = int(max(y for _, y, _ in nodes) / step) + 1
    worst = max(drop for _, _, drop in nodes)
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in nodes:
        column, line = int(x / step), height - 1 - int(y / step)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    rows = []
    for line in grid:
        row = []
        for drop in line:
            row.extend((0, 0, 0) if drop is None else colour(drop / worst if worst > 0 else 0.0))
        rows.append(row)
    write_png(target, width, height, rows)
    print(f"drop_map: {source}: {len(nodes)} nodes, worst {1000 * worst:.2f} mV "
          f"({100 * worst / volts:.3f}% of {volts} V), {width} x {height} pixels of {step} um, red = worst")


if __name__ == "__main__":
    main()

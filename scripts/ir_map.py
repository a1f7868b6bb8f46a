#!/usr/bin/env python3
# ==============================================================================
# ir_map.py    PNG map of static IR drop from a voltage table
# ==============================================================================
"""Draw the static drop of one supply net as a PNG.

The input is the sign-off run's ir/NET.voltage.csv, one node a line with its
place and voltage. Each pixel shows the worst drop of the nodes inside it, on
a scale from blue (no drop) to red (the largest drop in the map).
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def column(header, names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    sys.exit(f"no column named {' or '.join(names)} in {header}")


def read_nodes(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        x_col = column(header, ["x location", "x_um", "x"])
        y_col = column(header, ["y location", "y_um", "y"])
        v_col = column(header, ["voltage_v", "voltage", "v"])
        points = []
        for row in rows:
            if not row:
                continue
            try:
                points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
            except (ValueError, IndexError):
                sys.exit(f"{path}: unreadable line {row}")
    if not points:
        sys.exit(f"{path}: no nodes")
    return np.array(points)


def colour(fraction):
    # Blue through green and yellow to red
    stops = np.array([[0, 0, 160], [0, 170, 255], [0, 200, 80], [255, 220, 0], [230, 0, 0]], dtype=float)
    position = fraction * (len(stops) - 1)
    low = np.clip(np.floor(position).astype(int), 0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
    args = parser.parse_args()

    nodes = read_nodes(args.voltage_csv)
    drop = nodes[:, 2] if args.ground else args.supply - nodes[:, 2]

    width = int(np.ceil(args.die[0] / args.pixel))
    height = int(np.ceil(args.die[1] / args.pixel))
    worst = np.full((height, width), np.nan)
    columns = np.clip((nodes[:, 0] / args.pixel).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - (nodes[:, 1] / args.pixel).astype(int), 0, height - 1)
    for row, col, value in zip(rows, columns, drop):
        if np.isnan(worst[row, col]) or value > worst[row, col]:
            worst[row, col] = value

    top = float(np.nanmax(worst))
    scale = worst / top if top > 0 else np.zeros_like(worst)
    pixels = colour(np.nan_to_num(scale, nan=0.0))
    pixels[np.isnan(worst)] = (255, 255, 255)
    write_png(args.png, pixels)
    print(f"{args.png}: {len(nodes)} nodes, worst drop {1000 * top:.2f} mV "
          f"({100 * top / args.supply:.2f}% of {args.supply} V)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""PNG map of the worst drop in each bin over all layers, from the drop estimate's maps."""

import argparse
import csv
import glob
import os
import struct
import zlib

SCALE = 8


def colour(fraction):
    # Blue through green and yellow to red, white over the limit
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("net")
    parser.add_argument("--out", required=True, help="the drop estimate's folder")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    worst = {}
    step = None
    paths = sorted(glob.glob(os.path.join(args.out, f"{args.net}.M*.csv")))
    if not paths:
        raise SystemExit(f"no drop maps of {args.net} in {args.out}")
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["value (mV)"] in ("", "nan"):
                    continue
                x0, y0, x1 = float(row["x0"]), float(row["y0"]), float(row["x1"])
                step = step or (x1 - x0)
                key = (int(round(x0 / step)), int(round(y0 / step)))
                worst[key] = max(worst.get(key, 0.0), float(row["value (mV)"]))

    columns = max(key[0] for key in worst) + 1
    lines = max(key[1] for key in worst) + 1
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = worst.get((column, line))
            rgb = colour(value / args.limit_mv) if value is not None else (0, 0, 0)
            row.extend(rgb * SCALE)
        rows.extend([row] * SCALE)
    write_png(args.png, rows)
    print(f"{args.png}: {columns} x {lines} bins of {step:g} um, worst {max(worst.values()):.1f} mV")


if __name__ == "__main__":
    main()

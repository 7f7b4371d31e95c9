#!/usr/bin/env python3
"""Draw the gcell map of a routing trial as a PNG and print its summary."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_map(path):
    used = {}
    capacity = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (int(row["column"]), int(row["row"]), row["direction"])
            used[key] = float(row["used"])
            capacity[key] = float(row["capacity"])
    if not used:
        sys.exit(f"{path}: no gcells")
    columns = max(key[0] for key in used) + 1
    rows = max(key[1] for key in used) + 1
    ratio = np.zeros((rows, columns, 2))
    for (column, row, direction), value in used.items():
        plane = 0 if direction == "H" else 1
        room = capacity[(column, row, direction)]
        ratio[row, column, plane] = value / room if room > 0 else (4.0 if value > 0 else 0.0)
    return ratio


# White up to 70% of capacity, yellow at 100%, dark red at 130% and above
def colour(load):
    low = np.clip((load - 0.7) / 0.3, 0.0, 1.0)
    high = np.clip((load - 1.0) / 0.3, 0.0, 1.0)
    red = 255 - 120 * high
    green = 255 - 30 * low - 225 * high
    blue = 255 * (1.0 - low)
    return np.stack([red, green, blue], axis=-1).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gcells", help="gcells.csv of a trial")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--bin", type=float, default=4.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=6, help="pixels a bin")
    args = parser.parse_args()

    ratio = read_map(args.gcells)
    load = ratio.max(axis=2)

    # Horizontal demand on the left, vertical on the right, north up
    gap = np.full((load.shape[0], 2), -1.0)
    both = np.concatenate([ratio[:, :, 0], gap, ratio[:, :, 1]], axis=1)[::-1]
    pixels = colour(both)
    pixels[both < 0] = (60, 60, 60)
    pixels = np.repeat(np.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    write_png(args.picture, pixels)

    over = load > 1.0
    print(f"bins {load.size}, over capacity {over.sum()} ({100.0 * over.mean():.1f}%), "
          f"worst {100.0 * load.max():.0f}%")
    for plane, name in ((0, "horizontal"), (1, "vertical")):
        print(f"{name}: over capacity {100.0 * (ratio[:, :, plane] > 1.0).mean():.1f}% of bins")
    columns = load.shape[1]
    band = args.bin * 10
    for start in range(0, columns, 10):
        part = load[:, start:start + 10]
        print(f"x {start * args.bin:5.0f}-{start * args.bin + band:5.0f} um: "
              f"over {100.0 * (part > 1.0).mean():5.1f}%, worst {100.0 * part.max():4.0f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_picture.py
# Picture of the IR drop map of both rails
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import struct
import sys
import zlib

BIN_UM = 1.0
GAP = 8
BAR_HEIGHT = 12

# Colour scale from no drop (dark blue) to the limit (red), through cyan,
# green and yellow. A drop over the limit is drawn in magenta, so that one
# hot cell does not wash out the rest of the map.
OVER_LIMIT = (230, 0, 230)
STOPS = [(0.0, (20, 20, 120)), (0.25, (0, 160, 220)), (0.5, (40, 200, 60)),
         (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]


def colour(share):
    if share > 1.0:
        return OVER_LIMIT
    share = max(share, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, nominal):
    drops = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            drops.append((x, y, abs(float(row["Voltage"]) - nominal)))
    if not drops:
        raise ValueError(f"{path} holds no voltages")
    return drops


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with VDD.csv and VSS.csv from the grid analysis")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in percent of the supply")
    arguments = parser.parse_args()

    try:
        rails = {"VDD": read_drops(os.path.join(arguments.folder, "VDD.csv"), arguments.supply),
                 "VSS": read_drops(os.path.join(arguments.folder, "VSS.csv"), 0.0)}
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK ir_picture ERROR {error}")
        return 2

    # Each panel shows the worst drop in each square micron, VDD on the left
    # and VSS on the right, on one scale up to the limit, with the scale as a
    # bar below.
    limit = arguments.supply * arguments.limit_pct / 100.0
    over = sum(1 for points in rails.values() for _, _, drop in points if drop > limit)
    width_um = max(x for points in rails.values() for x, _, _ in points)
    height_um = max(y for points in rails.values() for _, y, _ in points)
    panel_width = int(width_um / BIN_UM) + 1
    panel_height = int(height_um / BIN_UM) + 1
    width = 2 * panel_width + GAP
    height = panel_height + GAP + BAR_HEIGHT
    background = (255, 255, 255)
    pixels = [[background] * width for _ in range(height)]

    for panel, name in enumerate(("VDD", "VSS")):
        worst = {}
        for x, y, drop in rails[name]:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
        left = panel * (panel_width + GAP)
        for (column, row), drop in worst.items():
            pixels[panel_height - 1 - row][left + column] = colour(drop / limit)

    for column in range(width):
        rgb = colour(column / (width - 1))
        for row in range(panel_height + GAP, height):
            pixels[row][column] = rgb

    # Black ticks on the bar at every whole percent of the supply
    ticks = int(arguments.limit_pct + 1e-9)
    for tick in range(ticks + 1):
        column = min(width - 1, round((width - 1) * tick / arguments.limit_pct))
        for row in range(panel_height + GAP, panel_height + GAP + BAR_HEIGHT // 2):
            pixels[row][column] = (0, 0, 0)

    write_png(arguments.picture, width, height, pixels)
    print(f"NOTE {arguments.picture}: VDD left, VSS right, {BIN_UM:g} um a pixel, colour bar from 0 "
          f"to the limit of {1000.0 * limit:.2f} mV ({arguments.limit_pct:g}% of {arguments.supply:g} V) "
          f"with a tick at every 1%, magenta over it ({over} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

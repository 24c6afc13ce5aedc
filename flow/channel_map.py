#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import channels, macro_rects, read_floorplan  # noqa: E402

LAYERS = ["met1", "met2", "met3", "met4"]
VERTICAL = {"met2", "met4"}


def read_usage(path):
    tiles = {layer: [] for layer in LAYERS}
    with open(path) as handle:
        next(handle)
        for line in handle:
            layer, x0, y0, x1, y1, capacity, usage = line.split("\t")
            tiles[layer].append((float(x0), float(y0), float(x1), float(y1), int(capacity), int(usage)))
    return tiles


def inside(tile, box):
    x = (tile[0] + tile[2]) / 2.0
    y = (tile[1] + tile[3]) / 2.0
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def region_rows(tiles, regions):
    rows = []
    for name, box in regions:
        row = [name]
        for layer in LAYERS:
            chosen = [tile for tile in tiles[layer] if inside(tile, box)]
            capacity = sum(tile[4] for tile in chosen)
            usage = sum(tile[5] for tile in chosen)
            over = sum(1 for tile in chosen if tile[5] > tile[4])
            row.append(f"{100.0 * usage / capacity:.0f}% ({over})" if capacity else "-")
        rows.append(row)
    return rows


def mouth_rows(tiles, plan, regions):
    # Track budget across the mouth of each gap: the tile row on the band side of the gap, vertical layers.
    rows = []
    for name, box in regions:
        if "gap" not in name:
            continue
        if name.startswith("north"):
            edge = (box[0], plan["band_y1"], box[2], plan["band_y1"] + 6.9)
        else:
            edge = (box[0], plan["band_y0"] - 6.9, box[2], plan["band_y0"])
        capacity = 0
        usage = 0
        for layer in VERTICAL:
            chosen = [tile for tile in tiles[layer] if inside(tile, edge)]
            capacity += sum(tile[4] for tile in chosen)
            usage += sum(tile[5] for tile in chosen)
        rows.append([name, str(capacity), str(usage), f"{100.0 * usage / capacity:.0f}%" if capacity else "-"])
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def colour(ratio):
    # Grey over macros, green below half, through yellow to red at full, magenta past 120%.
    if ratio < 0:
        return (90, 90, 90)
    if ratio > 1.2:
        return (220, 0, 220)
    if ratio > 1.0:
        return (230, 0, 0)
    if ratio < 0.5:
        return (0, int(120 + 200 * ratio), 0)
    share = (ratio - 0.5) / 0.5
    return (int(255 * share), int(220 - 120 * share), 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(tiles, macros, path, scale=2, margin=8):
    xs = sorted({tile[0] for tile in tiles["met1"]})
    ys = sorted({tile[1] for tile in tiles["met1"]})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: i for i, y in enumerate(ys)}
    panel_w = len(xs) * scale
    panel_h = len(ys) * scale
    image = numpy.full((2 * panel_h + 3 * margin, 2 * panel_w + 3 * margin, 3), 255, dtype=numpy.int32)
    for number, layer in enumerate(LAYERS):
        left = margin + (number % 2) * (panel_w + margin)
        top = margin + (number // 2) * (panel_h + margin)
        for x0, y0, _x1, _y1, capacity, usage in tiles[layer]:
            ratio = usage / capacity if capacity else -1.0
            if any(inside((x0, y0, _x1, _y1), macro) for macro in macros):
                ratio = -1.0
            column = left + x_index[x0] * scale
            row = top + (len(ys) - 1 - y_index[y0]) * scale
            image[row:row + scale, column:column + scale] = colour(ratio)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage")
    parser.add_argument("floorplan")
    parser.add_argument("--table", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    plan = read_floorplan(args.floorplan)
    tiles = read_usage(args.usage)
    regions = channels(plan)

    text = ["Usage of global routing tiles in the macro channels, as a share of their capacity, with the",
            "number of tiles over capacity in brackets. The picture shows met1 and met2 above, met3 and",
            "met4 below, with the macros in grey.", "",
            table(["channel"] + LAYERS, region_rows(tiles, regions)), "",
            "Vertical tracks (met2 and met4) across the band side of each gap.", "",
            table(["gap", "tracks", "used", "share"], mouth_rows(tiles, plan, regions)), ""]
    with open(args.table, "w") as handle:
        handle.write("\n".join(text))
    picture(tiles, macro_rects(plan), args.png)
    print("\n".join(text))


if __name__ == "__main__":
    main()

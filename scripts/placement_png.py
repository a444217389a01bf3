#!/usr/bin/env python3
"""Draw a routed nextpnr JSON's placement as a small PNG, one colour a unit."""
import argparse
import importlib.util
import json
import os
import re
import struct
import sys
import zlib

# instance names of the top level, with the unit each one is
UNITS = [
    (r"\.mac\.|^ports\[\d\]\.mac", (230, 120, 40)),
    (r"\.parser\.", (60, 140, 220)),
    (r"\.connections\.", (40, 180, 120)),
    (r"^capsules\.", (200, 60, 160)),
    (r"^router\.", (150, 90, 200)),
    (r"^link\.", (220, 200, 40)),
    (r"\.builder\.", (220, 60, 60)),
    (r"\.scheduler\.", (120, 200, 230)),
    (r"^sdram\.", (140, 100, 60)),
    (r"^registers\.|^management", (200, 200, 200)),
    (r"^clocks\.", (255, 255, 255)),
]
OTHER = (90, 90, 90)
BACKGROUND = (16, 16, 24)
OUTLINE = (250, 250, 250)
CORRIDOR = (120, 230, 120)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def colour(name):
    name = re.sub(r"^(core|shell)\.", "", name)
    for pattern, rgb in UNITS:
        if re.search(pattern, name):
            return rgb
    return OTHER


def floorplan_rectangles():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    return [(area, OUTLINE) for _, area, _ in floorplan.LINK_SIDES]


def draw_outline(pixels, rectangle, rgb, scale):
    x0, y0, x1, y1 = rectangle
    left, top, right, bottom = x0 * scale, y0 * scale, (x1 + 1) * scale - 1, (y1 + 1) * scale - 1
    for x in range(left, right + 1):
        pixels[top][x] = pixels[bottom][x] = rgb
    for y in range(top, bottom + 1):
        pixels[y][left] = pixels[y][right] = rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--floorplan", action="store_true", help="outline the link side areas of flow/floorplan.py")
    args = parser.parse_args()
    with open(args.routed) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"placement_png: expected one top module, found {len(modules)}")
        return 1
    cells = next(iter(modules.values()))["cells"]

    placed = {}
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        placed.setdefault((x, y), []).append(colour(name))
    if not placed:
        print("placement_png: no placed cells (NEXTPNR_BEL) in the JSON")
        return 1

    if args.floorplan:
        # the regions are drawn on the whole LFE5U-85F grid
        width, height = max(width, 127), max(height, 96)
    scale = args.scale
    pixels = [[BACKGROUND] * (width * scale) for _ in range(height * scale)]
    for (x, y), colours in placed.items():
        rgb = max(set(colours), key=colours.count)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = rgb
    if args.floorplan:
        for rectangle, rgb in floorplan_rectangles():
            draw_outline(pixels, rectangle, rgb, scale)
    write_png(args.png, width * scale, height * scale, pixels)
    print(f"placement_png: {len(cells)} cells, {len(placed)} tiles, {width}x{height} grid -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

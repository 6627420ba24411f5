#!/usr/bin/env python3
import argparse
import re

import numpy as np

from ir_map import write_png
from spare_map import sizes_of

BACKGROUND = (0, 0, 0)
CELL = (40, 48, 64)
REGISTER = (60, 90, 140)
SPARE = (30, 110, 30)
USED = (80, 255, 80)
LAYERS = {"M2": (230, 60, 60), "M3": (80, 140, 255), "M4": (240, 220, 40), "M5": (255, 60, 220)}
VIA = (255, 255, 255)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the layout's eco_spares.txt")
    parser.add_argument("--nets", required=True, help="the layout's eco_nets.txt")
    parser.add_argument("--margin-um", type=float, default=12.0)
    parser.add_argument("--pixels-per-um", type=float, default=24.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = sizes_of(arguments.lef)
    used = {line.split()[0] for line in open(arguments.spares).read().splitlines()[1:]}
    touched = set(open(arguments.nets).read().split())
    with open(arguments.def_path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
        if master not in sizes:
            raise SystemExit(f"eco_map: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        cells.append((name, master, int(x) / units, int(y) / units, w, h))
    spots = [c for c in cells if c[0] in used]
    if len(spots) != len(used):
        raise SystemExit("eco_map: a used spare is not in the layout")
    x0 = min(c[2] for c in spots) - arguments.margin_um
    y0 = min(c[3] for c in spots) - arguments.margin_um
    x1 = max(c[2] + c[4] for c in spots) + arguments.margin_um
    y1 = max(c[3] + c[5] for c in spots) + arguments.margin_um
    scale = arguments.pixels_per_um
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixel(x, y):
        return height - 1 - int((y - y0) * scale), int((x - x0) * scale)

    def fill(xa, ya, xb, yb, colour):
        top, left = pixel(min(xa, xb), max(ya, yb))
        bottom, right = pixel(max(xa, xb), min(ya, yb))
        top, bottom = max(min(top, bottom), 0), min(max(top, bottom) + 1, height)
        left, right = max(min(left, right), 0), min(max(left, right) + 1, width)
        if top < bottom and left < right:
            image[top:bottom, left:right] = colour

    # CELLS
    for name, master, x, y, w, h in cells:
        if x + w < x0 or x > x1 or y + h < y0 or y > y1 or master.startswith(("TAP", "FILL", "DECAP")):
            continue
        if name in used:
            colour = USED
        elif name.startswith("spare_"):
            colour = SPARE
        elif master.startswith(("DFF", "SDF")):
            colour = REGISTER
        else:
            colour = CELL
        fill(x + 0.02, y + 0.02, x + w - 0.02, y + h - 0.02, colour)

    for name, master, x, y, w, h in spots:
        for xa, ya, xb, yb in ((x - 0.3, y - 0.3, x + w + 0.3, y - 0.25), (x - 0.3, y + h + 0.25, x + w + 0.3, y + h + 0.3),
                               (x - 0.3, y - 0.3, x - 0.25, y + h + 0.3), (x + w + 0.25, y - 0.3, x + w + 0.3, y + h + 0.3)):
            fill(xa, ya, xb, yb, VIA)

    # WIRES OF THE TOUCHED NETS
    section = text[text.index("\nNETS "):text.index("END NETS")]
    segments = 0
    for block in re.split(r"\n\s*- ", section)[1:]:
        if block.split()[0].replace("\\", "") not in touched:
            continue
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+([^\n]*)", block):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest)
            coordinates = []
            for x, y in points[:2]:
                px = coordinates[-1][0] if x == "*" else int(x) / units
                py = coordinates[-1][1] if y == "*" else int(y) / units
                coordinates.append((px, py))
            half = 0.5 / scale * 2
            if "VIA" in rest and coordinates:
                px, py = coordinates[0]
                fill(px - 0.04, py - 0.04, px + 0.04, py + 0.04, VIA)
            elif len(coordinates) == 2 and layer in LAYERS and "RECT" not in rest:
                (xa, ya), (xb, yb) = coordinates
                fill(xa - half, ya - half, xb + half, yb + half, LAYERS[layer])
                segments += 1
    write_png(arguments.output, image)
    print(f"window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {len(used)} used spares, "
          f"{segments} wire segments of {len(touched)} nets")


if __name__ == "__main__":
    main()

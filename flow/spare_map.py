#!/usr/bin/env python3
import argparse
import re

import numpy as np

from ir_map import draw_text, write_png

BACKGROUND = (0, 0, 0)
MACRO = (70, 70, 80)
CELL = (40, 48, 64)
REGISTER = (60, 90, 140)
SPARE = (80, 255, 80)
SPARE_FLOP = (255, 60, 200)
FRAME = (255, 255, 255)


def sizes_of(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixels-per-um", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = sizes_of(arguments.lef)
    with open(arguments.def_path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    scale = arguments.pixels_per_um
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(x1, y1, x2, y2):
        left, right = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
        top, bottom = height - max(int(y1 * scale) + 1, int(y2 * scale)), height - int(y1 * scale)
        return max(top, 0), min(bottom, height), max(left, 0), min(right, width)

    # CELLS
    groups = {}
    spares = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
        if master not in sizes:
            raise SystemExit(f"spare_map: no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x1, y1 = int(x) / units, int(y) / units
        top, bottom, left, right = box(x1, y1, x1 + w, y1 + h)
        if name.startswith("spare_"):
            spares.append((name, top, bottom, left, right))
            group = name.split("_")[1]
            groups.setdefault(group, []).append((x1, y1, x1 + w, y1 + h))
        elif h > 1.0:
            image[top:bottom, left:right] = MACRO
        elif master.startswith(("DFF", "SDF")):
            image[top:bottom, left:right] = REGISTER
        elif not master.startswith(("TAP", "FILL", "DECAP")):
            image[top:bottom, left:right] = CELL
    if not spares:
        raise SystemExit("spare_map: the layout holds no spare cell")
    for name, top, bottom, left, right in spares:
        image[top:bottom, left:right] = SPARE_FLOP if "_dff_" in name else SPARE

    # GROUPS
    glyph = max(1, int(round(scale / 4)))
    for group, boxes in sorted(groups.items()):
        x1 = min(b[0] for b in boxes) - 1.0
        y1 = min(b[1] for b in boxes) - 1.0
        x2 = max(b[2] for b in boxes) + 1.0
        y2 = max(b[3] for b in boxes) + 1.0
        top, bottom, left, right = box(x1, y1, x2, y2)
        image[top, left:right] = FRAME
        image[bottom - 1, left:right] = FRAME
        image[top:bottom, left] = FRAME
        image[top:bottom, right - 1] = FRAME
        label_x = min(max(left, 0), width - 6 * glyph * len(group) - 1)
        label_y = max(top - 9 * glyph, 0)
        draw_text(image, group, label_x, label_y, glyph, FRAME)

    write_png(arguments.output, image)
    print(f"{len(spares)} spare cells in {len(groups)} groups drawn to {arguments.output}")


if __name__ == "__main__":
    main()

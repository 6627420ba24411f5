#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

import numpy as np

# FONT
# Five by seven glyphs for the labels, one string of rows a glyph.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "t": "01000 01000 11100 01000 01000 01001 00110",
}


def draw_text(image, text, x, y, scale, colour):
    for character in text:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def colour_of(drop, limit):
    """Blue at no drop, through green and yellow, to red at the limit; magenta beyond it."""
    if drop > limit:
        return (255, 0, 255)
    share = max(drop, 0.0) / limit
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 80)), (0.7, (240, 220, 40)), (1.0, (230, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_drops(path, supply, grounded):
    drops = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if grounded else supply - volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--scale", type=float, default=2.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    limit = arguments.supply * arguments.limit_pct / 100.0
    with open(arguments.macros, newline="") as stream:
        rows = list(csv.DictReader(stream))
    die = next(row for row in rows if row["instance"] == "die")
    macros = [row for row in rows if row["instance"] != "die"]
    die_width = float(die["x2"])
    die_height = float(die["y2"])

    # LAYOUT
    # Two panels, VDD drop and VSS rise, over a colour bar from 0 to the limit.
    scale = arguments.scale
    margin = 12
    panel_width = int(die_width * scale)
    panel_height = int(die_height * scale)
    label_height = 30
    bar_height = 70
    width = 2 * panel_width + 3 * margin
    height = panel_height + label_height + bar_height + 2 * margin
    image = np.full((height, width, 3), 24, dtype=np.uint8)

    for panel, (name, path, grounded) in enumerate([("VDD", arguments.vdd, False), ("VSS", arguments.vss, True)]):
        left = margin + panel * (panel_width + margin)
        top = margin + label_height
        image[top:top + panel_height, left:left + panel_width] = (60, 60, 60)
        drops = read_drops(path, arguments.supply, grounded)
        worst = {}
        for instance, _, _, drop in drops:
            worst[instance] = max(worst.get(instance, 0.0), drop)

        def pixel(x, y):
            return left + int(x * scale), top + panel_height - int(y * scale)

        for macro in macros:
            x1, y2 = pixel(float(macro["x1"]), float(macro["y1"]))
            x2, y1 = pixel(float(macro["x2"]), float(macro["y2"]))
            image[y1:y2, x1:x2] = colour_of(worst.get(macro["instance"], 0.0), limit)
            image[y1:y2, x1] = image[y1:y2, x2 - 1] = (0, 0, 0)
            image[y1, x1:x2] = image[y2 - 1, x1:x2] = (0, 0, 0)
        names = {macro["instance"] for macro in macros}
        for instance, x, y, drop in sorted(drops, key=lambda entry: entry[3]):
            if instance in names:
                continue
            column, row = pixel(x, y)
            image[max(row - 1, top):row + 2, max(column - 1, left):column + 2] = colour_of(drop, limit)

        peak = max(drop for _, _, _, drop in drops)
        draw_text(image, f"{name} {peak * 1000:.1f} mV", left, margin, 3, (230, 230, 230))

    # COLOUR BAR
    bar_top = margin + label_height + panel_height + 12
    bar_left = margin
    bar_width = width - 2 * margin
    for column in range(bar_width):
        image[bar_top:bar_top + 20, bar_left + column] = colour_of(limit * column / (bar_width - 1), limit)
    draw_text(image, "0", bar_left, bar_top + 28, 3, (230, 230, 230))
    end_label = f"{limit * 1000:.1f} mV"
    draw_text(image, end_label, bar_left + bar_width - 18 * len(end_label), bar_top + 28, 3, (230, 230, 230))

    write_png(arguments.output, image)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("damaged")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--layer", required=True, help="name of the layer that gains a shape")
    args = parser.parse_args()

    text = open(args.layer_map).read()
    numbers = [(int(m.group(1)), int(m.group(2))) for m in
               re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+" + re.escape(args.layer) + r"\s+\S+\s*</name>", text)]
    if not numbers:
        sys.exit(f"damage_gds: the layer map has no layer {args.layer}")

    # One short wire in the middle of the top cell
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    box = top.bbox()
    x, y = box.center().x, box.center().y
    index = layout.layer(db.LayerInfo(*numbers[0]))
    top.shapes(index).insert(db.Box(x, y, x + int(0.024 / layout.dbu), y + int(2.0 / layout.dbu)))
    layout.write(args.damaged)
    print(f"expect FAIL masks on {args.layer} ({numbers[0][0]}/{numbers[0][1]})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--allowed", nargs="+", required=True, help="names of the layers that may change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    changed = []
    with open(args.output, "w") as report:
        report.write("layer datatype name shapes_before shapes_after xor_polygons xor_area_um2\n")
        for key in keys:
            regions = []
            for layout in layouts:
                index = layout.find_layer(db.LayerInfo(*key))
                if index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            difference = regions[0] ^ regions[1]
            count = difference.count()
            area = difference.area() * layouts[0].dbu ** 2
            name = names.get(key, "unnamed")
            report.write(f"{key[0]} {key[1]} {name.replace(' ', '_')} {regions[0].count()} {regions[1].count()} "
                         f"{count} {area:.4f}\n")
            if count:
                changed.append((name, f"{name} ({key[0]}/{key[1]}): {count} polygons, {area:.3f} um2"))
    print(f"{len(keys)} layers compared, {len(changed)} changed")
    for _, line in changed:
        print("  " + line)
    outside = [name for name, _ in changed if name.split()[0] not in args.allowed]
    if outside:
        print(f"FAIL masks: changed outside {' '.join(args.allowed)}: {', '.join(outside)}")
        sys.exit(1)
    print(f"PASS masks: every changed layer is one of {' '.join(args.allowed)}")


if __name__ == "__main__":
    main()

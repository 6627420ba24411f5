#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys


def path_lines(report, label):
    """The data lines of one labelled path: (increment ps, pin)."""
    section = report.split(f"=== {label}\n", 1)
    if len(section) < 2:
        sys.exit(f"no path for {label}")
    body = section[1].split("\n=== ", 1)[0]
    if "data arrival time" not in body:
        sys.exit(f"no timed path for {label}")
    lines = []
    for line in body.split("data arrival time")[0].splitlines():
        match = re.match(r"\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)", line)
        if match:
            lines.append((float(match.group(1)), match.group(3)))
    return lines


def increment(lines, pin):
    for delay, name in lines:
        if name == pin:
            return delay
    return None


def model_ps(distance, drive_kohm, wire_r, wire_c, input_ff):
    return 2 * drive_kohm * wire_c * distance + 2 * wire_r * distance * (wire_c * distance / 2 + input_ff)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json")
    parser.add_argument("--spares", required=True, help="the layout's eco_spares.txt")
    parser.add_argument("--eco", required=True, help="path report of the ECO")
    parser.add_argument("--release", help="path report of the release")
    parser.add_argument("--release-through", help="write the release's through list and stop")
    parser.add_argument("--model", required=True, help="the reach model's line: drive kOhm, wire kOhm/um, fF/um, input fF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    drive, wire_r, wire_c, input_ff = (float(x) for x in args.model.split())
    eco = open(args.eco).read()
    spares = [line.split() for line in open(args.spares).read().splitlines()[1:]]
    patch = json.load(open(args.patch))
    old_driver = {item["net"]: item["driver"] for item in patch["rectified"]}
    if args.release_through:
        with open(args.release_through, "w") as handle:
            for spare, kind, group, x, y, output, farthest, farthest_pin in spares:
                lines = max((path_lines(eco, label) for label in
                             re.findall(rf"^=== ({re.escape(spare)}/\S+)$", eco, re.M)), key=len)
                names = [name for _, name in lines]
                after = names[names.index(f"{spare}/Y") + 1]
                handle.write(f"{spare}/release {old_driver[output]} {after}\n")
        return
    release = open(args.release).read()
    rows = []
    for spare, kind, group, x, y, output, farthest, farthest_pin in spares:
        distance = float(farthest)
        worst_in = 0.0
        lines_y = None
        for label in re.findall(rf"^=== ({re.escape(spare)}/\S+)$", eco, re.M):
            lines = path_lines(eco, label)
            pin = label
            wire = increment(lines, pin)
            if wire is not None:
                worst_in = max(worst_in, wire)
            if lines_y is None or len(lines) > len(lines_y):
                lines_y = lines
        names = [name for _, name in lines_y]
        after = names[names.index(f"{spare}/Y") + 1]
        wire_out = increment(lines_y, after)
        old = path_lines(release, f"{spare}/release")
        wire_old = increment(old, after)
        measured = worst_in + wire_out - (wire_old or 0.0)
        rows.append({"spare": spare, "group": group, "output": output, "distance_um": distance,
                     "wire_in_ps": worst_in, "wire_out_ps": wire_out, "wire_out_release_ps": wire_old,
                     "measured_ps": round(measured, 2),
                     "model_ps": round(model_ps(distance, drive, wire_r, wire_c, input_ff), 2),
                     "model_wire_ps": round(model_ps(distance, 0.0, wire_r, wire_c, input_ff), 2)})
    with open(args.output, "w") as handle:
        json.dump(rows, handle, indent=1)
    print("spare group distance_um wire_in_ps wire_out_ps release_out_ps measured_wire_ps model_wire_ps model_ps")
    for row in rows:
        print(f"{row['spare']} {row['group']} {row['distance_um']:.1f} {row['wire_in_ps']:.1f} "
              f"{row['wire_out_ps']:.1f} {row['wire_out_release_ps'] or 0:.1f} {row['measured_ps']:.1f} "
              f"{row['model_wire_ps']:.1f} {row['model_ps']:.1f}")


if __name__ == "__main__":
    main()

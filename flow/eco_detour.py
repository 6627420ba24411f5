#!/usr/bin/env python3

import argparse
import json
import re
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
    sys.exit(f"pin {pin} is not on the path")


def following(lines, pin):
    names = [name for _, name in lines]
    if pin not in names or names.index(pin) + 1 >= len(names):
        sys.exit(f"no pin follows {pin} on the path")
    return names[names.index(pin) + 1]


def model_terms(distance, drive_kohm, wire_r, wire_c, input_ff):
    drive = 2 * drive_kohm * wire_c * distance
    wire = 2 * wire_r * distance * (wire_c * distance / 2 + input_ff)
    return drive, wire


def used_spares(spares_path, patch):
    """Each used spare with its gate: the output it drives and its inputs."""
    gates = {gate["output"]: gate for item in patch.get("decodes", []) + patch["rectified"] for gate in item["gates"]}
    rectified = {item["net"]: item for item in patch["rectified"]}
    spares = []
    for line in open(spares_path).read().splitlines()[1:]:
        spare, kind, group, _, _, output, farthest, _ = line.split()
        gate = gates[output]
        pins = [pin for pin, net in gate["inputs"].items() if net != "1'b0"]
        item = rectified.get(output)
        spares.append({"spare": spare, "kind": kind, "group": group, "output": output, "distance_um": float(farthest),
                       "pins": pins, "inputs": gate["inputs"], "rectified": item})
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json")
    parser.add_argument("--spares", required=True, help="the layout's eco_spares.txt")
    parser.add_argument("--eco-through", help="write the ECO's through list and stop")
    parser.add_argument("--eco", help="path report of the ECO")
    parser.add_argument("--release-through", help="write the release's through list and stop")
    parser.add_argument("--strip-spef", nargs=2, metavar=("IN", "OUT"),
                        help="write the ECO's SPEF without the wires of the spares' output nets and stop")
    parser.add_argument("--no-wire", help="path report of the ECO without the spares' output wires")
    parser.add_argument("--release", help="path report of the release")
    parser.add_argument("--model", help="the reach model's line: drive kOhm, wire kOhm/um, fF/um, input fF")
    parser.add_argument("--output")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    spares = used_spares(args.spares, patch)
    detoured = [s for s in spares if s["rectified"]]

    # THROUGH LISTS
    # Every input of every used spare, and for a spare that took over a net
    # of the release, the path from the old driver through the spare.
    if args.eco_through:
        with open(args.eco_through, "w") as handle:
            for spare in spares:
                for pin in spare["pins"]:
                    handle.write(f"{spare['spare']}/{pin} {spare['spare']}/{pin} {spare['spare']}/Y\n")
            for spare in detoured:
                handle.write(f"{spare['spare']}/old {spare['rectified']['driver']} {spare['spare']}/Y\n")
        return
    eco = open(args.eco).read()
    if args.release_through:
        with open(args.release_through, "w") as handle:
            for spare in detoured:
                after = following(path_lines(eco, f"{spare['spare']}/old"), f"{spare['spare']}/Y")
                handle.write(f"{spare['spare']}/release {spare['rectified']['driver']} {after}\n")
        return
    if args.strip_spef:
        source, target = args.strip_spef
        stripped = {spare["output"] for spare in detoured}
        text = open(source).read()
        names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text.split("*PORTS")[0], re.M))
        kept = []
        for block in re.split(r"(?=^\*D_NET )", text, flags=re.M):
            match = re.match(r"\*D_NET\s+(\S+)", block)
            if match:
                net = match.group(1)
                net = names.get(net.lstrip("*"), net) if net.startswith("*") else net
                if net.replace("\\", "") in stripped:
                    continue
            kept.append(block)
        found = len(text.split("*D_NET ")) - len("".join(kept).split("*D_NET "))
        if found != len(stripped):
            sys.exit(f"stripped {found} of the {len(stripped)} spare output nets from the SPEF")
        with open(target, "w") as handle:
            handle.write("".join(kept))
        return

    # TABLE
    release = open(args.release).read()
    no_wire = open(args.no_wire).read()
    drive_kohm, wire_r, wire_c, input_ff = (float(x) for x in args.model.split())
    rows = []
    for spare in detoured:
        name = spare["spare"]
        lines = path_lines(eco, f"{name}/old")
        driver = spare["rectified"]["driver"]
        into = following(lines, driver)
        after = following(lines, f"{name}/Y")
        old = path_lines(release, f"{name}/release")
        bare = path_lines(no_wire, f"{name}/old")
        driver_increase = increment(lines, driver) - increment(old, driver)
        spare_wire = increment(lines, f"{name}/Y") - increment(bare, f"{name}/Y")
        wire = increment(lines, into) + increment(lines, after) - increment(old, after)
        drive_model, wire_model = model_terms(spare["distance_um"], drive_kohm, wire_r, wire_c, input_ff)
        rows.append({"spare": name, "group": spare["group"], "output": spare["output"],
                     "distance_um": spare["distance_um"], "driver_increase_ps": round(driver_increase, 2),
                     "spare_wire_load_ps": round(spare_wire, 2), "drive_ps": round(driver_increase + spare_wire, 2),
                     "drive_model_ps": round(drive_model, 2), "wire_ps": round(wire, 2),
                     "wire_model_ps": round(wire_model, 2)})
    with open(args.output, "w") as handle:
        json.dump(rows, handle, indent=1)
    print("spare group distance_um driver_increase_ps spare_wire_load_ps drive_ps drive_model_ps wire_ps wire_model_ps")
    for row in rows:
        print(f"{row['spare']} {row['group']} {row['distance_um']:.1f} {row['driver_increase_ps']:.1f} "
              f"{row['spare_wire_load_ps']:.1f} {row['drive_ps']:.1f} {row['drive_model_ps']:.1f} "
              f"{row['wire_ps']:.1f} {row['wire_model_ps']:.1f}")


if __name__ == "__main__":
    main()

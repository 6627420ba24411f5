#!/usr/bin/env python3

import argparse
import re
import sys


def slacks(path):
    """{(mode, corner, check, group): slack ps} from the reports of flow/eco_slack.tcl."""
    table = {}
    key = None
    group = None
    for line in open(path).read().splitlines():
        header = re.match(r"=== (\w+) (\w+) (max|min)$", line)
        if header:
            key = header.groups()
            continue
        named = re.match(r"(max|min)_delay/(setup|hold) group (.+)$", line.strip())
        if named:
            group = named.group(3).strip()
            continue
        ended = re.search(r"\s(-?[0-9.]+) \((MET|VIOLATED)\)$", line)
        if ended and key and group:
            table[key + (group,)] = float(ended.group(1))
            group = None
    if not table:
        sys.exit(f"no slack found in {path}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs="+", required=True, help="reports of the release, one a mode")
    parser.add_argument("--eco", nargs="+", required=True, help="reports of the ECO, one a mode")
    parser.add_argument("--within-ps", type=float, default=1.0, help="allowed change of the core clock's slack")
    args = parser.parse_args()

    release, eco = {}, {}
    for path in args.release:
        release.update(slacks(path))
    for path in args.eco:
        eco.update(slacks(path))
    if set(release) != set(eco):
        sys.exit(f"the two layouts report different groups: {sorted(set(release) ^ set(eco))}")

    print("mode corner check group release_ps eco_ps change_ps")
    moved = []
    for key in sorted(release):
        mode, corner, check, group = key
        change = eco[key] - release[key]
        print(f"{mode} {corner} {'setup' if check == 'max' else 'hold'} {group.replace(' ', '_')} "
              f"{release[key]:.1f} {eco[key]:.1f} {change:+.1f}")
        if group == "core_clk" and abs(change) > args.within_ps:
            moved.append(f"{mode} {corner} {check} {change:+.1f} ps")
    if moved:
        print(f"core_clk slack moved by more than {args.within_ps} ps: {', '.join(moved)}")
    else:
        print(f"core_clk slack within {args.within_ps} ps of the release at every mode and corner")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import hashlib
import json
import sys


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--eco", required=True, help="build folder of the ECO top")
    parser.add_argument("--release", required=True, help="build folder of the release top")
    parser.add_argument("--layout", action="append", default=[], help="a layout file that the verdict must have read")
    args = parser.parse_args()

    # The ECO top ships only on a pass under the release bars, for the
    # layout files that are there now.
    reasons = []
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = None
        reasons.append(f"no readable sign-off report ({error})")
    if report is not None:
        if report.get("verdict") != "PASS":
            reasons.append(f"its verdict is {report.get('verdict')}")
        if report.get("release") is not True:
            reasons.append("it was not run under the release bars")
        if report.get("not_run"):
            reasons.append(f"checks were not run: {' '.join(report['not_run'])}")
        inputs = report.get("inputs", {})
        for path in args.layout:
            try:
                now = sha256(path)
            except OSError:
                reasons.append(f"{path} is missing")
                continue
            if inputs.get(path) != now:
                reasons.append(f"it did not read the {path} that is there now")

    if reasons:
        print(f"shipping top: release top from {args.release}, because the ECO's sign-off "
              f"({args.report}) does not stand: {'; '.join(reasons)}", file=sys.stderr)
        print(args.release)
    else:
        print(f"shipping top: ECO top from {args.eco}, signed off under the release bars", file=sys.stderr)
        print(args.eco)


if __name__ == "__main__":
    main()

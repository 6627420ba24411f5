#!/usr/bin/env python3
"""Detour delay of a spare cell against its distance, and the reach within a budget."""
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unterminated cell %s" % cell)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def tables(block, kind):
    """Each (index_1, index_2, rows) of the named table in the block."""
    found = []
    for match in re.finditer(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S):
        body = match.group(1)
        index_1 = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", body).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", body).group(1))
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
        found.append((index_1, index_2, rows))
    return found


def drive_resistance(block, slew):
    """kOhm: delay slope over load between the 5.76 and 11.52 fF columns."""
    slopes = []
    for kind in ("cell_rise", "cell_fall"):
        for index_1, index_2, rows in tables(block, kind):
            row = rows[min(range(len(index_1)), key=lambda i: abs(index_1[i] - slew))]
            low = min(range(len(index_2)), key=lambda i: abs(index_2[i] - 5.76))
            high = min(range(len(index_2)), key=lambda i: abs(index_2[i] - 11.52))
            slopes.append((row[high] - row[low]) / (index_2[high] - index_2[low]))
    if not slopes:
        raise ValueError("no delay tables")
    return sum(slopes) / len(slopes)


def input_capacitance(block):
    caps = [float(value) for value in re.findall(r"\bcapacitance\s*:\s*([0-9.]+)", block)]
    if not caps:
        raise ValueError("no pin capacitance")
    return max(caps)


def wire_rc(setrc):
    text = open(setrc).read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise ValueError("no set_wire_rc -signal line in %s" % setrc)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--driver", required=True, help="the X1 gate taken for both drivers")
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--budget-pct", type=float, required=True)
    parser.add_argument("--slew-ps", type=float, default=40.0)
    args = parser.parse_args()

    block = None
    for path in args.liberty:
        block = cell_block(read_text(path), args.driver)
        if block:
            break
    if block is None:
        sys.exit("FAIL %s is in none of the Liberty files" % args.driver)
    r_drive = drive_resistance(block, args.slew_ps)
    c_in = input_capacitance(block)
    r_wire, c_wire = wire_rc(args.setrc)
    budget = args.period_ps * args.budget_pct / 100.0

    def added(d):
        return 2 * r_drive * c_wire * d + 2 * r_wire * d * (c_wire * d / 2 + c_in)

    low, high = 0.0, 1000.0
    for _ in range(60):
        middle = (low + high) / 2
        if added(middle) <= budget:
            low = middle
        else:
            high = middle
    print("driver %s: drive %.2f kOhm at %.0f ps slew, largest input pin %.3f fF"
          % (args.driver, r_drive, args.slew_ps, c_in))
    print("signal wire: %.4f kOhm/um, %.4f fF/um" % (r_wire, c_wire))
    print("budget: %.1f%% of %.1f ps = %.1f ps" % (args.budget_pct, args.period_ps, budget))
    for d in (5, 10, 15, 20, 25, 30, 40):
        print("  d = %2d um: %.1f ps" % (d, added(d)))
    print("reach: %.1f um (t = %.1f ps)" % (low, added(low)))


if __name__ == "__main__":
    main()

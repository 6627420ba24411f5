#!/usr/bin/env python3
"""Sites for spare-cell groups, picked greedily by register density from a placed DEF."""
import argparse
import collections
import re
import sys

import numpy

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--radius", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--skip", action="append", default=[], help="a clock domain to leave out")
    parser.add_argument("--prefix", default="g")
    parser.add_argument("--first", type=int, default=1, help="number of the first new site")
    parser.add_argument("--keep", action="store_true",
                        help="take the groups already placed in the DEF as sites, and add sites for the rest")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    masters, places = {}, {}
    for s in statements(text, "COMPONENTS"):
        parts = s.split()
        masters[parts[1]] = parts[2]
        m = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", s)
        if m:
            places[parts[1]] = (int(m.group(1)) / dbu, int(m.group(2)) / dbu)

    net_of = {}      # (inst, pin) -> net
    driver = {}      # net -> (inst, pin) of its driving output
    port_net = {}    # net -> port
    for s in statements(text, "NETS"):
        name = s.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", s):
            if inst == "PIN":
                port_net[name] = pin
                continue
            net_of[(inst, pin)] = name
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                driver[name] = (inst, pin)

    def domain(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_net:
                return port_net[net]
            source = driver.get(net)
            if source is None:
                return None
            cell = masters[source[0]]
            if REPEATER.match(cell):
                net = net_of.get((source[0], "A"))
            elif GATE.match(cell):
                net = net_of.get((source[0], "CLK"))
            else:
                return None
        return None

    flops = collections.defaultdict(list)
    unknown = 0
    for inst, cell in masters.items():
        if FLOP.match(cell) and inst in places and not inst.startswith("spare_"):
            clock = domain(inst)
            if clock is None:
                unknown += 1
                continue
            flops[clock].append((inst, places[inst]))
    if unknown:
        print("# %d flops with no clock port found" % unknown, file=sys.stderr)

    radius = args.radius
    cells = numpy.array([places[i] for i, c in masters.items()
                         if i in places and not c.startswith(("fake", "tca_", "TAP", "FILL", "DECAP"))])
    kept = collections.defaultdict(list)
    if args.keep:
        for inst, place in places.items():
            if inst.startswith("spare_") and "_dff_" in inst:
                kept[(inst.split("_")[1], domain(inst))].append(place)
    number = args.first - 1
    for clock in sorted(flops):
        if clock in args.skip:
            continue
        names = [name for name, _ in flops[clock]]
        points = numpy.array([place for _, place in flops[clock]])
        # candidates within reach of at least one register of the domain
        near = numpy.zeros(len(cells), dtype=bool)
        for start in range(0, len(points), 256):
            chunk = points[start:start + 256]
            d = numpy.abs(cells[:, None, 0] - chunk[None, :, 0]) + numpy.abs(cells[:, None, 1] - chunk[None, :, 1])
            near |= (d <= radius).any(axis=1)
        candidates = cells[near]
        cover = (numpy.abs(candidates[:, None, 0] - points[None, :, 0])
                 + numpy.abs(candidates[:, None, 1] - points[None, :, 1])) <= radius
        left = numpy.ones(len(points), dtype=bool)
        for (group, group_clock), group_places in kept.items():
            if group_clock == clock:
                x, y = numpy.mean(numpy.array(group_places), axis=0)
                left &= numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) > radius
        while left.any():
            gain = (cover & left[None, :]).sum(axis=1)
            best = int(gain.argmax())
            covered = cover[best] & left
            x, y = candidates[best]
            units = collections.Counter(names[j].split(".")[0].split("\\[")[0]
                                        for j in numpy.nonzero(covered)[0])
            number += 1
            print("{%s%02d %s %.2f %.2f}   ;# %d registers, beside %s"
                  % (args.prefix, number, clock, x, y, int(covered.sum()), units.most_common(1)[0][0]))
            left &= ~covered

if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import collections
import re
import sys


def routed_nets(path):
    """{net: set of (layer, shape)} from the NETS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        shapes = set()
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+([^\n]*?)(?=\n|$)", block):
            layer, rest = match.group(1), match.group(2).strip().rstrip(";").strip()
            via = re.search(r"\b(VIA\w+)\b", rest)
            if via:
                shapes.add((via_layer(via.group(1)), rest))
            shapes.add((layer, rest)) if not via else None
        nets[name] = shapes
    return nets


def via_layer(name):
    cut = re.match(r"VIA(\d)(\d)", name)
    return f"V{cut.group(1)}" if cut else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--touched", required=True, help="nets that the patch rewired, one a line")
    parser.add_argument("--layers", nargs="+", required=True, help="the layers that the drop may change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = routed_nets(args.start)
    eco = routed_nets(args.eco)
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    changed = sorted(n for n in set(start) | set(eco) if start.get(n, set()) != eco.get(n, set()))
    layers = collections.Counter()
    other_layers = collections.Counter()
    with open(args.output, "w") as report:
        report.write("net touched layers_changed\n")
        for net in changed:
            difference = start.get(net, set()) ^ eco.get(net, set())
            names = sorted({layer for layer, _ in difference})
            key = net.replace("\\", "")
            is_touched = key in touched
            for layer in names:
                (layers if is_touched else other_layers)[layer] += 1
            report.write(f"{key} {'yes' if is_touched else 'no'} {','.join(names)}\n")
    untouched = [n for n in changed if n.replace("\\", "") not in touched]
    print(f"nets rerouted: {len(changed)}, of which the patch touched {len(changed) - len(untouched)}")
    print("layers of the touched nets: " + " ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    print("nets the router moved that the patch did not touch: " + (" ".join(untouched) or "none"))
    if other_layers:
        print("their layers: " + " ".join(f"{k} {v}" for k, v in sorted(other_layers.items())))
    outside = sorted((set(layers) | set(other_layers)) - set(args.layers))
    if untouched or outside:
        print(f"FAIL layers: {len(untouched)} nets changed that the patch did not touch, "
              f"changes on layers outside the drop: {' '.join(outside) or 'none'}")
        sys.exit(1)
    print(f"PASS layers: every change is on a touched net and on {' '.join(args.layers)}")


if __name__ == "__main__":
    main()

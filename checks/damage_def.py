#!/usr/bin/env python3
import argparse
import re
import sys

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}


class Def:
    def __init__(self, text):
        self.lines = text.split("\n")
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.die = [int(value) for value in die.groups()]

    def section(self, name):
        start = self.lines.index(next(line for line in self.lines if line.startswith(name + " ")))
        end = self.lines.index("END " + name, start)
        return start + 1, end

    def statements(self, name):
        """Index ranges of the statements of a section, each from '-' to ';'."""
        start, end = self.section(name)
        first = None
        for index in range(start, end):
            if self.lines[index].lstrip().startswith("- "):
                first = index
            if first is not None and self.lines[index].rstrip().endswith(";"):
                yield first, index + 1
                first = None

    def find(self, name, pattern):
        for first, last in self.statements(name):
            text = "\n".join(self.lines[first:last])
            if re.search(pattern, text):
                return first, last, text
        raise SystemExit(f"damage_def: no statement in {name} matches {pattern}")

    def replace(self, first, last, text):
        self.lines[first:last] = text.split("\n")

    def text(self):
        return "\n".join(self.lines)


def escaped(name):
    return re.escape(name.replace("[", "\\[").replace("]", "\\]"))


# DAMAGES
def flip_macro(design, instance):
    first, last, text = design.find("COMPONENTS", rf"^\s*- {escaped(instance)} ")
    match = re.search(r"\) (\w+) ;", text)
    design.replace(first, last, text[:match.start(1)] + FLIPPED[match.group(1)] + text[match.end(1):])
    return ["macro"]


def shift_macro(design, instance, dx, dy):
    first, last, text = design.find("COMPONENTS", rf"^\s*- {escaped(instance)} ")
    match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
    x = int(match.group(1)) + round(float(dx) * 1000)
    y = int(match.group(2)) + round(float(dy) * 1000)
    design.replace(first, last, text[:match.start()] + f"( {x} {y} )" + text[match.end():])
    return ["macro"]


def extra_macro(design, master):
    start, end = design.section("COMPONENTS")
    x, y = (design.die[0] + design.die[2]) // 2, (design.die[1] + design.die[3]) // 2
    design.lines.insert(end, f"    - extra_macro {master} + FIXED ( {x} {y} ) N ;")
    count = int(design.lines[start - 1].split()[1])
    design.lines[start - 1] = f"COMPONENTS {count + 1} ;"
    return ["macro_count"]


def move_pin(design, pin):
    first, last, text = design.find("PINS", rf"^\s*- {re.escape(pin)} \+ NET")
    rectangle = re.search(r"LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    y = design.die[3] - int(rectangle.group(4))
    x = (design.die[0] + design.die[2]) // 2
    text = re.sub(r"PLACED \( -?\d+ -?\d+ \)", f"PLACED ( {x} {y} )", text)
    design.replace(first, last, text)
    return ["pin_sides"]


def pin_layer(design, pin, layer):
    first, last, text = design.find("PINS", rf"^\s*- {re.escape(pin)} \+ NET")
    design.replace(first, last, re.sub(r"LAYER \w+", f"LAYER {layer}", text))
    return ["pin_layers"]


def cut_chain(design, index):
    """Drops the SI connection of the index-th net that links one flop's QN to the next SI."""
    links = []
    for first, last in design.statements("NETS"):
        text = "\n".join(design.lines[first:last])
        if " QN )" in text and " SI )" in text:
            links.append((first, last, text))
    first, last, text = links[index % len(links)]
    match = re.search(r" \( \S+ SI \)", text)
    design.replace(first, last, text[:match.start()] + text[match.end():])
    return ["scan chain", "scan_flops"]


def move_clock(design, index):
    """Moves the clock pin of one flop onto the scan_en input."""
    clocked = [(first, last) for first, last in design.statements("NETS")
               if re.search(r" \( \S+\$_DFF\w* CLK \)", "\n".join(design.lines[first:last]))]
    first, last = clocked[index % len(clocked)]
    text = "\n".join(design.lines[first:last])
    match = re.search(r" \( \S+ CLK \)", text)
    design.replace(first, last, text[:match.start()] + text[match.end():])
    first, last, scan_enable = design.find("NETS", r"\( PIN scan_en \)")
    design.replace(first, last, scan_enable.replace("( PIN scan_en )", "( PIN scan_en )" + match.group(0), 1))
    return ["scan chain"]


def end_on_synchroniser(design, chain):
    """Renames the flop before scan_out[chain] to the name of a synchroniser's first stage."""
    _, _, text = design.find("NETS", rf"\( PIN scan_out\[{chain}\] \)")
    driver = re.search(r"\( (\S+) Y \)", text).group(1)
    _, _, text = design.find("NETS", rf"\( {re.escape(driver)} A \)")
    flop = re.search(r"\( (\S+) QN \)", text).group(1)
    pattern = re.compile(rf"(?<=[ (]){re.escape(flop)}(?= )")
    design.lines = [pattern.sub("u_reset_sync.u_sync.meta", line) for line in design.lines]
    return ["scan chain"]


def intrude(design, instance):
    """Moves the first standard cell to the corner of a macro, inside its halo."""
    _, _, macro = design.find("COMPONENTS", rf"^\s*- {escaped(instance)} ")
    x, y = (int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \)", macro).groups())
    first, last, text = design.find("COMPONENTS", r"\+ PLACED \(")
    design.replace(first, last, re.sub(r"PLACED \( -?\d+ -?\d+ \)", f"PLACED ( {x - 500} {y} )", text))
    return ["halos"]


def routed_wire(design, layer):
    first, last, text = design.find("NETS", r"\( PIN \w+\[0\] \).*USE SIGNAL")
    x, y = (design.die[0] + design.die[2]) // 2, (design.die[1] + design.die[3]) // 2
    wire = f"\n      + ROUTED {layer} ( {x} {y} ) ( {x} {y + 2000} )"
    design.replace(first, last, text[:text.rindex(";")].rstrip() + wire + " ;")
    return ["signal_wires"]


def supply_wire(design, layer):
    first, last, text = design.find("SPECIALNETS", r"^\s*- VDD ")
    x, y = (design.die[0] + design.die[2]) // 2, (design.die[1] + design.die[3]) // 2
    wire = f"\n      NEW {layer} 200 + SHAPE STRIPE ( {x} {y} ) ( {x} {y + 2000} )"
    design.replace(first, last, text[:text.rindex(";")].rstrip() + wire + " ;")
    return ["supply_wires"]


def short_row(design):
    index = next(index for index, line in enumerate(design.lines) if line.startswith("ROW "))
    design.lines[index] = re.sub(r" DO \d+ BY", " DO 100 BY", design.lines[index])
    return ["rows"]


def remove_group(design, group, plan):
    """Drops a spare group: its cells, their pins on every net, and its tie nets."""
    prefix = f"spare_{group}_"
    removed = set()
    start, _ = design.section("COMPONENTS")
    for first, last in reversed(list(design.statements("COMPONENTS"))):
        name = design.lines[first].split()[1]
        if name.startswith(prefix):
            removed.add(name)
            del design.lines[first:last]
    if not removed:
        raise SystemExit(f"damage_def: no cell of spare group {group}")
    count = int(design.lines[start - 1].split()[1])
    design.lines[start - 1] = f"COMPONENTS {count - len(removed)} ;"

    start, _ = design.section("NETS")
    dropped = 0
    pin = re.compile(rf" \( {re.escape(prefix)}\S+ \S+ \)")
    for first, last in reversed(list(design.statements("NETS"))):
        if design.lines[first].split()[1].startswith(prefix + "tie_"):
            del design.lines[first:last]
            dropped += 1
        else:
            design.lines[first:last] = [pin.sub("", line) for line in design.lines[first:last]]
    count = int(design.lines[start - 1].split()[1])
    design.lines[start - 1] = f"NETS {count - dropped} ;"

    expected = ["spare groups"]
    if group_needed(design, plan):
        expected.append("spare reach")
    return expected


def group_needed(design, plan):
    """Whether some register is now beyond the reach of every spare of a kind.

    Placement origins stand in for cell centres and every spare serves every
    clock, so a register counts only when it misses by more than the margin."""
    with open(plan) as handle:
        reach = float(re.search(r"^set ::spare_reach_um (\S+)", handle.read(), re.M).group(1))
    margin = 2.0
    places = {}
    for first, last in design.statements("COMPONENTS"):
        text = " ".join(design.lines[first:last])
        match = re.search(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        if match:
            places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    start, end = design.section("NETS")
    nets = "\n".join(design.lines[start:end])
    gates = set(re.findall(r"\( (\S+) GCLK \)", nets))
    registers = {name for name in re.findall(r"\( (\S+) CLK \)", nets)
                 if name not in gates and not name.startswith("spare_")}
    spares = {}
    for name, place in places.items():
        match = re.match(r"spare_[^_]+_(\w+)_\d+$", name)
        if match and match.group(1) != "tie":
            spares.setdefault(match.group(1), []).append(place)
    for name in registers:
        x, y = places[name]
        for sites in spares.values():
            if min(abs(x - sx) + abs(y - sy) for sx, sy in sites) > reach + margin:
                return True
    return False


def swap_spare(design, instance, master):
    first, last, text = design.find("COMPONENTS", rf"^\s*- {escaped(instance)} ")
    design.replace(first, last, re.sub(rf"^(\s*- {escaped(instance)} )\S+", rf"\g<1>{master}", text))
    return ["spare groups"]


def tap_spare(design, instance, pin):
    """Moves one input of a spare from its tie net onto the scan_en net."""
    first, last, text = design.find("NETS", rf"\( {escaped(instance)} {re.escape(pin)} \)")
    connection = f" ( {instance} {pin} )"
    design.replace(first, last, text.replace(connection, "", 1))
    first, last, scan_enable = design.find("NETS", r"\( PIN scan_en \)")
    design.replace(first, last, scan_enable.replace("( PIN scan_en )", "( PIN scan_en )" + connection, 1))
    return ["spare ties", "spare isolation"]


def wire_spare(design, instance, pin, net):
    """Moves one input of a spare from its tie net onto a functional net."""
    first, last, text = design.find("NETS", rf"\( {escaped(instance)} {re.escape(pin)} \)")
    connection = f" ( {instance} {pin} )"
    design.replace(first, last, text.replace(connection, "", 1))
    head = f"- {net} "
    first, last, target = design.find("NETS", re.escape(head))
    design.replace(first, last, target.replace(head, head + connection.strip() + " ", 1))
    return ["spare ties", "spare isolation"]


def net_wire(design, net, layer):
    """Adds a wire on a layer to a routed net, as a reroute of it could."""
    first, last, text = design.find("NETS", rf"^\s*- {escaped(net)} ")
    match = re.search(r"\( (-?\d+) (-?\d+) \)", text[text.index("ROUTED"):])
    x, y = int(match.group(1)), int(match.group(2))
    wire = f"\n      NEW {layer} ( {x} {y} ) ( {x} {y + 2000} )"
    design.replace(first, last, text[:text.rindex(";")].rstrip() + wire + " ;")
    return ["layers"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("damaged")
    parser.add_argument("--flip", metavar="INSTANCE", help="mirror a macro")
    parser.add_argument("--move-pin", metavar="PIN", help="move a pin to the middle of the north edge")
    parser.add_argument("--cut-chain", metavar="INDEX", type=int, help="drop the SI connection of one link")
    parser.add_argument("--shift-macro", nargs=3, action="append", default=[], metavar=("INSTANCE", "DX", "DY"),
                        help="move a macro by DX and DY um")
    parser.add_argument("--extra-macro", metavar="MASTER", help="add a macro in the middle of the die")
    parser.add_argument("--pin-layer", nargs=2, metavar=("PIN", "LAYER"), help="put a pin on another layer")
    parser.add_argument("--move-clock", metavar="INDEX", type=int, help="clock one flop from scan_en")
    parser.add_argument("--sync-end", metavar="CHAIN", type=int, help="rename the last flop of a chain")
    parser.add_argument("--intrude", metavar="MACRO", help="move a standard cell into the halo of a macro")
    parser.add_argument("--wire", metavar="LAYER", help="add a signal wire on a layer")
    parser.add_argument("--supply-wire", metavar="LAYER", help="add a supply wire on a layer")
    parser.add_argument("--short-row", action="store_true", help="cut the first row to 100 sites")
    parser.add_argument("--remove-group", metavar="GROUP", help="drop a spare group with its ties and tie nets")
    parser.add_argument("--swap-spare", nargs=2, metavar=("INSTANCE", "MASTER"), help="give a spare another master")
    parser.add_argument("--tap-spare", nargs=2, metavar=("INSTANCE", "PIN"), help="put a spare's input on scan_en")
    parser.add_argument("--wire-spare", nargs=3, metavar=("INSTANCE", "PIN", "NET"),
                        help="put a spare's input on a functional net")
    parser.add_argument("--net-wire", nargs=2, metavar=("NET", "LAYER"), help="add a wire on a layer to a net")
    parser.add_argument("--plan", default="flow/spares_plan.tcl", help="the spare plan, for the reach")
    options = parser.parse_args()

    with open(options.source) as handle:
        design = Def(handle.read())

    expected = []
    if options.flip:
        expected += flip_macro(design, options.flip)
    for instance, dx, dy in options.shift_macro:
        expected += shift_macro(design, instance, dx, dy)
    if options.extra_macro:
        expected += extra_macro(design, options.extra_macro)
    if options.move_pin:
        expected += move_pin(design, options.move_pin)
    if options.pin_layer:
        expected += pin_layer(design, *options.pin_layer)
    if options.cut_chain is not None:
        expected += cut_chain(design, options.cut_chain)
    if options.move_clock is not None:
        expected += move_clock(design, options.move_clock)
    if options.sync_end is not None:
        expected += end_on_synchroniser(design, options.sync_end)
    if options.intrude:
        expected += intrude(design, options.intrude)
    if options.wire:
        expected += routed_wire(design, options.wire)
    if options.supply_wire:
        expected += supply_wire(design, options.supply_wire)
    if options.short_row:
        expected += short_row(design)
    if options.remove_group:
        expected += remove_group(design, options.remove_group, options.plan)
    if options.swap_spare:
        expected += swap_spare(design, *options.swap_spare)
    if options.tap_spare:
        expected += tap_spare(design, *options.tap_spare)
    if options.wire_spare:
        expected += wire_spare(design, *options.wire_spare)
    if options.net_wire:
        expected += net_wire(design, *options.net_wire)
    if not expected:
        sys.exit("damage_def: no damage asked for")

    with open(options.damaged, "w") as handle:
        handle.write(design.text())
    for name in dict.fromkeys(expected):
        print(f"expect FAIL {name}")


if __name__ == "__main__":
    main()

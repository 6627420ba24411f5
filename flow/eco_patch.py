#!/usr/bin/env python3

import argparse
import ast
import gzip
import hashlib
import json
import re
import subprocess
import sys

PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1


# LIBERTY FUNCTIONS
def read_liberty(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: expression}, "leaf": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "leaf": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", tail)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("pin (")[0])
                    cell["outputs"][pin_name] = function.group(1) if function else None
            cells[name] = cell
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return expression


# NETLIST READING
def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def split_connections(text):
    """Yield (pin, [nets]) from the body of an instance."""
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        expression = text[open_paren + 1:index].strip()
        position = index + 1
        if expression.startswith("{"):
            nets = [n.strip() for n in expression.strip("{} ").split(",")]
        elif expression:
            nets = [expression]
        else:
            nets = []
        yield pin, nets


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net.replace(" ", "")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})}; bus pins get [index] from the MSB down."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.find(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, nets in split_connections(connections):
            if len(nets) == 1:
                pins[pin] = normal_net(nets[0])
            else:
                width = len(nets)
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = normal_net(net)
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def random_vector(key):
    """The same leaf gets the same random patterns in every netlist."""
    seed = hashlib.sha256(key.encode()).digest()
    blocks = []
    counter = 0
    while len(blocks) * 32 < PATTERN_BITS // 8:
        blocks.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(blocks)[:PATTERN_BITS // 8], "little")


class Netlist:
    """A netlist evaluated on random patterns at its registers, macros and ports."""

    def __init__(self, path, library, directions):
        self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.values = {}
        self.compiled = {}

    def is_output(self, cell, pin):
        if cell in self.library:
            return pin in self.library[cell]["outputs"]
        cell_pins = DIRECTIONS.get(cell, {})
        return cell_pins.get(pin, cell_pins.get(pin.split("[")[0], "INPUT")) == "OUTPUT"

    def is_leaf(self, instance):
        cell = self.instances[instance][0]
        return cell not in self.library or self.library[cell]["leaf"]

    def leaf_key(self, net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("const", int(net[-1], 16))
        if net not in self.driver:
            return ("port", net)
        instance, pin = self.driver[net]
        cell = self.instances[instance][0]
        if self.is_leaf(instance):
            return ("leaf", f"{instance}/{pin}")
        function = self.library[cell]["outputs"][pin]
        if function in ("0", "1"):
            return ("const", int(function))
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                if key[0] == "const":
                    self.values[top] = MASK if key[1] else 0
                else:
                    self.values[top] = random_vector(key[1])
                stack.pop()
                continue
            instance, pin = self.driver[top]
            cell, pins = self.instances[instance]
            inputs = {p: pins[p] for p in self.library[cell]["inputs"] if p in pins}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.setdefault((cell, pin), compile(
                python_expression(self.library[cell]["outputs"][pin]), cell, "eval"))
            environment = {p: self.values[n] for p, n in inputs.items()}
            environment["MASK"] = MASK
            self.values[top] = eval(code, {}, environment) & MASK
            stack.pop()
        return self.values[net]



# PROOF
# Random patterns only propose a cut: a rare condition (one address of the
# register map, say) looks constant on them. Each cut is proved by an SMT
# solver before the patch takes it.
def smt_expression(node, environment):
    if isinstance(node, ast.Expression):
        return smt_expression(node.body, environment)
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_expression(node.operand, environment)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_expression(node.left, environment)} {smt_expression(node.right, environment)})"
    if isinstance(node, ast.Name):
        return "true" if node.id == "MASK" else environment[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    raise ValueError(ast.dump(node))


def cone_definitions(netlist, net, prefix, leaves, lines, named):
    """SMT definitions of a net's cone down to its leaves; returns the net's term."""
    stack = [net]
    while stack:
        top = stack[-1]
        if (prefix, top) in named:
            stack.pop()
            continue
        key = netlist.leaf_key(top)
        if key is not None:
            if key[0] == "const":
                named[(prefix, top)] = "true" if key[1] else "false"
            else:
                named[(prefix, top)] = leaves.setdefault(key[1], f"leaf{len(leaves)}")
            stack.pop()
            continue
        instance, pin = netlist.driver[top]
        cell, pins = netlist.instances[instance]
        inputs = {p: pins[p] for p in netlist.library[cell]["inputs"] if p in pins}
        missing = [n for n in inputs.values() if (prefix, n) not in named]
        if missing:
            stack.extend(missing)
            continue
        environment = {p: named[(prefix, n)] for p, n in inputs.items()}
        tree = ast.parse(python_expression(netlist.library[cell]["outputs"][pin]), mode="eval")
        term = f"{prefix}{len(named)}"
        lines.append(f"(define-fun {term} () Bool {smt_expression(tree, environment)})")
        named[(prefix, top)] = term
        stack.pop()
    return named[(prefix, net)]


PROOFS = {"run": 0, "equal": 0}


def prove_equal(first, first_net, second, second_net):
    """True when the solver shows that the two nets never differ."""
    leaves = {}
    lines = []
    named = {}
    first_term = cone_definitions(first, first_net, "a", leaves, lines, named)
    second_term = cone_definitions(second, second_net, "b", leaves, lines, named) if second is not None else second_net
    declarations = [f"(declare-const {name} Bool)" for name in leaves.values()]
    script = "\n".join(declarations + lines + [f"(assert (not (= {first_term} {second_term})))", "(check-sat)"])
    PROOFS["run"] += 1
    result = subprocess.run(["z3", "-in", "-T:60"], input=script, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        sys.exit(f"the solver gave no answer for {first_net}: {answer} {result.stderr.strip()}")
    if answer == "unsat":
        PROOFS["equal"] += 1
    return answer == "unsat"


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and blocks")
    parser.add_argument("--scope", action="append", default=[], help="instance prefix of a patched module")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl lists, for the layout script")
    args = parser.parse_args()

    global DIRECTIONS
    DIRECTIONS = lef_directions(args.lef)
    library = read_liberty(args.liberty)
    new = Netlist(args.new, library, DIRECTIONS)
    routed = Netlist(args.routed, library, DIRECTIONS)

    # Changed registers: the same name with another next state. Patterns that
    # differ show a change; inside the patched modules an equal look is proved.
    registers = [name for name, (cell, pins) in new.instances.items()
                 if new.is_leaf(name) and "D" in pins and cell.startswith("DFF")]
    changed = []
    for name in sorted(registers):
        if name not in routed.instances:
            sys.exit(f"register {name} is not in the routed database; the patch would need a flip-flop")
        new_d = new.instances[name][1]["D"]
        routed_d = routed.instances[name][1]["D"]
        if new.value(new_d) != routed.value(routed_d):
            changed.append(name)
        elif name.startswith(tuple(args.scope)) and not prove_equal(new, new_d, routed, routed_d):
            changed.append(name)

    # Every function that a routed net already carries
    carried = {}
    for net in routed.driver:
        carried.setdefault(routed.value(net), []).append(net)
    for name, (cell, pins) in routed.instances.items():
        for net in pins.values():
            if net not in routed.driver and routed.leaf_key(net)[0] == "port":
                carried.setdefault(routed.value(net), []).append(net)

    # Of the nets along a buffer chain, the last one feeds the old logic and
    # carries its hold buffers, so it is tried first.
    def chain_depth(net):
        depth = 0
        while net in routed.driver:
            instance, pin = routed.driver[net]
            cell, pins = routed.instances[instance]
            if routed.is_leaf(instance):
                break
            inputs = [pins[p] for p in library[cell]["inputs"] if p in pins]
            if library[cell]["outputs"][pin] not in ("A", "(A)") or len(inputs) != 1:
                break
            depth += 1
            net = inputs[0]
        return depth

    # New cones, cut at nets that the routed database is proved to carry
    cells = {}
    order = []
    sources = {}

    def source(net):
        if net in sources:
            return sources[net]
        value = new.value(net)
        candidates = sorted(carried.get(value, []), key=lambda n: (-chain_depth(n), n))
        for candidate in candidates[:6]:
            if prove_equal(new, net, routed, candidate):
                sources[net] = {"net": candidate}
                return sources[net]
        if value in (0, MASK) and prove_equal(new, net, None, "true" if value else "false"):
            sources[net] = {"const": 1 if value else 0}
            return sources[net]
        key = new.leaf_key(net)
        if key is not None:
            sys.exit(f"no routed net carries {key}")
        instance, pin = new.driver[net]
        cell, pins = new.instances[instance]
        if instance not in cells:
            name = f"{args.prefix}{len(order)}"
            order.append(instance)
            cells[instance] = {"name": name, "master": cell, "outputs": {}, "synthesized_as": instance}
            cells[instance]["inputs"] = {p: source(pins[p]) for p in library[cell]["inputs"] if p in pins}
        outputs = cells[instance]["outputs"]
        outputs.setdefault(pin, f"{cells[instance]['name']}_{pin.lower()}")
        sources[net] = {"net": outputs[pin], "new": True}
        return sources[net]

    endpoints = []
    for name in changed:
        endpoints.append({"register": name, "pin": "D", "source": source(new.instances[name][1]["D"])})

    # The registers that each new cell feeds, to place it beside them
    feeds = {}
    by_net = {net: cell for cell in cells.values() for net in cell["outputs"].values()}

    def mark(net, register):
        cell = by_net.get(net)
        if cell is None or register in feeds.setdefault(cell["name"], []):
            return
        feeds[cell["name"]].append(register)
        for connection in cell["inputs"].values():
            if connection.get("new"):
                mark(connection["net"], register)

    for endpoint in endpoints:
        if endpoint["source"].get("new"):
            mark(endpoint["source"]["net"], endpoint["register"])
    for cell in cells.values():
        cell["feeds"] = feeds.get(cell["name"], [])

    patch = {"patterns": PATTERN_BITS, "proofs": PROOFS, "changed_registers": changed,
             "cells": [cells[i] for i in order], "endpoints": endpoints}
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    def braced(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/eco_patch.py from the patched RTL's synthesis\n")
        handle.write("set patch_cells {\n")
        for instance in order:
            cell = cells[instance]
            inputs = []
            for pin, connection in cell["inputs"].items():
                if "const" in connection:
                    sys.exit(f"{cell['name']}/{pin} needs a constant")
                inputs += [pin, connection["net"]]
            outputs = [item for pair in cell["outputs"].items() for item in pair]
            handle.write("  {" + " ".join([cell["name"], cell["master"], braced(outputs), braced(inputs),
                                           braced(cell["feeds"])]) + "}\n")
        handle.write("}\nset patch_endpoints {\n")
        for endpoint in endpoints:
            handle.write("  " + braced([endpoint["register"], endpoint["pin"], endpoint["source"]["net"]]) + "\n")
        handle.write("}\n")

    print(f"{len(changed)} changed registers, {len(order)} new cells, {PROOFS['run']} proofs run, {PROOFS['equal']} equal")
    for name in changed:
        print(f"  changed {name}")
    kinds = {}
    for instance in order:
        kinds[cells[instance]["master"]] = kinds.get(cells[instance]["master"], 0) + 1
    for master, count in sorted(kinds.items()):
        print(f"  {master} {count}")


DIRECTIONS = {}

if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import ast
import gzip
import hashlib
import itertools
import json
import re
import subprocess
import sys

import numpy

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


# PATTERNS
# Uniform patterns almost never address one register of the map, so the AHB
# leaves are drawn from the register map of twelve words. The address and the
# registered write word name a mapped word eight times in ten, a mapped word
# with one bit flipped one time in ten, so that every term of an address
# decode is seen to matter, and any word otherwise. A transfer is a valid
# word access most of the time. The same leaf gets the same pattern in both
# netlists.
def packed(bits):
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def bus_leaves(seed):
    generator = numpy.random.default_rng(seed)

    def words(count):
        mapped = generator.integers(0, count, PATTERN_BITS)
        near = mapped ^ (1 << generator.integers(0, 10, PATTERN_BITS))
        anywhere = generator.integers(0, 1024, PATTERN_BITS)
        draw = generator.random(PATTERN_BITS)
        return numpy.where(draw < 0.8, mapped, numpy.where(draw < 0.9, near, anywhere))

    def likely(probability):
        return generator.random(PATTERN_BITS) < probability

    leaves = {}
    address = words(12)
    written = words(12)
    size = numpy.where(likely(0.75), 2, generator.integers(0, 8, PATTERN_BITS))
    for bit in range(10):
        leaves[f"ahb_haddr[{bit + 2}]"] = packed((address >> bit) & 1)
        leaves[f"u_ahb_regs.write_word[{bit}]$_DFF_P_/QN"] = packed(1 - ((written >> bit) & 1))
    for bit in range(3):
        leaves[f"ahb_hsize[{bit}]"] = packed((size >> bit) & 1)
    leaves["u_ahb_regs.write_phase$_SDFF_PP0_/QN"] = packed(~likely(0.75))
    for port in ("ahb_hsel", "ahb_htrans[1]", "ahb_hready"):
        leaves[port] = packed(likely(0.85))
    leaves["hresetn"] = packed(likely(0.9))
    return leaves


BUS_LEAVES = {}


def random_vector(key):
    if key in BUS_LEAVES:
        return BUS_LEAVES[key]
    seed = hashlib.sha256(key.encode()).digest()
    blocks = []
    counter = 0
    while len(blocks) * 32 < PATTERN_BITS // 8:
        blocks.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(blocks)[:PATTERN_BITS // 8], "little")


class Netlist:
    """A netlist evaluated on patterns at its registers, macros and ports."""

    def __init__(self, path, library, directions):
        self.instances = read_netlist(path)
        self.library = library
        self.directions = directions
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def is_output(self, cell, pin):
        if cell in self.library:
            return pin in self.library[cell]["outputs"]
        cell_pins = self.directions.get(cell, {})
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

    def gate(self, net):
        """The driving cell's compiled function and its input nets."""
        instance, pin = self.driver[net]
        cell, pins = self.instances[instance]
        inputs = {p: pins[p] for p in self.library[cell]["inputs"] if p in pins}
        code = compile(python_expression(self.library[cell]["outputs"][pin]), cell, "eval")
        return code, inputs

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
            code, inputs = self.gate(top)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: self.values[n] for p, n in inputs.items()}
            environment["MASK"] = MASK
            self.values[top] = eval(code, {}, environment) & MASK
            stack.pop()
        return self.values[net]

    def fanout_order(self, net):
        """Combinational nets fed by net, in an order that evaluates each after its inputs."""
        seen = set()
        order = []

        def outputs_fed(current):
            for instance, _ in self.loads.get(current, []):
                if self.is_leaf(instance):
                    continue
                cell, pins = self.instances[instance]
                for pin in self.library[cell]["outputs"]:
                    if pins.get(pin):
                        yield pins[pin]

        stack = [(net, outputs_fed(net))]
        while stack:
            current, following = stack[-1]
            for output in following:
                if output not in seen:
                    seen.add(output)
                    stack.append((output, outputs_fed(output)))
                    break
            else:
                stack.pop()
                if current != net:
                    order.append(current)
        order.reverse()
        return order

    def forced(self, net, value, order):
        """Values of the nets in order with net forced to value."""
        values = {net: value}
        for top in order:
            code, inputs = self.gate(top)
            environment = {p: values[n] if n in values else self.value(n) for p, n in inputs.items()}
            environment["MASK"] = MASK
            values[top] = eval(code, {}, environment) & MASK
        return values


# PROOF
# Patterns only propose: each cut, each rectification and every register of
# the patched module is proved by an SMT solver before it is taken.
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


def cone_definitions(netlist, net, prefix, leaves, lines, named, substitute=None):
    """SMT definitions of a net's cone down to its leaves; returns the net's term.

    substitute maps a net of this netlist to a function that returns the term
    standing in for it."""
    substitute = substitute or {}
    stack = [net]
    while stack:
        top = stack[-1]
        if (prefix, top) in named:
            stack.pop()
            continue
        if top in substitute:
            named[(prefix, top)] = substitute[top]()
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


def solve(leaves, lines, pairs, what):
    declarations = [f"(declare-const {name} Bool)" for name in leaves.values()]
    differences = " ".join(f"(not (= {a} {b}))" for a, b in pairs)
    claim = f"(or {differences})" if len(pairs) > 1 else differences
    script = "\n".join(declarations + lines + [f"(assert {claim})", "(check-sat)"])
    PROOFS["run"] += 1
    result = subprocess.run(["z3", "-in", "-T:120"], input=script, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        sys.exit(f"the solver gave no answer for {what}: {answer} {result.stderr.strip()}")
    if answer == "unsat":
        PROOFS["equal"] += 1
    return answer == "unsat"


def prove_equal(first, first_net, second, second_net):
    """True when the solver shows that the two nets never differ."""
    leaves, lines, named = {}, [], {}
    first_term = cone_definitions(first, first_net, "a", leaves, lines, named)
    second_term = cone_definitions(second, second_net, "b", leaves, lines, named) if second is not None else second_net
    return solve(leaves, lines, [(first_term, second_term)], first_net)


# SPARE KINDS
# The patch is built of the kinds that the spare groups hold. A cone's
# function is taken over its cut nets and mapped anew, smallest first.
SPARE_KINDS = {
    "inv": (["A"], lambda a: ~a),
    "buf": (["A"], lambda a: a),
    "nand2": (["A", "B"], lambda a, b: ~(a & b)),
    "nor2": (["A", "B"], lambda a, b: ~(a | b)),
    "aoi21": (["A1", "A2", "B"], lambda a1, a2, b: ~((a1 & a2) | b)),
    "oai21": (["A1", "A2", "B"], lambda a1, a2, b: ~((a1 | a2) & b)),
    "xor2": (["A", "B"], lambda a, b: a ^ b),
    "mux2": (["A1", "A2", "B1", "B2"], lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}


def full_table(count):
    return (1 << (1 << count)) - 1


def truth_tables(count):
    size = 1 << count
    full = (1 << size) - 1
    variables = []
    for index in range(count):
        table = 0
        for row in range(size):
            if (row >> index) & 1:
                table |= 1 << row
        variables.append(table)
    return variables, full


def map_to_spares(target, count, available, most=4):
    """Smallest list of spare gates that computes target, a truth table over count inputs.

    Each gate is (kind, {pin: source}), where a source is ("in", index),
    ("gate", index) or ("tie", 0); the last gate drives the result. The
    search deepens one gate at a time, so the first answer is the smallest."""
    variables, full = truth_tables(count)
    start = [(("in", i), v) for i, v in enumerate(variables)] + [(("tie", 0), 0)]
    kinds = [k for k in SPARE_KINDS if available.get(k, 0) > 0]

    def search(signals, gates, used, depth):
        if depth == 0:
            return None
        for kind in kinds:
            if used.get(kind, 0) >= available[kind]:
                continue
            pins, function = SPARE_KINDS[kind]
            for combination in input_choices(signals, kind):
                table = function(*[s[1] for s in combination]) & full
                gate = (kind, dict(zip(pins, [s[0] for s in combination])))
                if table == target:
                    return gates + [gate]
                if depth == 1 or any(table == s[1] for s in signals):
                    continue
                used[kind] = used.get(kind, 0) + 1
                found = search(signals + [(("gate", len(gates)), table)], gates + [gate], used, depth - 1)
                used[kind] -= 1
                if found:
                    return found
        return None

    for depth in range(1, most + 1):
        found = search(start, [], {}, depth)
        if found:
            return prune(found)
    return None


def input_choices(signals, kind):
    live = [s for s in signals if s[0][0] != "tie"]
    tie = [s for s in signals if s[0][0] == "tie"]
    if kind in ("inv", "buf"):
        return [(s,) for s in live]
    if kind in ("nand2", "nor2", "xor2"):
        return list(itertools.combinations(live, 2))
    if kind in ("aoi21", "oai21"):
        return [(a, b, c) for a, b in itertools.combinations(live, 2) for c in live if c not in (a, b)]
    pairs = list(itertools.combinations_with_replacement(live, 2))
    # AO22 with one pair tied low is an AND2
    return [a + b for a, b in itertools.combinations(pairs, 2)] + [a + (tie[0], tie[0]) for a in pairs]


def prune(gates):
    """Keep the gates that the last one reaches, renumbered."""
    needed = {len(gates) - 1}
    for index in range(len(gates) - 1, -1, -1):
        if index in needed:
            needed.update(source[1] for source in gates[index][1].values() if source[0] == "gate")
    renumber = {old: new for new, old in enumerate(sorted(needed))}
    return [(gates[i][0], {p: ("gate", renumber[s[1]]) if s[0] == "gate" else s for p, s in gates[i][1].items()})
            for i in sorted(needed)]


# SPARE PLAN
def spare_plan(path, level, domain):
    """Kinds with their masters, and the count that the domain's groups hold."""
    text = open(path).read()
    mix = re.search(r"set ::spare_mix \{(.*?)\}", text, re.S).group(1).split()
    groups = re.search(r"set ::spare_groups\(" + level + r"\) \{(.*?)\n\}", text, re.S).group(1)
    names = [g.split()[0] for g in re.findall(r"\{([^{}]*)\}", groups) if g.split()[1] == domain]
    masters = {mix[i]: mix[i + 1] for i in range(0, len(mix), 3)}
    available = {mix[i]: int(mix[i + 2]) * len(names) for i in range(0, len(mix), 3)}
    return masters, available, names


# RECTIFICATION
def sinks_of(routed, net, order):
    """Leaf input pins and unloaded nets that net reaches through logic."""
    sinks = []
    for current in [net] + order:
        loads = routed.loads.get(current, [])
        if not loads:
            sinks.append((None, None, current))
        for instance, pin in loads:
            if routed.is_leaf(instance):
                sinks.append((instance, pin, current))
    return sinks


def wanted(new, routed, instance, pin, net):
    """The value that a sink must see: the patched next state of a register,
    and otherwise what the routed top gives it now."""
    if instance and pin == "D" and instance in new.instances and "D" in new.instances[instance][1]:
        return new.value(new.instances[instance][1]["D"])
    return routed.value(net)


def requirement(new, routed, net, changed):
    """Where net must be 0 and 1 for every sink to take its wanted value, or None."""
    order = routed.fanout_order(net)
    if len(order) > 3000:
        return None
    low = routed.forced(net, 0, order)
    high = routed.forced(net, MASK, order)
    must_low = 0
    must_high = 0
    fixed = []
    kept = []
    for instance, pin, current in sinks_of(routed, net, order):
        want = wanted(new, routed, instance, pin, current)
        if current == net:
            at_low, at_high = 0, MASK
        else:
            at_low, at_high = low[current], high[current]
        good_low = ~(at_low ^ want) & MASK
        good_high = ~(at_high ^ want) & MASK
        if good_low | good_high != MASK:
            # A changed register that needs another net as well is left to a
            # later round; any other sink must keep its value.
            if instance in changed:
                continue
            return None
        must_high |= good_high & ~good_low
        must_low |= good_low & ~good_high
        kept.append((instance, pin, current))
        if instance in changed:
            fixed.append(instance)
    if must_low & must_high:
        return None
    return {"order": order, "low": must_low, "high": must_high, "fixed": sorted(set(fixed)), "sinks": kept}


def fan_in(netlist, nets, depth):
    """Logic nets within depth cells of the given nets."""
    found = set()
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in found or netlist.leaf_key(net) is not None:
                continue
            found.add(net)
            following.extend(netlist.gate(net)[1].values())
        frontier = following
    return found


# PATCH FUNCTIONS
GATE_SMT = {
    "inv": "(not {A})",
    "buf": "{A}",
    "nand2": "(not (and {A} {B}))",
    "nor2": "(not (or {A} {B}))",
    "aoi21": "(not (or (and {A1} {A2}) {B}))",
    "oai21": "(not (and (or {A1} {A2}) {B}))",
    "xor2": "(xor {A} {B})",
    "mux2": "(or (and {A1} {A2}) (and {B1} {B2}))",
}

OLD = "<old>"


class Patcher:
    def __init__(self, new, routed):
        self.new = new
        self.routed = routed

    def prove(self, target, need, gates, names):
        """The routed top with target driven by the gates gives every sink its wanted value."""
        new, routed = self.new, self.routed
        leaves, lines, named = {}, [], {}
        terms = [cone_definitions(routed, target if n == OLD else n, "o", leaves, lines, named) for n in names]
        outputs = []
        for kind, pins in gates:
            environment = {}
            for pin, source in pins.items():
                if source[0] == "in":
                    environment[pin] = terms[source[1]]
                elif source[0] == "gate":
                    environment[pin] = outputs[source[1]]
                else:
                    environment[pin] = "false"
            term = f"p{len(lines)}"
            lines.append(f"(define-fun {term} () Bool {GATE_SMT[kind].format(**environment)})")
            outputs.append(term)
        pairs = []
        for instance, pin, current in need["sinks"]:
            after = cone_definitions(routed, current, "b", leaves, lines, named, {target: lambda: outputs[-1]})
            if instance and pin == "D" and instance in new.instances and "D" in new.instances[instance][1]:
                want = cone_definitions(new, new.instances[instance][1]["D"], "a", leaves, lines, named)
            else:
                want = cone_definitions(routed, current, "o", leaves, lines, named)
            pairs.append((after, want))
        return solve(leaves, lines, pairs, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and blocks")
    parser.add_argument("--scope", action="append", default=[], help="instance prefix of a patched module")
    parser.add_argument("--plan", required=True, help="the spare plan")
    parser.add_argument("--level", default="tca_top")
    parser.add_argument("--domain", default="hclk")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--most", type=int, default=12, help="most rectified nets")
    parser.add_argument("--most-decodes", type=int, default=2, help="most decodes built of spares")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl lists, for the layout script")
    args = parser.parse_args()

    BUS_LEAVES.update(bus_leaves(7))
    directions = lef_directions(args.lef)
    library = read_liberty(args.liberty)
    new = Netlist(args.new, library, directions)
    routed = Netlist(args.routed, library, directions)
    masters, available, groups = spare_plan(args.plan, args.level, args.domain)
    available.pop("dff", None)
    print(f"spares of {args.domain} in groups {' '.join(groups)}: "
          + ", ".join(f"{kind} {count}" for kind, count in available.items()))

    registers = sorted(n for n, (cell, pins) in new.instances.items()
                       if new.is_leaf(n) and "D" in pins and cell.startswith("DFF"))
    for name in registers:
        if name not in routed.instances:
            sys.exit(f"register {name} is not in the routed database; the patch would need a flip-flop")

    def changed_registers():
        changed = []
        for name in registers:
            new_d = new.instances[name][1]["D"]
            routed_d = routed.instances[name][1]["D"]
            if new.value(new_d) != routed.value(routed_d):
                changed.append(name)
            elif name.startswith(tuple(args.scope)) and not prove_equal(new, new_d, routed, routed_d):
                changed.append(name)
        return changed

    # One net at a time: the routed net whose new function fixes the most
    # changed registers and breaks no other sink, its function taken from
    # the patched synthesis, mapped onto spare kinds and proved.
    patcher = Patcher(new, routed)
    changed = changed_registers()
    first_changed = list(changed)
    print(f"{len(changed)} registers change")
    rectified = []
    decodes = []
    extra_pool = []
    patched = set()
    while changed:
        if len(rectified) >= args.most:
            sys.exit(f"stopped after {args.most} rectified nets with {len(changed)} registers still changed")
        cone = fan_in(routed, [routed.instances[r][1]["D"] for r in changed], 12)
        options = []
        for net in sorted(cone):
            need = requirement(new, routed, net, set(changed))
            if need and need["fixed"]:
                options.append((-len(need["fixed"]), len(need["order"]), net, need))
        options.sort(key=lambda option: option[:3])
        # Ports are taken behind their input buffers, and the nets that
        # the patch drives are left out, so that no patch stands on another.
        buffered = {routed.instances[i][1]["Y"] for n in routed.loads if n.startswith("ahb_") and n not in routed.driver
                    for i, _ in routed.loads[n] if "Y" in routed.instances[i][1]}
        scoped = [r for r in registers if r in changed or r.startswith(tuple(args.scope))]
        pool = sorted((fan_in(routed, [routed.instances[r][1]["D"] for r in scoped], 8) | buffered)
                      - patched) + extra_pool
        taken = None
        for _, _, net, need in options[:12]:
            taken = patcher_try(patcher, new, routed, net, need, available, pool)
            if taken:
                break
        if not taken and len(decodes) < args.most_decodes:
            # A decode that the routed top lacks is built of spares first, from
            # all its terms but the one that excludes most, and the net is
            # then fitted over it.
            # Register outputs are terms too, as the registered write word is.
            register_outputs = sorted({n for p in pool if routed.leaf_key(p) is None
                                       for n in routed.gate(p)[1].values()
                                       if (routed.leaf_key(n) or ("",))[0] == "leaf"})
            for _, _, net, need in options[:4]:
                terms = decode_terms(routed, net, need, [n for n in pool + register_outputs
                                                          if n != net and n not in need["order"]])
                if not terms or len(terms) < 3:
                    continue
                inner = terms[1:]
                variables, _ = truth_tables(len(inner))
                table = full_table(len(inner))
                for (_, polarity), variable in zip(inner, variables):
                    table &= variable if polarity else ~variable
                table &= full_table(len(inner))
                # The AO22 cells are kept for the selects that follow.
                plain = {kind: count for kind, count in available.items() if kind != "mux2"}
                gates = map_to_spares(table, len(inner), plain, most=4) or map_to_spares(table, len(inner), available, most=4)
                if not gates:
                    continue
                index = len(decodes)
                outputs = [f"{args.prefix}decode{index}_{g}" for g in range(len(gates))]
                wired = []
                for g, (kind, pins) in enumerate(gates):
                    connections = {}
                    for gate_pin, source_pin in pins.items():
                        if source_pin[0] == "in":
                            connections[gate_pin] = inner[source_pin[1]][0]
                        elif source_pin[0] == "gate":
                            connections[gate_pin] = outputs[source_pin[1]]
                        else:
                            connections[gate_pin] = "1'b0"
                    routed.instances[f"{args.prefix}decode{index}_{g}"] = (masters[kind], dict(connections, Y=outputs[g]))
                    available[kind] -= 1
                    wired.append({"kind": kind, "master": masters[kind], "inputs": connections, "output": outputs[g]})
                routed.index()
                decode_net = outputs[-1]
                decodes.append({"net": decode_net, "terms": [f"{'' if p else '~'}{n}" for n, p in terms],
                                "gates": wired})
                extra_pool.append(decode_net)
                print(f"decode {decode_net} = {' & '.join(decodes[-1]['terms'][1:])} "
                      f"takes {' + '.join(g['kind'] for g in wired)}, for {net} with {decodes[-1]['terms'][0]}")
                break
            else:
                decode_net = None
            if decode_net:
                continue
        if not taken:
            for _, _, net, need in options[:8]:
                print(f"  tried {net}: fixes {len(need['fixed'])}, must be 0 on {bin(need['low']).count('1')} "
                      f"and 1 on {bin(need['high']).count('1')} patterns, {len(need['order'])} nets behind it")
            sys.exit(f"no routed net can be rectified within the spares; still changed: {' '.join(changed)}")
        index = len(rectified)
        net, gates, names, need = taken
        old_net = f"{args.prefix}old_{index}"
        instance, pin = routed.driver[net]
        routed.instances[instance][1][pin] = old_net
        outputs = [f"{args.prefix}n{index}_{g}" for g in range(len(gates) - 1)] + [net]
        wired = []
        for g, (kind, pins) in enumerate(gates):
            connections = {}
            for gate_pin, source_pin in pins.items():
                if source_pin[0] == "in":
                    connections[gate_pin] = old_net if names[source_pin[1]] == OLD else names[source_pin[1]]
                elif source_pin[0] == "gate":
                    connections[gate_pin] = outputs[source_pin[1]]
                else:
                    connections[gate_pin] = "1'b0"
            name = f"{args.prefix}{index}_{g}"
            routed.instances[name] = (masters[kind], dict(connections, Y=outputs[g]))
            available[kind] -= 1
            wired.append({"kind": kind, "master": masters[kind], "inputs": connections, "output": outputs[g]})
        patched |= {net} | set(need["order"])
        routed.index()
        rectified.append({"net": net, "driver": f"{instance}/{pin}", "old_net": old_net, "gates": wired,
                          "fixed": need["fixed"], "support": [n for n in names if n != OLD]})
        print(f"net {net} (driven by {instance}/{pin}) takes {' + '.join(g['kind'] for g in wired)} "
              f"over {' '.join(n if n != OLD else 'its old function' for n in names)}; "
              f"{len(need['fixed'])} registers fixed")
        changed = changed_registers()

    patch = {"patterns": PATTERN_BITS, "proofs": PROOFS, "changed_registers": first_changed,
             "domain": args.domain, "groups": groups, "decodes": decodes, "rectified": rectified}
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1)

    def braced(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/eco_patch.py from the patched RTL's synthesis\n")
        handle.write(f"set patch_groups {braced(groups)}\n")
        handle.write("set patch_nets {\n")
        for item in rectified:
            instance, pin = item["driver"].rsplit("/", 1)
            handle.write("  " + braced([item["net"], instance, pin, item["old_net"]]) + "\n")
        handle.write("}\nset patch_gates {\n")
        for item in decodes + rectified:
            for gate in item["gates"]:
                inputs = [x for pair in gate["inputs"].items() for x in pair]
                handle.write("  {" + " ".join([gate["kind"], gate["master"], "{" + gate["output"] + "}",
                                               braced(inputs)]) + "}\n")
        handle.write("}\n")
    used = {}
    for item in decodes + rectified:
        for gate in item["gates"]:
            used[gate["kind"]] = used.get(gate["kind"], 0) + 1
    print(f"patch: {len(first_changed)} changed registers, {len(decodes)} decodes, {len(rectified)} nets rectified, "
          f"{sum(used.values())} spare gates ({', '.join(f'{k} {v}' for k, v in sorted(used.items()))}), "
          f"{PROOFS['run']} proofs run, {PROOFS['equal']} equal")
    for name in first_changed:
        print(f"  changed {name}")


def decode_terms(routed, net, need, pool, most=5):
    """Nets of a new decode that the net must take on, as (net, polarity) pairs.

    Where the net must turn from 0 to 1, a decode is missing. Its terms are
    nets that are constant on those patterns, taken greedily by how many of
    the patterns where the net must stay 0 they exclude, until none is left."""
    old = routed.value(net)
    rise = need["high"] & ~old & MASK
    if not rise:
        return None
    literals = []
    for candidate in pool:
        value = routed.value(candidate)
        if value & rise == rise:
            literals.append((candidate, 1, value))
        elif value & rise == 0:
            literals.append((candidate, 0, ~value & MASK))
    remaining = need["low"] & ~old & MASK
    chosen = []
    while remaining:
        if len(chosen) == most or not literals:
            return None
        best = max(literals, key=lambda literal: (bin(remaining & ~literal[2]).count("1"), literal[0]))
        if not remaining & ~best[2]:
            return None
        chosen.append(best)
        remaining &= best[2]
    return [(name, polarity) for name, polarity, _ in chosen]


def patcher_try(patcher, new, routed, net, need, available, pool):
    """The smallest spare mapping that gives net its needed function.

    The patched synthesis sets what net must be (need); the function is
    fitted over the net's old function and at most two other nets that the
    routed top carries outside the net's fan-out, mapped onto spare kinds,
    and proved on every sink before it is taken. Rows that no pattern
    reaches are set both ways, and the smallest mapping is tried first."""
    excluded = {net} | set(need["order"])
    low, high = need["low"], need["high"]
    old = routed.value(net)
    support = [n for n in pool if n not in excluded]
    values = {n: routed.value(n) for n in support}
    # A third net is looked for only among those that are constant where the
    # net must change, as the terms of a decode are.
    changes = (high & ~old | low & old) & MASK
    narrow = [n for n in support if values[n] & changes in (0, changes)][:60]
    for size in range(0, 4):
        found = []
        for others in itertools.combinations(support if size < 3 else narrow, size):
            columns = [old] + [values[n] for n in others]
            fitted = fit(columns, low, high)
            if fitted is None:
                continue
            table, free = fitted
            best = None
            full = (1 << (1 << len(columns))) - 1
            keep_old = sum(1 << row for row in free if row & 1)
            choices = ([sum(1 << row for bit, row in enumerate(free) if (choice >> bit) & 1)
                        for choice in range(1 << len(free))] if len(free) <= 3 else [0, keep_old, full])
            for extra in choices:
                filled = table | (extra & sum(1 << row for row in free))
                gates = map_to_spares(filled, len(columns), available, most=3 if len(columns) <= 3 else 2)
                if gates and (best is None or len(gates) < len(best)):
                    best = gates
            if best:
                found.append((len(best), others, best))
            if len(found) >= 60:
                break
        found.sort(key=lambda item: item[0])
        for _, others, gates in found[:20]:
            names = [OLD] + list(others)
            if patcher.prove(net, need, gates, names):
                return net, gates, names, need
    return None


def fit(columns, low, high):
    """A truth table over the columns that is 0 on low and 1 on high, with
    the rows that no pattern reaches, or None."""
    table = 0
    free = []
    for row in range(1 << len(columns)):
        rows = MASK
        for index, column in enumerate(columns):
            rows &= column if (row >> index) & 1 else ~column & MASK
        if rows & low and rows & high:
            return None
        if rows & high:
            table |= 1 << row
        elif not rows & low:
            free.append(row)
    return table, free


if __name__ == "__main__":
    main()

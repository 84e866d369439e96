#!/usr/bin/env python3
"""Metal-only patch of a routed slice: the registers whose next state differs in a
resynthesized netlist get that netlist's cones, built from routed nets wherever one
computes the same function and otherwise from spare cells, each new gate mapped onto the
spare masters and bound to the nearest free spare. No cell is added, moved or removed."""

import argparse
import collections
import itertools
import json
import math
import pathlib
import re
import sys

import numpy

from eco_patch import (RANDOM_SEED, TRUSTED_COUNT, WORDS, Netlist, Signatures, compile_function, digest,
                       escaped, read_def, read_liberty, read_verilog, register_base, unescape)

SPARE = re.compile(r"^spare_(\d+)_(inv|flop|nand2|nor2|aoi22|oai22|xor2|buf|tie)\d*$")
SPARE_KINDS = {
    "inv": ("INVx1_ASAP7_75t_R", ["A"], "Y"),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "oai22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "xor2": ("XOR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "flop": ("SDFHx1_ASAP7_75t_R", ["D", "SI", "SE", "CLK"], "QN"),
}
CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = "<tie>"


# Boolean trees of a gate's output: ("var", net), ("not", x), ("and", [..]),
# ("or", [..]), ("xor", [a, b])

def gate_tree(master, pins, output, cells):
    """The tree of a gate's output over the nets on its pins, from the structure
    that its name gives, checked against its Liberty function; a sum of
    products where the name says nothing."""
    cell = cells[master]
    inputs = [pin for pin in cell.inputs if pin in pins]
    base = re.sub(r"x\d.*$", "", master.split("_")[0])
    groups = collections.OrderedDict()
    for pin in inputs:
        groups.setdefault(re.sub(r"\d+$", "", pin), []).append(("var", pin))
    leaves = [("var", pin) for pin in inputs]
    tree = None
    inverted = False
    match = re.match(r"^(AOI|OAI|AO|OA)(\d+)$", base)
    if match:
        inner, outer = ("and", "or") if match.group(1).startswith("AO") else ("or", "and")
        tree = (outer, [group[0] if len(group) == 1 else (inner, group) for group in groups.values()])
        inverted = match.group(1).endswith("I")
    elif re.match(r"^N?AND\d$", base):
        tree, inverted = ("and", leaves), base.startswith("N")
    elif re.match(r"^N?OR\d$", base):
        tree, inverted = ("or", leaves), base.startswith("N")
    elif base in ("XOR2", "XNOR2"):
        tree, inverted = ("xor", leaves), base.startswith("XN")
    elif base in ("INV", "BUF"):
        tree, inverted = leaves[0], base == "INV"
    elif base == "MAJ" or (base == "FA" and output == "CON"):
        a, b, c = leaves
        tree, inverted = ("or", [("and", [a, b]), ("and", [c, ("or", [a, b])])]), base != "MAJ"
    elif base == "FA" and output == "SN":
        a, b, c = leaves
        tree, inverted = ("xor", [("xor", [a, b]), c]), True
    if tree is not None and inverted:
        tree = ("not", tree)
    if tree is None or not same_function(tree, cell.outputs[output], inputs):
        tree = sum_of_products(cell.outputs[output], inputs)
    return on_nets(tree, pins)


def on_nets(tree, pins):
    if tree[0] == "var":
        return ("var", pins[tree[1]])
    if tree[0] == "const":
        return tree
    if tree[0] == "not":
        return ("not", on_nets(tree[1], pins))
    return (tree[0], [on_nets(child, pins) for child in tree[1]])


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(function, inputs):
    compiled = compile_function(function)
    table = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = {pin: numpy.array([bit], dtype=numpy.uint64) for pin, bit in zip(inputs, bits)}
        table.append(int(compiled(values, numpy.zeros(1, numpy.uint64), numpy.ones(1, numpy.uint64))[0] & 1))
    return table


def same_function(tree, function, inputs):
    expected = truth_table(function, inputs)
    for row, bits in enumerate(itertools.product((0, 1), repeat=len(inputs))):
        if evaluate(tree, dict(zip(inputs, bits))) != expected[row]:
            return False
    return True


def sum_of_products(function, inputs):
    """Prime implicants of the function, each taken while it covers a minterm that
    no earlier one covers."""
    table = truth_table(function, inputs)
    count = len(inputs)
    ones = [row for row, value in enumerate(table) if value]
    if not ones:
        return ("const", 0)
    if len(ones) == len(table):
        return ("const", 1)
    terms = {(row, 0) for row in ones}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for (value_a, mask_a), (value_b, mask_b) in itertools.combinations(sorted(terms), 2):
            if mask_a == mask_b and bin(value_a ^ value_b).count("1") == 1:
                merged.add((value_a & value_b, mask_a | (value_a ^ value_b)))
                used.update({(value_a, mask_a), (value_b, mask_b)})
        primes |= terms - used
        terms = merged
    cover = []
    left = set(ones)
    for value, mask in sorted(primes, key=lambda term: -bin(term[1]).count("1")):
        covered = {row for row in left if (row & ~mask) == value}
        if covered:
            cover.append((value, mask))
            left -= covered
    products = []
    for value, mask in cover:
        literals = []
        for index, pin in enumerate(inputs):
            bit = 1 << (count - 1 - index)
            if mask & bit:
                continue
            literals.append(("var", pin) if value & bit else ("not", ("var", pin)))
        products.append(literals[0] if len(literals) == 1 else ("and", literals))
    return products[0] if len(products) == 1 else ("or", products)


def nets_in(tree):
    if tree[0] in ("var", "nvar"):
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return nets_in(tree[1])
    return set().union(*(nets_in(child) for child in tree[1]))


def tree_value(tree, values):
    """A tree's value over random patterns."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "nvar":
        return ~values[tree[1]]
    if kind == "not":
        return ~tree_value(tree[1], values)
    results = [tree_value(child, values) for child in tree[1]]
    total = results[0]
    for result in results[1:]:
        total = total & result if kind == "and" else total | result if kind == "or" else total ^ result
    return total


def negation_normal(tree, negate=False):
    """Negations pushed down to the variables; and, or with more than two inputs
    split in halves."""
    kind = tree[0]
    if kind == "not":
        return negation_normal(tree[1], not negate)
    if kind == "var":
        return ("nvar", tree[1]) if negate else tree
    if kind == "nvar":
        return ("var", tree[1]) if negate else tree
    if kind == "const":
        return ("const", tree[1] ^ int(negate))
    if kind == "xor":
        a, b = tree[1]
        return ("xor", [negation_normal(a, negate), negation_normal(b)])
    children = [negation_normal(child, negate) for child in tree[1]]
    kind = {"and": "or", "or": "and"}[kind] if negate else kind

    def halves(items):
        if len(items) == 1:
            return items[0]
        middle = len(items) // 2
        return (kind, [halves(items[:middle]), halves(items[middle:])])

    return halves(children)


class Mapper:
    """Maps negation-normal trees onto the spare kinds, each node in the polarity
    that costs fewest gates, and records the gates as (kind, inputs, output)."""

    SIMPLE = {("and", True): "nand2", ("or", True): "nor2", ("and", False): "nor2", ("or", False): "nand2"}
    COMPLEX = {("or", True): "aoi22", ("and", False): "aoi22", ("and", True): "oai22", ("or", False): "oai22"}

    def __init__(self, new_net):
        self.new_net = new_net
        self.gates = []
        self.best_plans = {}
        self.built = {}
        self.trees = []

    def net_of(self, tree):
        # plans are kept by the nodes' identity, so every tree stays alive
        self.trees.append(tree)
        return self.build(tree, False)

    def best(self, node, negative, invert=True):
        key = (id(node), negative, invert)
        if key not in self.best_plans:
            self.best_plans[key] = min(self.plans(node, negative, invert), key=lambda plan: plan[0])
        return self.best_plans[key]

    def plans(self, node, negative, invert):
        kind = node[0]
        if kind in ("var", "nvar"):
            inverted = (kind == "nvar") != negative
            yield (int(inverted), ("leaf", node[1], inverted))
            return
        if kind == "const":
            value = node[1] ^ int(negative)
            yield (value, ("const", value))
            return
        if kind == "xor":
            a, b = node[1]
            for flip_a, flip_b in ((False, False), (True, True), (False, True), (True, False)):
                if (flip_a != flip_b) == negative:
                    cost = self.best(a, flip_a)[0] + self.best(b, flip_b)[0] + 1
                    yield (cost, ("xor2", [(a, flip_a), (b, flip_b)]))
        else:
            polarity = not negative
            a, b = node[1]
            cost = self.best(a, polarity)[0] + self.best(b, polarity)[0] + 1
            yield (cost, (self.SIMPLE[(kind, negative)], [(a, polarity), (b, polarity)]))
            inner = "or" if kind == "and" else "and"
            if a[0] == inner or b[0] == inner:
                # an and-or-invert gate: both inputs of a node of the inner
                # kind, or another node on both pins
                inputs = []
                cost = 1
                for child in (a, b):
                    if child[0] == inner:
                        pins = [(grand, polarity) for grand in child[1]]
                        cost += sum(self.best(grand, polarity)[0] for grand in child[1])
                    else:
                        pins = [(child, polarity)] * 2
                        cost += self.best(child, polarity)[0]
                    inputs += pins
                yield (cost, (self.COMPLEX[(kind, negative)], inputs))
        if invert:
            yield (self.best(node, not negative, False)[0] + 1, ("inv", node, not negative))

    def build(self, node, negative, invert=True):
        """The net that carries the node in the given polarity."""
        key = (id(node), negative)
        if key in self.built:
            return self.built[key]
        cost, plan = self.best(node, negative, invert)
        kind = plan[0]
        if kind == "leaf":
            _, net, inverted = plan
            if not inverted:
                return net
            target = self.built.setdefault(("inverse", net), None)
            if target is None:
                target = self.built[("inverse", net)] = self.new_net()
                self.gates.append(("inv", [net], target))
            return target
        if kind == "const":
            if plan[1] == 0:
                return TIE
            target = self.new_net()
            self.gates.append(("inv", [TIE], target))
        elif kind == "inv":
            source = self.build(plan[1], plan[2], False)
            target = self.new_net()
            self.gates.append(("inv", [source], target))
        else:
            inputs = [self.build(child, flip) for child, flip in plan[1]]
            target = self.new_net()
            self.gates.append((kind, inputs, target))
        self.built[key] = target
        return target


def map_gate(master, pins, cells, mapper):
    """The nets that carry each output of one synthesized gate, built of spare gates."""
    outputs = {}
    for pin in cells[master].outputs:
        tree = negation_normal(gate_tree(master, pins, pin, cells))
        outputs[pin] = mapper.net_of(tree)
    return outputs


def check_mapping(gates, master, pins, cells, outputs):
    """The spare gates, simulated over every input value, give the gate's outputs."""
    cell = cells[master]
    inputs = [pin for pin in cell.inputs if pin in pins]
    functions = {"inv": lambda v: 1 - v[0], "nand2": lambda v: 1 - (v[0] & v[1]),
                 "nor2": lambda v: 1 - (v[0] | v[1]), "xor2": lambda v: v[0] ^ v[1],
                 "aoi22": lambda v: 1 - ((v[0] & v[1]) | (v[2] & v[3])),
                 "oai22": lambda v: 1 - ((v[0] | v[1]) & (v[2] | v[3]))}
    drivers = {output: (kind, gate_inputs) for kind, gate_inputs, output in gates}

    def value(net, values):
        if net not in values:
            kind, gate_inputs = drivers[net]
            values[net] = functions[kind]([value(source, values) for source in gate_inputs])
        return values[net]

    # inputs on one net, or on the tie, take one value
    nets = sorted({pins[pin] for pin in inputs} - {TIE})
    for pin, net in outputs.items():
        compiled = compile_function(cell.outputs[pin])
        for bits in itertools.product((0, 1), repeat=len(nets)):
            values = {TIE: 0}
            values.update(zip(nets, bits))
            pin_values = {name: numpy.array([values[pins[name]]], dtype=numpy.uint64) for name in inputs}
            expected = int(compiled(pin_values, numpy.zeros(1, numpy.uint64), numpy.ones(1, numpy.uint64))[0] & 1)
            if value(net, values) != expected:
                raise SystemExit(f"spare mapping of {master} output {pin} is wrong")


def observed_pins(netlist, synth, cells, registers, inserted):
    """Pins of a routed or patched netlist that the function reaches, with the net
    of the new netlist that each must carry: register D pins, clock gate enables,
    macro inputs and output ports."""
    by_name = {unescape(name): name for name in synth.instances}
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        if name in registers:
            found[(name, "D")] = synth.instances[registers[name]][1]["D"]
            continue
        twin = by_name.get(unescape(name))
        if twin is None or synth.instances[twin][0].split("_")[0][:3] != master.split("_")[0][:3]:
            continue
        twin_pins = synth.instances[twin][1]
        if master.startswith("ICG"):
            found[(name, "ENA")] = twin_pins["ENA"]
        elif any(cell.outputs.get(pin) is None for pin in cell.output_pins(pins)) and not cell.sequential:
            for pin in pins:
                if not cell.is_output(pin) and pin in twin_pins and "clk" not in pin.lower():
                    found[(name, pin)] = twin_pins[pin]
    for port, direction in synth.ports.items():
        if direction == "output" and port in netlist.ports and not port.startswith(tuple(inserted)):
            found[("port", port)] = port
    return found


class Rectifier:
    """Rewirings of single input pins of the routed netlist onto nets of the new
    netlist, so that changed registers take their new next state with little new
    logic. A rewiring counts only if every register behind the pin then has the
    new netlist's next state."""

    def __init__(self, routed, synth, cells, pattern_sets, observed):
        self.routed = routed
        self.synth = synth
        self.sets = pattern_sets            # [(routed Signatures, new Signatures)]
        self.observed = observed            # (instance, pin) -> net of the new netlist
        self.compiled = {}
        self.gates = {}
        self.fanouts = {}
        for name, (master, pins) in routed.instances.items():
            cell = cells.get(master)
            if cell is None or cell.sequential:
                continue
            outputs = cell.output_pins(pins)
            if outputs and all(cell.outputs.get(pin) is not None for pin in outputs):
                self.gates[name] = (cell, pins, outputs)
        self.order = {}
        waiting = {}
        for name, (cell, pins, outputs) in self.gates.items():
            waiting[name] = sum(1 for pin in cell.inputs if pin in pins and
                                routed.driver.get(pins[pin], ("port",))[0] in self.gates)
        ready = [name for name, count in waiting.items() if count == 0]
        while ready:
            name = ready.pop()
            self.order[name] = len(self.order)
            cell, pins, outputs = self.gates[name]
            for pin in outputs:
                for load, _ in routed.loads.get(pins[pin], []):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)

    def cone_pins(self, registers, depth):
        """Input pins of the gates within some levels ahead of the registers, and
        the registers' own D pins."""
        pins_found = [(register, "D") for register in registers]
        nets = [self.routed.instances[register][1]["D"] for register in registers]
        seen = set()
        for _ in range(depth):
            following = []
            for net in nets:
                driver = self.routed.driver.get(net)
                if driver is None or driver[0] not in self.gates or driver[0] in seen:
                    continue
                seen.add(driver[0])
                cell, pins, outputs = self.gates[driver[0]]
                for pin in cell.inputs:
                    if pin in pins:
                        pins_found.append((driver[0], pin))
                        following.append(pins[pin])
            nets = following
        return pins_found

    def fanout(self, name):
        """Gates behind a gate, in order, and the pins beyond them as (instance, pin, net)."""
        if name not in self.fanouts:
            found = {name}
            sinks = []
            todo = [name]
            while todo:
                cell, pins, outputs = self.gates[todo.pop()]
                for pin in outputs:
                    for load, load_pin in self.routed.loads.get(pins[pin], []):
                        if load in self.gates:
                            if load not in found:
                                found.add(load)
                                todo.append(load)
                        else:
                            sinks.append((load, load_pin, pins[pin]))
            self.fanouts[name] = (sorted(found, key=self.order.get), sinks)
        return self.fanouts[name]

    def simulate(self, instance, pin, value, old):
        """The values of the nets behind a pin that takes the given value, and the
        pins beyond them."""
        values = {}
        if instance not in self.gates:
            return values, [(instance, pin, None)]
        gates, sinks = self.fanout(instance)
        for gate in gates:
            cell, pins, outputs = self.gates[gate]
            inputs = {}
            for input_pin in cell.inputs:
                if input_pin in pins:
                    net = pins[input_pin]
                    inputs[input_pin] = value if (gate == instance and input_pin == pin) else values.get(net, old.values[net])
            for output_pin in outputs:
                key = (cell.name, output_pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(cell.outputs[output_pin])
                values[pins[output_pin]] = self.compiled[key](inputs, old.zero, old.one)
        return values, sinks

    def trial(self, instance, pin, new_net, changed, sets):
        """The changed registers that a rewiring fixes on every given pattern set,
        or None if it breaks any pin that the function reaches. A pin with no
        counterpart in the new netlist (a scan input, say) must keep its value."""
        fixed = None
        for old, new in sets:
            value = new.values[new_net]
            values, sinks = self.simulate(instance, pin, value, old)
            now_fixed = set()
            for sink, sink_pin, net in sinks:
                got = value if net is None else values.get(net, old.values[net])
                target = self.observed.get((sink, sink_pin) if sink != "port" else ("port", sink_pin))
                if target is None:
                    if net is None or digest(got) != digest(old.values[net]):
                        return None
                    continue
                if digest(got) == digest(new.values[target]):
                    if sink in changed and sink_pin == "D":
                        now_fixed.add(sink)
                elif not (sink in changed and sink_pin == "D"):
                    return None
            fixed = now_fixed if fixed is None else fixed & now_fixed
        return fixed

    def apply(self, instance, pin, new_net):
        """Takes a rewiring into every pattern set; gives the nets whose function changed."""
        changed_nets = set()
        for old, new in self.sets:
            values, _ = self.simulate(instance, pin, new.values[new_net], old)
            old.values.update(values)
            changed_nets.update(values)
        return changed_nets


# the patch

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="the routed layout's DEF, with its spare cells")
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="outputs that layout rewired")
    parser.add_argument("--clock", default="clk", help="clock port of the registers that spare flops implement")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--resub-sources", type=int, default=24, help="most registers and inputs a resubstituted net reads")
    parser.add_argument("--resub-divisors", type=int, default=600, help="most routed nets tried for a resubstitution")
    parser.add_argument("--depth", type=int, default=6, help="levels ahead of a changed register where pins may be rewired")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--report", required=True, help="spares used, nets touched and endpoints, as JSON")
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line, to write")
    parser.add_argument("--endpoints", required=True, help="register pins that end the new paths, to write")
    parser.add_argument("--flops", required=True, help="spare flops used, to write")
    parser.add_argument("--through", required=True, help="output pins of the spare gates used, to write")
    parser.add_argument("--frozen", help="sign-off's [frozen] table of the patched layout, to write")
    parser.add_argument("--start", help="the [frozen] table's start")
    args = parser.parse_args(argv)

    cells = read_liberty(args.liberty)
    routed = read_def(args.routed)
    synth = read_verilog(args.synth)
    routed.drivers_and_loads(cells)
    synth.drivers_and_loads(cells)

    # spare cells by kind, with their cluster; a spare is free while its output
    # drives nothing
    spares = collections.defaultdict(list)
    cluster_tie = {}
    for name, (master, pins) in routed.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind == "tie" and name == f"spare_{cluster}_tie":
            cluster_tie[cluster] = pins.get("L")
        kind = {"inv": "inv", "flop": "flop"}.get(kind, kind)
        if kind not in SPARE_KINDS or master != SPARE_KINDS[kind][0] or name not in routed.places:
            continue
        output = pins.get(SPARE_KINDS[kind][2])
        if output and routed.loads.get(output):
            continue
        spares[kind].append((name, cluster))
    spare_names = {name for group in spares.values() for name, _ in group}
    if not spares:
        raise SystemExit("the routed layout has no free spare cells")

    sources = {}
    old = Signatures(routed, cells, sources, set(args.hold))
    old.run()
    new = Signatures(synth, cells, sources, set(args.hold))
    new.run()

    # A match found on these patterns is confirmed on two more sets, since
    # functions that differ on few inputs can agree on all of one set.
    confirm = []
    for seed in (RANDOM_SEED + 10, RANDOM_SEED + 20):
        confirm_sources = {}
        confirm_old = Signatures(routed, cells, confirm_sources, set(args.hold), seed)
        confirm_old.run()
        confirm_new = Signatures(synth, cells, confirm_sources, set(args.hold), seed)
        confirm_new.run()
        confirm.append((confirm_old, confirm_new))
    origin = {}

    def confirmed(new_net, old_net, inverted):
        for confirm_old, confirm_new in confirm:
            actual = confirm_new.values[origin[old_net]] if old_net in origin else confirm_old.values[old_net]
            expected = confirm_new.values[new_net]
            if digest(actual) != digest(~expected if inverted else expected):
                return False
        return True

    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if SPARE.match(name):
                continue
            if cell is not None and cell.sequential and "D" in pins and "QN" in cell.outputs:
                found[register_base(name)] = name
        return found

    old_registers = registers(routed)
    new_registers = registers(synth)
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise SystemExit(f"registers of the routed netlist missing in the new one: {missing[:5]}")
    added = sorted(set(new_registers) - set(old_registers))

    # whatever the new registers reach is taken as changed, and built anew
    tainted = set()
    queue = [synth.instances[new_registers[base]][1]["QN"] for base in added]
    while queue:
        net = queue.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for instance, pin in synth.loads.get(net, []):
            if instance == "port":
                continue
            master, pins = synth.instances[instance]
            cell = cells.get(master)
            if cell is None or cell.sequential:
                continue
            queue += [pins[output] for output in cell.output_pins(pins)]
    new_outputs = {synth.instances[new_registers[base]][1]["QN"] for base in added}

    changed = []
    for base, name in new_registers.items():
        if base in added:
            continue
        d_net = synth.instances[name][1]["D"]
        old_d = old.values[routed.instances[old_registers[base]][1]["D"]]
        if digest(new.values[d_net]) != digest(old_d) or d_net in tainted:
            changed.append(base)
    changed.sort()
    if not changed and not added:
        raise SystemExit("the new netlist changes no register")

    for port, direction in synth.ports.items():
        if port.startswith(tuple(args.inserted)):
            continue
        if direction == "output" and port in routed.ports and port in synth.driver:
            if digest(new.values[port]) != digest(old.values.get(port, old.zero)):
                raise SystemExit(f"output {port} changed its function, which a metal-only patch does not handle")

    # Rewirings first: a changed register is mended where one input pin of the
    # routed netlist can take a net of the new one, the cheapest such net first.
    routed_of = {old_registers[base]: new_registers[base] for base in new_registers if base in old_registers}
    rectifier = Rectifier(routed, synth, cells, [(old, new)] + confirm,
                          observed_pins(routed, synth, cells, routed_of, args.inserted))

    def copy_cost(net, seen):
        if net in seen or net not in tainted or net in new_outputs:
            return 0
        seen.add(net)
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port":
            return 0
        master, pins = synth.instances[driver[0]]
        return 1 + sum(copy_cost(pins[pin], seen) for pin in cells[master].inputs if pin in pins)

    options = sorted(tainted | {synth.instances[new_registers[base]][1]["D"] for base in changed})
    cost = {net: copy_cost(net, set()) for net in options}
    options.sort(key=lambda net: (cost[net], net))
    remaining = {old_registers[base] for base in changed}
    cone = rectifier.cone_pins(sorted(remaining), args.depth)
    substitutions = []
    refused = set()
    moved_nets = set()
    while remaining:
        best = None
        for net in options:
            if best is not None and len(best[1]) == len(remaining) and cost[net] > -best[0][1]:
                break
            for instance, pin in cone:
                if (instance, pin, net) in refused or any(entry[:2] == (instance, pin) for entry in substitutions):
                    continue
                fixed = rectifier.trial(instance, pin, net, remaining, rectifier.sets[:1])
                if not fixed:
                    continue
                score = (len(fixed), -cost[net])
                if best is None or score > best[0]:
                    best = (score, fixed, instance, pin, net)
        if best is None:
            break
        _, fixed, instance, pin, net = best
        if rectifier.trial(instance, pin, net, remaining, rectifier.sets) != fixed:
            refused.add((instance, pin, net))
            continue
        moved_nets |= rectifier.apply(instance, pin, net)
        remaining -= fixed
        substitutions.append((instance, pin, net, sorted(fixed)))
        print(f"rewiring {unescape(instance)}/{pin} to {net} (copies {cost[net]} gates) mends "
              f"{', '.join(unescape(register) for register in sorted(fixed))}")
    rectified = [base for base in changed if old_registers[base] not in remaining]
    changed = [base for base in changed if old_registers[base] in remaining]

    # routed nets by function: logic ahead of buffers, an input port last; nets
    # behind a rewired pin have changed and stay out
    candidates = collections.defaultdict(list)
    for net, value in old.values.items():
        if net in routed.constants or net in moved_nets:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] in spare_names:
            continue
        if driver[0] == "port":
            rank = 2
        elif routed.instances[driver[0]][0].startswith(("BUF", "HB", "TIE")):
            rank = 1
        else:
            rank = 0
        candidates[digest(value)].append((rank, net))
    made = {}
    anchor = [None]

    def distance(net):
        driver = routed.driver.get(net)
        if anchor[0] is None or driver is None or driver[0] not in routed.places:
            return 0
        x, y = routed.places[driver[0]]
        return abs(x - anchor[0][0]) + abs(y - anchor[0][1])

    def lookup(key, new_net, inverted):
        if key in made and confirmed(new_net, made[key], inverted):
            return made[key]
        for rank, net in sorted(candidates.get(key, []), key=lambda item: (item[0], distance(item[1]))):
            if confirmed(new_net, net, inverted):
                return net
        return None

    counter = collections.Counter()

    def new_net():
        counter["net"] += 1
        return f"{args.prefix}n{counter['net']}"

    mapper = Mapper(new_net)
    copied = []
    new_register_nets = {}
    for base in added:
        name = new_registers[base]
        net = new_net()
        new_register_nets[base] = net
        made[digest(new.values[synth.instances[name][1]["QN"]])] = net
        origin[net] = synth.instances[name][1]["QN"]

    # Two-input resubstitution: a net of the new netlist that no routed net
    # computes may still be one spare gate (and inverters) over two routed nets
    # that read only its sources.
    support_memo = {}

    def support(net):
        """Registers, macro outputs and inputs that a net of the new netlist reads,
        or None if many."""
        if net in support_memo:
            return support_memo[net]
        driver = synth.driver.get(net)
        found = set()
        if net in synth.constants:
            pass
        elif driver is None:
            found = None
        elif driver[0] == "port":
            found = {("port", driver[1])}
        else:
            master, pins = synth.instances[driver[0]]
            cell = cells[master]
            if cell.sequential:
                found = {("register", register_base(driver[0]))}
            elif cell.outputs.get(driver[1]) is None:
                found = {("macro", register_base(driver[0]), driver[1])}
            else:
                for pin in cell.inputs:
                    inner = support(pins[pin]) if pin in pins else set()
                    if inner is None:
                        found = None
                        break
                    found |= inner
        if found is not None and len(found) > args.resub_sources:
            found = None
        support_memo[net] = found
        return found

    routed_source_nets = collections.defaultdict(list)
    for name, (master, pins) in routed.instances.items():
        cell = cells.get(master)
        if cell is None or SPARE.match(name):
            continue
        for pin in cell.output_pins(pins):
            if cell.sequential:
                routed_source_nets[("register", register_base(name))].append(pins[pin])
            elif cell.outputs.get(pin) is None:
                routed_source_nets[("macro", register_base(name), pin)].append(pins[pin])
    for port, direction in routed.ports.items():
        if direction == "input":
            routed_source_nets[("port", port)].append(port)

    def divisors(sources):
        """Routed nets that read only the given sources, and the patch's own nets."""
        inside = set()
        for source in sources:
            inside.update(routed_source_nets.get(source, []))
        inside.update(net for net, value in routed.constants.items())
        todo = list(inside)
        reached = collections.Counter()
        while todo:
            net = todo.pop()
            for instance, pin in routed.loads.get(net, []):
                if instance not in rectifier.gates or instance in spare_names:
                    continue
                cell, pins, outputs = rectifier.gates[instance]
                reached[instance] += 1
                if reached[instance] == sum(1 for input_pin in cell.inputs if input_pin in pins):
                    for output_pin in outputs:
                        if pins[output_pin] not in inside:
                            inside.add(pins[output_pin])
                            todo.append(pins[output_pin])
        found = [net for net in inside if net not in moved_nets and net in old.values]
        found += [net for net in made.values() if net in origin and support(origin[net]) is not None
                  and support(origin[net]) <= sources]
        return sorted(set(found))

    def values_of(net, signatures_old, signatures_new):
        if net in origin:
            return signatures_new.values[origin[net]]
        return signatures_old.values[net]

    def resubstitute(net):
        sources = support(net)
        if not sources:
            return None
        nets = divisors(sources)
        if len(nets) < 2 or len(nets) > args.resub_divisors:
            return None
        table = numpy.stack([values_of(divisor, old, new) for divisor in nets])
        target = new.values[net]
        found = []
        for first in range(len(nets)):
            for invert_first in (False, True):
                a = ~table[first] if invert_first else table[first]
                for invert_second in (False, True):
                    b = ~table if invert_second else table
                    both = a & b
                    for invert_out, wanted in ((False, target), (True, ~target)):
                        for second in numpy.nonzero((both == wanted).all(axis=1))[0]:
                            if second != first:
                                leaf_a = ("nvar" if invert_first else "var", nets[first])
                                leaf_b = ("nvar" if invert_second else "var", nets[second])
                                tree = ("and", [leaf_a, leaf_b])
                                found.append(("not", tree) if invert_out else tree)
                for invert_out, wanted in ((False, target), (True, ~target)):
                    for second in numpy.nonzero(((table[first] ^ table) == wanted).all(axis=1))[0]:
                        if second > first:
                            tree = ("xor", [("var", nets[first]), ("var", nets[second])])
                            found.append(("not", tree) if invert_out else tree)
            if len(found) > 40:
                break
        if not found:
            return None

        def holds(tree):
            for confirm_old, confirm_new in confirm:
                values = {leaf: values_of(leaf, confirm_old, confirm_new) for leaf in nets_in(tree)}
                if digest(tree_value(tree, values)) != digest(confirm_new.values[net]):
                    return False
            return True

        best = None
        for tree in found:
            normal = negation_normal(tree)
            mapper.trees.append(normal)
            price = mapper.best(normal, False)[0]
            if (best is None or price < best[0]) and holds(tree):
                best = (price, normal)
        if best is None:
            return None
        return mapper.net_of(best[1])

    resolved = {}

    def resolve(net):
        """A net of the patched layout with the function of a net of the new netlist."""
        if net in resolved:
            return resolved[net]
        value = new.values[net]
        ones = int(numpy.unpackbits(value.view(numpy.uint8)).sum())
        trusted = TRUSTED_COUNT <= ones <= WORDS * 64 - TRUSTED_COUNT
        reusable = (net not in tainted and trusted) or net in new_outputs
        found = lookup(digest(value), net, False) if reusable else None
        if found:
            resolved[net] = found
            return found
        inverse = lookup(digest(~value), net, True) if reusable else None
        if inverse:
            output = mapper.net_of(("nvar", inverse))
            origin[output] = net
            made[digest(value)] = output
            resolved[net] = output
            return output
        if net in synth.constants:
            output = mapper.net_of(("const", synth.constants[net]))
            resolved[net] = output
            return output
        output = resubstitute(net)
        if output:
            origin.setdefault(output, net)
            made.setdefault(digest(value), output)
            resolved[net] = output
            counter["resubstituted"] += 1
            return output
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no counterpart and no gate to copy")
        instance, _ = driver
        master, pins = synth.instances[instance]
        cell = cells[master]
        if cell.sequential:
            raise SystemExit(f"net {net} comes from register {instance}, which has no counterpart")
        inputs = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                inputs[input_pin] = resolve(pins[input_pin])
        outputs = {pin: net for pin, net in map_gate(master, inputs, cells, mapper).items() if pin in pins}
        check_mapping(mapper.gates, master, inputs, cells, outputs)
        copied.append((instance, master))
        for output_pin, output in outputs.items():
            if output.startswith(args.prefix) and output not in origin:
                origin[output] = pins[output_pin]
            made.setdefault(digest(new.values[pins[output_pin]]), output)
            resolved[pins[output_pin]] = output
        return resolved[net]

    rewired = []
    for instance, pin, net, fixed in substitutions:
        anchor[0] = routed.places.get(instance)
        rewired.append((instance, pin, routed.instances[instance][1][pin], resolve(net)))
    for base in changed:
        name = new_registers[base]
        anchor[0] = routed.places.get(old_registers[base])
        target = resolve(synth.instances[name][1]["D"])
        rewired.append((old_registers[base], "D", routed.instances[old_registers[base]][1]["D"], target))
    new_flops = []
    for base in added:
        name = new_registers[base]
        target = resolve(synth.instances[name][1]["D"])
        new_flops.append((base, target, new_register_nets[base]))

    # the clock gate of each new register in the new netlist, or None
    def clock_gate(net, depth=0):
        driver = synth.driver.get(net)
        if driver is None or depth > 40:
            raise SystemExit(f"clock net {net} has no driver")
        if driver[0] == "port":
            if driver[1] != args.clock:
                raise SystemExit(f"register clocked from port {driver[1]}, not {args.clock}")
            return None
        master, pins = synth.instances[driver[0]]
        if master.startswith("ICG"):
            return driver[0]
        if not CLOCK_CELLS.match(master) or "A" not in pins:
            raise SystemExit(f"clock net {net} is driven by {driver[0]} ({master})")
        return clock_gate(pins["A"], depth + 1)

    # the clock gate ahead of a routed clock net, or None for the clock port
    def routed_gate(net, depth=0):
        driver = routed.driver.get(net)
        if driver is None or depth > 40:
            return "none"
        if driver[0] == "port":
            return None if driver[1] == args.clock else "none"
        master, pins = routed.instances[driver[0]]
        if master.startswith("ICG"):
            return driver[0]
        if not CLOCK_CELLS.match(master) or "A" not in pins:
            return "none"
        return routed_gate(pins["A"], depth + 1)

    # leaf nets behind a routed clock gate, through the tree's buffers
    def leaf_nets(gate):
        master, pins = routed.instances[gate]
        leaves = []
        todo = [pins["GCLK"]]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = 0
            for instance, pin in routed.loads.get(net, []):
                if instance == "port":
                    continue
                load_master, load_pins = routed.instances[instance]
                if CLOCK_CELLS.match(load_master) and pin == "A":
                    todo += [load_pins[p] for p in cells[load_master].output_pins(load_pins)]
                elif pin == "CLK" and load_master.startswith("SDFH"):
                    sinks += 1
            if sinks:
                leaves.append(net)
        return sorted(leaves)

    flop_jobs = []
    for base, d_net, q_net in new_flops:
        gate = clock_gate(synth.instances[new_registers[base]][1]["CLK"])
        if gate is not None:
            gate = escaped(unescape(gate))
            if gate not in routed.instances or not routed.instances[gate][0].startswith("ICG"):
                raise SystemExit(f"clock gate {gate} of {base} is not in the routed layout")
        flop_jobs.append((base, d_net, q_net, gate))

    # places: each new gate at the mean of the pins on its nets, where a routed
    # net counts by its driver and the routed registers that the patch rewires
    gates = [(f"g{index}", kind, inputs, output) for index, (kind, inputs, output) in enumerate(mapper.gates, 1)]
    driver_of = {}
    loads_of = collections.defaultdict(list)
    nets_of = collections.defaultdict(set)
    for gate, kind, inputs, output in gates:
        driver_of[output] = gate
        for net in inputs:
            loads_of[net].append(gate)
        nets_of[gate].update(net for net in inputs + [output] if net != TIE)
    for base, d_net, q_net, clock in flop_jobs:
        driver_of[q_net] = base
        loads_of[d_net].append(base)
        nets_of[base].update(net for net in (d_net, q_net) if net != TIE)
    for instance, pin, old_net, net in rewired:
        loads_of[net].append(instance)
    movable = [gate for gate, _, _, _ in gates] + [base for base, _, _, _ in flop_jobs]
    kind_of = {gate: kind for gate, kind, _, _ in gates}
    kind_of.update({base: "flop" for base, _, _, _ in flop_jobs})
    short = collections.Counter(kind_of.values()) - collections.Counter({kind: len(group) for kind, group in spares.items()})
    if short:
        raise SystemExit(f"too few free spares: {dict(short)} more needed")

    # a flop also leans to its clock gate's registers
    extra_points = {}
    for base, d_net, q_net, clock in flop_jobs:
        if clock is not None:
            sinks = [routed.places[instance] for leaf in leaf_nets(clock) for instance, pin in routed.loads[leaf]
                     if pin == "CLK" and instance in routed.places]
            extra_points[base] = [(sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))]

    def fixed_points(net):
        points = []
        driver = routed.driver.get(net)
        if driver and driver[0] in routed.places:
            points.append(routed.places[driver[0]])
        points += [routed.places[instance] for instance in loads_of.get(net, []) if instance in routed.places]
        return points

    place = {}
    bound = {}

    def centre(name):
        points = list(extra_points.get(name, []))
        for net in nets_of[name]:
            points += fixed_points(net)
            points += [place[other] for other in [driver_of.get(net)] + loads_of.get(net, [])
                       if other in place and other != name]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def relax(rounds):
        for _ in range(rounds):
            for name in movable:
                if name not in bound:
                    point = centre(name)
                    if point is not None:
                        place[name] = point

    relax(30)
    if any(name not in place for name in movable):
        raise SystemExit("a new gate has no connection to place it by")

    # binding: the gate nearest to a free spare of its kind takes it, and the
    # rest settle again around it
    free = {kind: list(group) for kind, group in spares.items()}
    while len(bound) < len(movable):
        best = None
        for name in movable:
            if name in bound:
                continue
            x, y = place[name]
            for spare, cluster in free.get(kind_of[name], []):
                sx, sy = routed.places[spare]
                gap = math.hypot(sx - x, sy - y)
                if best is None or gap < best[0]:
                    best = (gap, name, spare, cluster)
        gap, name, spare, cluster = best
        bound[name] = (spare, cluster, gap)
        free[kind_of[name]].remove((spare, cluster))
        place[name] = routed.places[spare]
        relax(3)

    # Each flop's clock leaf and scan place. Behind a clock gate it takes that
    # gate's leaf and chain neighbours nearest the spare; ungated it keeps its
    # own leaf and goes between ungated neighbours, on that leaf if possible.
    def scan_next(net):
        return [(instance, pin) for instance, pin in routed.loads.get(net, []) if instance != "port" and
                (pin == "SI" or routed.instances[instance][0].startswith("DLL"))]

    edits = []
    flop_edits = []
    joined = set()
    for base, d_net, q_net, clock in flop_jobs:
        spare, cluster, gap = bound[base]
        spare_pins = routed.instances[spare][1]
        sx, sy = routed.places[spare]
        if clock is not None:
            leaves = leaf_nets(clock)
            group = {instance for leaf in leaves for instance, pin in routed.loads[leaf] if pin == "CLK"}
        else:
            leaves = [spare_pins["CLK"]]
            group = None
        best = None
        for leaf in leaves:
            for instance, pin in routed.loads[leaf]:
                if pin != "CLK" or instance in spare_names or SPARE.match(instance) or \
                        not routed.instances[instance][0].startswith("SDFH"):
                    continue
                after = scan_next(routed.instances[instance][1].get("QN"))
                if len(after) != 1 or after[0][1] != "SI":
                    continue
                successor = after[0][0]
                if instance in joined or successor in joined:
                    continue
                successor_clock = routed.instances[successor][1].get("CLK")
                if group is not None and successor not in group:
                    continue
                if group is None and routed_gate(successor_clock) is not None:
                    continue
                fx, fy = routed.places[instance]
                gx, gy = routed.places[successor]
                score = math.hypot(fx - sx, fy - sy) + math.hypot(gx - sx, gy - sy) + \
                    (0 if successor_clock == leaf else 1e6)
                if best is None or score < best[0]:
                    best = (score, leaf, instance, successor)
        if best is None:
            raise SystemExit(f"no scan neighbours for {base} behind {clock}")
        _, leaf, before, after = best
        joined.update((before, after))
        before_pins = routed.instances[before][1]
        flop_edits.append({"register": base, "spare": spare, "clock_gate": unescape(clock) if clock else None,
                           "leaf": leaf, "old_leaf": spare_pins["CLK"], "scan_before": unescape(before),
                           "scan_after": unescape(after), "place_um": [sx / 1000, sy / 1000],
                           "distance_um": round(gap / 1000, 2)})
        if d_net == TIE:
            d_net = cluster_tie[cluster]
        edits += [(spare, "D", d_net), (spare, "QN", q_net), (spare, "CLK", leaf),
                  (spare, "SE", before_pins["SE"]), (spare, "SI", before_pins["QN"]), (after, "SI", q_net)]

    # gate edits: spare inputs off their ties, onto the mapped nets
    used = []
    for gate, kind, inputs, output in gates:
        spare, cluster, gap = bound[gate]
        master, pin_names, output_pin = SPARE_KINDS[kind]
        for pin, net in zip(pin_names, inputs):
            if net == TIE:
                if cluster_tie.get(cluster) is None:
                    raise SystemExit(f"spare cluster {cluster} has no tie net")
                net = cluster_tie[cluster]
            edits.append((spare, pin, net))
        edits.append((spare, output_pin, output))
        used.append({"spare": spare, "master": master, "function": function_text(kind, inputs, output),
                     "place_um": [routed.places[spare][0] / 1000, routed.places[spare][1] / 1000],
                     "distance_um": round(gap / 1000, 2)})
    for flop in flop_edits:
        used.append({"spare": flop["spare"], "master": SPARE_KINDS["flop"][0],
                     "function": f"register {unescape(flop['register'])}", "place_um": flop["place_um"],
                     "distance_um": flop["distance_um"]})
    for instance, pin, old_net, net in rewired:
        if net == TIE:
            raise SystemExit(f"{instance} would take a constant, which this patch does not handle")
        edits.append((instance, pin, net))

    # only pins whose net changes
    edits = [(instance, pin, net) for instance, pin, net in edits if routed.instances[instance][1].get(pin) != net]
    touched = set()
    for instance, pin, net in edits:
        old_net = routed.instances[instance][1].get(pin)
        if old_net:
            touched.add(old_net)
        touched.add(net)

    # The patched netlist, simulated again on patterns of other seeds: every
    # register input, clock gate enable, SRAM input and output must equal the
    # new netlist's, a used spare flop standing for the register it implements.
    patched = Netlist()
    patched.ports = dict(routed.ports)
    patched.constants = dict(routed.constants)
    for name, (master, pins) in routed.instances.items():
        patched.instances[name] = (master, dict(pins))
    for instance, pin, net in edits:
        patched.instances[instance][1][pin] = net
    patched.drivers_and_loads(cells)
    flop_of = {flop["register"]: flop["spare"] for flop in flop_edits}
    patched_registers = dict(routed_of)
    patched_registers.update({spare: new_registers[base] for base, spare in flop_of.items()})
    observed = observed_pins(patched, synth, cells, patched_registers, args.inserted)
    target_nets = {(instance, pin): (patched.instances[instance][1][pin] if instance != "port" else pin)
                   for instance, pin in observed}
    if any(new_registers[base] not in patched_registers.values() for base in new_registers):
        raise SystemExit("a register of the new netlist has no counterpart in the patched one")
    for seed in (RANDOM_SEED + 100, RANDOM_SEED + 200):
        check_sources = {}
        check_old = Signatures(patched, cells, check_sources, set(args.hold), seed)
        check_old.state = spare_state(check_old, flop_of)
        check_old.run()
        check_new = Signatures(synth, cells, check_sources, set(args.hold), seed)
        check_new.run()
        differing = []
        for (instance, pin), target in observed.items():
            net = target_nets[(instance, pin)]
            if digest(check_new.values[target]) != digest(check_old.values.get(net, check_old.zero)):
                differing.append(unescape(f"{instance}/{pin}") if instance != "port" else pin)
        if differing:
            raise SystemExit(f"patched netlist differs on patterns of seed {seed}: {differing[:8]}")
    print(f"patched netlist: all {len(observed)} register inputs, clock gate enables, macro inputs and outputs "
          "equal the new netlist's on two more pattern sets")

    # odb edits
    tcl = ["# Generated by scripts/eco_spares.py from the routed DEF and the resynthesized netlist: do not edit.",
           "proc eco_net {name} {",
           "  set net [[ord::get_db_block] findNet $name]",
           "  if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }",
           "  return $net",
           "}",
           "proc eco_pin {inst pin net} {",
           "  set term [[[ord::get_db_block] findInst $inst] findITerm $pin]",
           "  if {$term eq \"NULL\"} { error \"no pin $pin on $inst\" }",
           "  if {[$term getNet] ne \"NULL\"} { $term disconnect }",
           "  $term connect [eco_net $net]",
           "}"]
    for instance, pin, net in edits:
        tcl.append(f"eco_pin {{{instance}}} {pin} {{{net}}}")
    pathlib.Path(args.tcl).write_text("\n".join(tcl) + "\n")
    names = sorted(touched - set(routed.ports))
    pathlib.Path(args.nets).write_text("".join(net + "\n" for net in names))

    endpoints = [f"{old_registers[base]}/D" for base in sorted(rectified + changed)]
    endpoints += [f"{flop['spare']}/D" for flop in flop_edits] + [f"{flop['spare']}/SI" for flop in flop_edits]
    endpoints += [f"{escaped(flop['scan_after'])}/SI" for flop in flop_edits]
    pathlib.Path(args.endpoints).write_text("".join(pin + "\n" for pin in endpoints))
    pathlib.Path(args.flops).write_text("".join(flop["spare"] + "\n" for flop in flop_edits))
    pathlib.Path(args.through).write_text("".join(f"{bound[gate][0]}/{SPARE_KINDS[kind][2]}\n"
                                                  for gate, kind, _, _ in gates))
    report = {
        "registers_added": added,
        "registers_changed": [unescape(old_registers[base]) for base in sorted(rectified + changed)],
        "rewired_pins": [[unescape(instance), pin, unescape(old_net), net] for instance, pin, old_net, net in rewired],
        "gates_copied": [[unescape(instance), master] for instance, master in copied],
        "spares_used": used,
        "flops": flop_edits,
        "nets_touched": names,
        "endpoints": endpoints,
        "spare_pins": sorted({f"{spare}/{pin}" for spare, pin, _ in edits if spare in spare_names}),
    }
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")

    if args.frozen:
        spares_used = sorted((entry["spare"] for entry in used), key=lambda name: (len(name), name))
        rewired_cells = sorted({unescape(instance) for instance, _, _, _ in rewired} |
                               {flop["scan_after"] for flop in flop_edits})
        lines = ["# Generated by scripts/eco_spares.py (make eco-metal-frozen) from the patch it derives: do not edit.",
                 "# A metal-only ECO keeps every cell and the fill where they are, the pins, the",
                 "# outline, the ports and the netlist, apart from the connections of the spares",
                 "# that the patch uses and of the routed cells whose input it rewires.",
                 "[frozen]",
                 f'start = "{args.start}"',
                 'keep = ["ports", "pins", "pin_order", "outline", "base_layers", "netlist"]',
                 "except = ["]
        lines += [f'  "{name}",' for name in spares_used + rewired_cells]
        lines += ["]",
                  'reason = "a metal-only ECO: the spare cells named here leave their tie cells for the patch\'s nets, '
                  'a used spare flop takes a clock leaf and a place in a scan chain, and the routed cells named here '
                  'take one input from the patch (a changed register\'s cone, or the scan input behind the new flop)"']
        pathlib.Path(args.frozen).write_text("\n".join(lines) + "\n")

    print(f"registers added {len(added)}, changed {len(rectified) + len(changed)}, "
          f"of which {len(rectified)} by rewired pins")
    print(f"gates copied {len(copied)}, nets built by resubstitution {counter['resubstituted']}, spare gates {len(gates)}, "
          f"spare flops {len(flop_jobs)}, nets touched {len(names)}")
    for entry in used:
        print(f"  {entry['spare']:22s} {entry['master']:22s} at {entry['place_um'][0]:7.2f} {entry['place_um'][1]:7.2f}"
              f"  {entry['distance_um']:5.2f} um  {entry['function']}")
    return 0


def function_text(kind, inputs, output):
    inputs = [net if net != TIE else "0" for net in inputs]
    forms = {"inv": "!{0}", "nand2": "!({0} & {1})", "nor2": "!({0} | {1})", "xor2": "{0} ^ {1}",
             "aoi22": "!({0} & {1} | {2} & {3})", "oai22": "!(({0} | {1}) & ({2} | {3}))"}
    return f"{output} = " + forms[kind].format(*(inputs * 2))


def spare_state(signatures, flop_of):
    """A state function in which a spare flop reads as the register it implements."""
    register = {spare: base for base, spare in flop_of.items()}
    plain = signatures.state

    def state(instance, pin):
        if instance in register and pin == "QN":
            return ~signatures.source(("register", register[instance]))
        return plain(instance, pin)

    return state


if __name__ == "__main__":
    sys.exit(main())

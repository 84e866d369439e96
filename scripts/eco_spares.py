#!/usr/bin/env python3
"""Metal-only patch of a routed slice or top: the registers, clock gate enables and
macro inputs whose function differs in a resynthesized netlist get that netlist's cones,
built from routed nets wherever one computes the same function and otherwise from spare
cells, each new gate mapped onto the spare masters and bound to the nearest free spare.
No cell is added, moved or removed."""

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
    "buf": ("BUFx4_ASAP7_75t_R", ["A"], "Y"),
}
# A spare with its inputs paired stands in for a smaller gate: an AOI22 or
# OAI22 for a NOR2 or NAND2, and any inverting gate for an inverter.
PAIRED = {"nand2": ["oai22"], "nor2": ["aoi22"], "inv": ["nand2", "nor2", "oai22", "aoi22"]}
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

    def __init__(self, new_net, complement=lambda net: None):
        self.new_net = new_net
        self.complement = complement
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
            yield (int(inverted and self.complement(node[1]) is None), ("leaf", node[1], inverted))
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
            if self.complement(net) is not None:
                return self.complement(net)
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


def observed_pins(netlist, synth, cells, registers, inserted, inserted_inputs=()):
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
                if pin.startswith(tuple(inserted_inputs)):
                    continue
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

    def cone_pins(self, targets, depth):
        """Input pins of the gates within some levels ahead of the target pins
        (register inputs, clock gate enables, macro inputs), and those pins."""
        pins_found = list(targets)
        nets = [self.routed.instances[instance][1][pin] for instance, pin in targets]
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
        """The changed target pins that a rewiring fixes on every given pattern set,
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
                    if (sink, sink_pin) in changed:
                        now_fixed.add((sink, sink_pin))
                elif (sink, sink_pin) not in changed:
                    return None
            fixed = now_fixed if fixed is None else fixed & now_fixed
        return fixed

    def simulate_net(self, net, value, old):
        """The values behind a routed net that takes the given value, and the pins beyond."""
        gates = set()
        sinks = []
        for load, load_pin in self.routed.loads.get(net, []):
            if load in self.gates:
                found, beyond = self.fanout(load)
                gates.update(found)
                sinks += beyond
            else:
                sinks.append((load, load_pin, net))
        values = {net: value}
        for gate in sorted(gates, key=self.order.get):
            cell, pins, outputs = self.gates[gate]
            inputs = {pin: values.get(pins[pin], old.values[pins[pin]]) for pin in cell.inputs if pin in pins}
            for output_pin in outputs:
                key = (cell.name, output_pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(cell.outputs[output_pin])
                values[pins[output_pin]] = self.compiled[key](inputs, old.zero, old.one)
        return values, list(dict.fromkeys(sinks))

    def trial_net(self, net, values, changed, sets):
        """A new value on every load of a routed net: the changed target pins it
        mends and the bits of difference it removes, or None if it breaks a pin
        that is not a changed target."""
        fixed = set()
        gain = 0
        for (old, new), value in zip(sets, values):
            after, sinks = self.simulate_net(net, value, old)
            for sink, sink_pin, sink_net in sinks:
                got = after.get(sink_net, old.values[sink_net])
                key = (sink, sink_pin) if sink != "port" else ("port", sink_pin)
                target = self.observed.get(key)
                if target is None or key not in changed:
                    wanted = old.values[sink_net] if target is None else new.values[target]
                    if digest(got) != digest(wanted):
                        return None
                    continue
                before = int(numpy.unpackbits((old.values[sink_net] ^ new.values[target]).view(numpy.uint8)).sum())
                now = int(numpy.unpackbits((got ^ new.values[target]).view(numpy.uint8)).sum())
                gain += before - now
                if now == 0:
                    fixed.add(key)
        return fixed, gain

    def apply_net(self, net, values):
        changed_nets = set()
        for (old, new), value in zip(self.sets, values):
            after, _ = self.simulate_net(net, value, old)
            old.values.update(after)
            changed_nets.update(after)
        return changed_nets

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
    parser.add_argument("--inserted-inputs", nargs="*", default=["scan_in"],
                        help="block inputs that layout rewired, such as a slice's scan input")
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
    parser.add_argument("--frozen-target", default="make eco-metal-frozen", help="the make target that copies the table")
    parser.add_argument("--gated-rewiring", action="store_true",
                        help="first rewire the loads of routed nets that a new register gates")
    parser.add_argument("--gating-depth", type=int, default=1,
                        help="levels behind a gate's other input where a new register may gate the logic")
    parser.add_argument("--difference", action="store_true",
                        help="changed targets as old | X or old & !X, new registers as S1 | (S2 ? A : q), before any copy")
    parser.add_argument("--difference-depth", type=int, default=8, help="levels of routed logic ahead of the targets "
                        "whose nets serve as literals")
    parser.add_argument("--paired", action="store_true", help="AOI22 and OAI22 with paired inputs serve as NOR2 and NAND2")
    parser.add_argument("--hop-buffer", type=float, help="a spare buffer drives any hop longer than this, in um")
    parser.add_argument("--reach", type=float, help="spares within this distance of the cone, in um, are counted and used")
    parser.add_argument("--loaded", help="routed nets that gain a load, to write")
    parser.add_argument("--used", help="used spares, one a line, sorted, to write")
    parser.add_argument("--slack", help="setup slack of the start layout in ps, lines of 'net NAME SLACK' and "
                        "'pin INSTANCE/PIN SLACK'; gatings move to the input with the most, and hops on nets with "
                        "little weigh more")
    parser.add_argument("--improve", action="store_true",
                        help="after the first binding, move and swap bound spares while the weighted wire falls")
    args = parser.parse_args(argv)

    slack = {"net": {}, "pin": {}}
    if args.slack:
        for line in pathlib.Path(args.slack).read_text().splitlines():
            kind, name, value = line.split()
            slack[kind][name] = float(value) if value not in ("INF", "inf") else math.inf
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
    observed = observed_pins(routed, synth, cells, routed_of, args.inserted, args.inserted_inputs)
    rectifier = Rectifier(routed, synth, cells, [(old, new)] + confirm, observed)

    # Clock gate enables and macro inputs whose function changed are targets
    # as register inputs are: rewired and simulated again the same way.
    changed_pins = sorted((instance, pin) for (instance, pin), target in observed.items()
                          if instance != "port" and pin != "D" and
                          digest(new.values[target]) != digest(old.values[routed.instances[instance][1][pin]]))
    for instance, pin in changed_pins:
        print(f"changed target {unescape(instance)}/{pin}")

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
    remaining = {(old_registers[base], "D") for base in changed} | set(changed_pins)
    substitutions = []
    refused = set()
    moved_nets = set()

    gatings = []
    if args.gated_rewiring:
        gatings, gated_nets = gated_rewiring(args, routed, synth, cells, old, new, added, new_registers, tainted,
                                             rectifier, remaining, spare_names)
        moved_nets |= gated_nets
    # with gatings, what is left takes a select over its routed input instead
    cone = rectifier.cone_pins(sorted(remaining), args.depth) if not args.gated_rewiring else []
    while remaining and cone:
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
              f"{', '.join(pin_text(target) for target in sorted(fixed))}")
    rectified = [base for base in changed if (old_registers[base], "D") not in remaining]
    changed = [base for base in changed if (old_registers[base], "D") in remaining]
    changed_pins = [target for target in changed_pins if target in remaining]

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

    # a routed net that carries a leaf's complement saves its inverter
    complements = {}

    def complement(net):
        if net not in complements:
            complements[net] = None
            driver = routed.driver.get(net)
            if args.difference and driver and driver[0] in rectifier.gates and \
                    routed.instances[driver[0]][0].startswith("INV"):
                complements[net] = routed.instances[driver[0]][1]["A"]
            elif args.difference and net in old.values and net not in moved_nets:
                for rank, other in sorted(candidates.get(digest(~old.values[net]), [])):
                    if other not in moved_nets and all(digest(set_old.values[other]) == digest(~set_old.values[net])
                                                       for set_old, _ in rectifier.sets[1:]):
                        complements[net] = other
                        break
        return complements[net]

    mapper = Mapper(new_net, complement)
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

    def popcount(value):
        return int(numpy.unpackbits(value.view(numpy.uint8)).sum())

    def fan_in(net, limit=400):
        found = []
        seen = {net}
        todo = collections.deque([net])
        while todo and len(found) < limit:
            current = todo.popleft()
            driver = synth.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            master, pins = synth.instances[driver[0]]
            if cells[master].sequential:
                continue
            for pin in cells[master].inputs:
                if pin in pins and pins[pin] not in seen:
                    seen.add(pins[pin])
                    found.append(pins[pin])
                    todo.append(pins[pin])
        return found

    prices = {}

    def price(net, depth=0):
        """Gates that building a net of the new netlist would copy, roughly: none
        for a net that a routed net or the patch already carries."""
        if net in prices:
            return prices[net]
        value = new.values[net]
        if net in new_outputs or digest(value) in made or \
                (net not in tainted and (digest(value) in candidates or digest(~value) in candidates)):
            return 0
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port" or depth > 8:
            return 1
        master, pins = synth.instances[driver[0]]
        if cells[master].sequential:
            return 1
        prices[net] = min(50, 1 + sum(price(pins[pin], depth + 1) for pin in cells[master].inputs if pin in pins))
        return prices[net]

    select_nets = {}

    def select_form(new_net_name, old_of, old_leaf):
        """The new net as a select between a net of the new netlist and the old
        input (a routed net, or a new register's own output): new = S ? A : old,
        where S, one net or the and of two, covers every pattern where they
        differ, confirmed on two more pattern sets. Gives a tree or None."""
        target = new.values[new_net_name]
        before = old_of(old, new)
        diff = target ^ before
        if not diff.any():
            return None
        cone = [net for net in fan_in(new_net_name) if net in new.values]

        def term_value(signatures, term):
            net, inverted = term
            return ~signatures.values[net] if inverted else signatures.values[net]

        covers = sorted(((price(net), net, inverted) for net in cone for inverted in (False, True)
                         if not (diff & ~term_value(new, (net, inverted))).any()))[:60]
        selects = [[(net, inverted)] for _, net, inverted in covers]
        selects += [[(first[1], first[2]), (second[1], second[2])] for first, second in itertools.combinations(covers, 2)]
        best = None
        for terms in selects:
            mask = new.one
            for term in terms:
                mask = mask & term_value(new, term)
            if not (~mask).any():
                continue
            select_price = sum(price(net) for net, _ in terms) + len(terms) - 1
            if best is not None and select_price >= best[0][0]:
                continue
            wanted = digest(target & mask)
            choices = []
            if wanted == digest(new.zero):
                choices.append((0, 0, None))
            if wanted == digest(mask):
                choices.append((0, 1, None))
            for other in cone:
                for inverted in (False, True):
                    if digest(term_value(new, (other, inverted)) & mask) == wanted:
                        choices.append((price(other), None, (other, inverted)))
            for other_price, constant, other in sorted(choices, key=lambda choice: choice[0]):
                score = (select_price + other_price, popcount(mask))
                if best is not None and score >= best[0]:
                    break
                holds = True
                for confirm_old, confirm_new in confirm:
                    select_value = confirm_new.one
                    for term in terms:
                        select_value = select_value & term_value(confirm_new, term)
                    if constant is not None:
                        other_value = confirm_new.one if constant else confirm_new.zero
                    else:
                        other_value = term_value(confirm_new, other)
                    result = (select_value & other_value) | (~select_value & old_of(confirm_old, confirm_new))
                    if digest(result) != digest(confirm_new.values[new_net_name]):
                        holds = False
                        break
                if holds:
                    best = (score, terms, constant, other)
                    break
        if best is None:
            return None
        _, terms, constant, other = best
        print(f"  select {terms} price {best[0]}, then {other if constant is None else constant}")
        # one select net serves every bit that it selects
        key = tuple(terms)
        if key not in select_nets:
            leaves = [("nvar" if inverted else "var", resolve(net)) for net, inverted in terms]
            select_nets[key] = leaves[0][1] if len(leaves) == 1 and leaves[0][0] == "var" else \
                mapper.net_of(negation_normal(leaves[0] if len(leaves) == 1 else ("and", leaves)))
        select = ("var", select_nets[key])
        if constant == 0:
            return ("and", [("nvar", select[1]), old_leaf])
        if constant == 1:
            return ("or", [select, old_leaf])
        other_leaf = ("nvar" if other[1] else "var", resolve(other[0]))
        return ("or", [("and", [select, other_leaf]), ("and", [("nvar", select[1]), old_leaf])])

    # Difference forms. A changed target is first tried as a small function
    # of its own routed input: old | X or old & !X, and a new register with an
    # enable as S1 | (S2 ? A : q). X, S1 and S2 are ands of literals (routed
    # nets, new registers, controls already built), so that a decode serves
    # every target that needs it; the forms are confirmed on every pattern set.
    literal_pool = {}
    control_nets = {}

    # every pattern set side by side, so that a rare difference (a write to
    # one address) is met often enough that no literal fits it by chance
    def spread(function):
        return numpy.concatenate([function(set_old, set_new) for set_old, set_new in rectifier.sets])

    def all_literal(literal):
        return spread(lambda set_old, set_new: literal_value(literal, set_old, set_new))

    def all_conjunction(literals):
        return spread(lambda set_old, set_new: conjunction_value(literals, set_old, set_new))

    def all_net(net):
        return spread(lambda set_old, set_new: values_of(net, set_old, set_new))

    def all_new(net):
        return spread(lambda set_old, set_new: set_new.values[net])

    def pool():
        if literal_pool:
            return literal_pool
        nets = set()
        todo = [routed.instances[instance][1][pin] for instance, pin in sorted(remaining)]
        seen = set()
        for _ in range(args.difference_depth):
            following = []
            for net in todo:
                driver = routed.driver.get(net)
                if net in seen or driver is None or driver[0] not in rectifier.gates:
                    continue
                seen.add(net)
                cell, pins, outputs = rectifier.gates[driver[0]]
                following += [pins[pin] for pin in cell.inputs if pin in pins]
            nets.update(following)
            todo = following
        # register outputs, and their inverted or buffered copies
        for name, (master, pins) in routed.instances.items():
            cell = cells.get(master)
            if cell is not None and cell.sequential and not SPARE.match(name):
                for pin in cell.output_pins(pins):
                    nets.add(pins[pin])
                    for load, _ in routed.loads.get(pins[pin], []):
                        if load in rectifier.gates and routed.instances[load][0].startswith(("INV", "BUF", "HB")):
                            nets.update(rectifier.gates[load][1][out] for out in rectifier.gates[load][2])
        nets = sorted(net for net in nets if net in old.values and net not in moved_nets and
                      net not in routed.constants and routed.driver.get(net, ("",))[0] not in spare_names)
        nets += sorted(new_register_nets.values())
        by_function = {}
        for net in nets:
            key = digest(all_net(net))
            if key in by_function:
                continue
            by_function[key] = net
        literal_pool["nets"] = list(by_function.values())
        literal_pool["table"] = numpy.stack([all_net(net) for net in literal_pool["nets"]])
        print(f"difference literals: {len(literal_pool['nets'])} routed nets and new registers")
        return literal_pool

    def literal_value(literal, signatures_old, signatures_new):
        net, inverted = literal
        if net in control_nets:
            value = signatures_new.one
            for part in control_nets[net]:
                value = value & literal_value(part, signatures_old, signatures_new)
        else:
            value = values_of(net, signatures_old, signatures_new)
        return ~value if inverted else value

    def conjunction_value(literals, signatures_old, signatures_new):
        value = signatures_new.one
        for literal in literals:
            value = value & literal_value(literal, signatures_old, signatures_new)
        return value

    def choices(extra):
        table = pool()["table"]
        nets = pool()["nets"]
        if extra:
            table = numpy.concatenate([table, numpy.stack([all_literal((net, False)) for net in extra])])
            nets = nets + list(extra)
        return nets, table

    def covering(ones, zeros, limit=6):
        """An and of literals that is 1 wherever ones is and, as far as the
        literals allow, 0 wherever zeros is; built controls come first."""
        nets, table = choices(sorted(control_nets))
        literals = []
        left = zeros.copy()
        for _ in range(limit):
            if not left.any():
                break
            best = None
            for inverted in (False, True):
                values = ~table if inverted else table
                covers = ~((ones & ~values).any(axis=1))
                removed = numpy.bitwise_count(left & ~values).sum(axis=1)
                removed = numpy.where(covers, removed, 0)
                index = int(numpy.argmax(removed))
                # a built control wins a tie, so that its gates serve again
                score = (int(removed[index]), nets[index] in control_nets)
                for control in range(len(pool()["nets"]), len(nets)):
                    if covers[control] and int(removed[control]) == score[0]:
                        index, score = control, (score[0], True)
                if score[0] and (best is None or score > best[0]):
                    best = (score, (nets[index], inverted))
            if best is None:
                break
            literals.append(best[1])
            left = left & all_literal(best[1])
        return literals, left

    def implicant(ones, zeros, limit=6):
        """An and of literals that is 0 wherever zeros is and 1 on as many of
        ones as it can, with redundant literals dropped."""
        nets, table = choices(sorted(control_nets))
        literals = []
        kept = ones.copy()
        left = zeros.copy()
        for _ in range(limit):
            if not left.any():
                break
            best = None
            for inverted in (False, True):
                values = ~table if inverted else table
                # the literal that removes most, of those that keep at least
                # half of what is kept so far
                removed = numpy.bitwise_count(left & ~values).sum(axis=1).astype(numpy.int64)
                keeps = numpy.bitwise_count(kept & values).sum(axis=1).astype(numpy.int64)
                score = numpy.where((removed > 0) & (2 * keeps >= popcount(kept)), removed * (1 << 20) + keeps, -1)
                index = int(numpy.argmax(score))
                if score[index] > 0 and (best is None or score[index] > best[0]):
                    best = (int(score[index]), (nets[index], inverted))
            if best is None:
                return None
            literals.append(best[1])
            value = all_literal(best[1])
            kept = kept & value
            left = left & value
        if left.any() or not kept.any():
            return None
        for literal in list(literals):
            trial = [other for other in literals if other != literal]
            if trial and not (zeros & all_conjunction(trial)).any():
                literals = trial
        return literals

    def control(literals):
        """The net that carries an and of literals, built once."""
        if len(literals) == 1 and not literals[0][1]:
            return literals[0][0]
        key = tuple(sorted(literals))
        for net, parts in control_nets.items():
            if tuple(sorted(parts)) == key:
                return net
        leaves = [("nvar" if inverted else "var", net) for net, inverted in literals]
        net = mapper.net_of(negation_normal(leaves[0] if len(leaves) == 1 else ("and", leaves)))
        control_nets[net] = list(literals)
        return net

    def single(ones, zeros, extra=()):
        """A literal that is 1 on ones and 0 on zeros, or an or of two."""
        nets, table = choices(sorted(control_nets) + list(extra))
        found = []
        for inverted in (False, True):
            values = ~table if inverted else table
            fits = ~((ones & ~values).any(axis=1)) & ~((zeros & values).any(axis=1))
            found += [(nets[index], inverted) for index in numpy.nonzero(fits)[0]]
        if found:
            return [min(found, key=lambda literal: (literal[0] not in control_nets, literal[1]))]
        # an or of two literals, each 0 on zeros
        for inverted in (False, True):
            values = ~table if inverted else table
            clean = numpy.nonzero(~((zeros & values).any(axis=1)) & (ones & values).any(axis=1))[0]
            for first in clean:
                rest = ones & ~values[first]
                for other_inverted in (False, True):
                    others = ~table if other_inverted else table
                    fits = ~((rest & ~others).any(axis=1)) & ~((zeros & others).any(axis=1))
                    hits = numpy.nonzero(fits)[0]
                    if len(hits):
                        return [(nets[first], inverted), (nets[hits[0]], other_inverted)]
        return None

    def literal_tree(literal):
        return ("nvar" if literal[1] else "var", literal[0])

    def either_tree(literals):
        trees = [literal_tree(literal) for literal in literals]
        return trees[0] if len(trees) == 1 else ("or", trees)

    def either_value(literals, signatures_old, signatures_new):
        value = signatures_new.zero
        for literal in literals:
            value = value | literal_value(literal, signatures_old, signatures_new)
        return value

    def holds_everywhere(form, new_net_name):
        return all(digest(form(set_old, set_new)) == digest(set_new.values[new_net_name])
                   for set_old, set_new in rectifier.sets)

    def difference_form(new_net_name, old_net, common):
        """new = old | C & R or old & !(C & R), C the targets' common control."""
        before = all_net(old_net)
        target = all_new(new_net_name)
        change = before ^ target
        if not change.any():
            return None, "unchanged"
        if not (change & ~before).any():
            kind, zeros = "clear", before & target
        elif not (change & before).any():
            kind, zeros = "set", ~before & ~target
        else:
            return None, "both ways"
        gate = all_conjunction(control_nets.get(common, [(common, False)])) if common else ~numpy.zeros_like(change)
        residual = [] if not (zeros & gate).any() else single(change, zeros & gate)
        if residual is None:
            return None, "no residual"
        terms = ([("var", common)] if common else []) + ([either_tree(residual)] if residual else [])
        term = terms[0] if len(terms) == 1 else ("and", terms)

        def form(set_old, set_new):
            value = conjunction_value(control_nets.get(common, [(common, False)]), set_old, set_new) \
                if common else set_new.one
            if residual:
                value = value & either_value(residual, set_old, set_new)
            old_value = values_of(old_net, set_old, set_new)
            return old_value & ~value if kind == "clear" else old_value | value

        if not holds_everywhere(form, new_net_name):
            return None, "not confirmed"
        tree = ("and", [("var", old_net), ("not", term)]) if kind == "clear" else ("or", [("var", old_net), term])
        return tree, f"{kind} by {'common' if common else ''}{' & ' if common and residual else ''}" \
                     f"{' | '.join(('!' if inverted else '') + net for net, inverted in residual or [])}"

    def common_control(targets):
        """The and of literals shared by every difference of the targets."""
        ones = zeros = None
        for new_net_name, old_net in targets:
            before = all_net(old_net)
            target = all_new(new_net_name)
            if ones is None:
                ones = zeros = numpy.zeros_like(before)
            change = before ^ target
            ones = ones | change
            zeros = zeros | (~change & (before if not (change & ~before).any() else ~before))
        literals, _ = covering(ones, zeros)
        if not literals:
            return None
        net = control(literals)
        print(f"common control {net} = " + " & ".join(('!' if inverted else '') + name for name, inverted in literals))
        return net

    def hold_change(base):
        """A new register's set term, and where it changes otherwise."""
        name = new_registers[base]
        d_value = all_new(synth.instances[name][1]["D"])
        q = all_literal((new_register_nets[base], True))
        rises = d_value & ~q
        set_literals = implicant(rises, ~d_value) if rises.any() else None
        set_value = all_conjunction(set_literals) if set_literals else numpy.zeros_like(q)
        return set_literals, set_value, (d_value ^ q) & ~set_value

    # The new registers with a load term share one, found over all their
    # changes together, which keeps a rare write from being fitted by chance.
    shared_load = [None]

    def common_load(bases):
        ones = zeros = None
        for base in bases:
            d_value = all_new(synth.instances[new_registers[base]][1]["D"])
            exact = single(d_value, ~d_value)
            if exact is not None and len(exact) == 1:
                continue
            set_literals, set_value, change = hold_change(base)
            if not change.any() or not set_literals:
                continue
            if ones is None:
                ones, zeros = change, ~set_value
            else:
                ones, zeros = ones | change, zeros & ~set_value
        if ones is None:
            return
        literals, _ = covering(ones, zeros & ~ones)
        shared_load[0] = literals
        print("common load " + " & ".join(('!' if inverted else '') + net for net, inverted in literals))

    def hold_form(base):
        """A new register's input as S1 | (S2 ? A : q): a set term, and a load
        of A under S2, q being the register's own output."""
        name = new_registers[base]
        d_value = all_new(synth.instances[name][1]["D"])
        q_literal = (new_register_nets[base], True)
        exact = single(d_value, ~d_value)
        if exact is not None and len(exact) == 1:
            return literal_tree(exact[0]), "follows " + ('!' if exact[0][1] else '') + exact[0][0]
        set_literals, set_value, change = hold_change(base)
        literals = shared_load[0] if shared_load[0] and not (change & ~all_conjunction(shared_load[0])).any() else \
            covering(change, ~set_value & ~change)[0]
        if not literals:
            return None, "no load term"
        load = all_conjunction(literals) & ~set_value
        data = single(d_value & load, ~d_value & load)
        if (data is None or len(data) != 1) and args.improve:
            # a load made of new registers alone: random patterns set them
            # half the time, so the covering may miss one of them
            pool = sorted({net for net in new_register_nets.values() if net != new_register_nets[base]} |
                          {net for net, _ in set_literals or []})
            pool = [(net, inverted) for net in pool for inverted in (True, False) if (net, inverted) not in literals]
            for extra in itertools.chain(([one] for one in pool), itertools.combinations(pool, 2)):
                trial = all_conjunction(literals + list(extra)) & ~set_value
                found = single(d_value & trial, ~d_value & trial)
                if found is not None and len(found) == 1 and not (change & ~trial).any():
                    literals, load, data = literals + list(extra), trial, found
                    shared_load[0] = literals
                    break
        if data is None or len(data) != 1:
            return None, f"no data literal under {literals}, set {set_literals}"
        set_net = control(set_literals) if set_literals else None
        load_net = control(literals)

        def form(set_old, set_new):
            select = literal_value((load_net, False), set_old, set_new)
            value = (select & literal_value(data[0], set_old, set_new)) | \
                (~select & literal_value(q_literal, set_old, set_new))
            if set_net:
                value = value | literal_value((set_net, False), set_old, set_new)
            return value

        if not holds_everywhere(form, synth.instances[name][1]["D"]):
            return None, "not confirmed"
        mux = ("or", [("and", [("var", load_net), literal_tree(data[0])]),
                      ("and", [("nvar", load_net), literal_tree(q_literal)])])
        tree = ("or", [("var", set_net), mux]) if set_net else mux
        return tree, f"set {set_net}, load {load_net} of " + ('!' if data[0][1] else '') + data[0][0]

    def patched_input(new_net_name, old_net):
        before = len(mapper.gates)
        if args.difference:
            tree, shape = difference_form(new_net_name, old_net, common[0])
            if tree is not None:
                output = mapper.net_of(negation_normal(tree))
                shapes.append({"target": old_net, "shape": shape, "gates": len(mapper.gates) - before})
                print(f"difference over {old_net} for {new_net_name}: {shape}, {len(mapper.gates) - before} spare gates")
                return output
            print(f"no difference form over {old_net} for {new_net_name} ({shape})")
        if args.gated_rewiring:
            tree = select_form(new_net_name, lambda set_old, set_new: set_old.values[old_net], ("var", old_net))
            if tree is not None:
                output = mapper.net_of(negation_normal(tree))
                print(f"select over {old_net} for {new_net_name}: {len(mapper.gates) - before} spare gates")
                return output
        output = resolve(new_net_name)
        if args.gated_rewiring:
            print(f"{new_net_name} built: {len(mapper.gates) - before} spare gates")
        return output

    def gating_pin(net, kind):
        """An input of the net's driver that gates its output alone (an and
        input for an and gating), with more slack than the net and a routed
        complement for a one-gate gating; or None."""
        driver = routed.driver.get(net)
        if kind != "and" or driver is None or driver[0] not in rectifier.gates:
            return None
        cell, pins, outputs = rectifier.gates[driver[0]]
        if len(outputs) != 1:
            return None
        inputs = [pin for pin in cell.inputs if pin in pins]
        table = truth_table(cell.outputs[outputs[0]], inputs)
        best = None
        for position, pin in enumerate(inputs):
            # the output is this pin and-ed with the rest when it is 0 with the pin at 0
            if any(table[row] for row, bits in enumerate(itertools.product((0, 1), repeat=len(inputs)))
                   if bits[position] == 0):
                continue
            pin_net = pins[pin]
            if pin_net in routed.constants or complement(pin_net) is None:
                continue
            value = slack["pin"].get(unescape(driver[0]) + "/" + pin)
            # one load instead of the net's several is worth a few ps
            if value is None or value < slack["net"].get(net, math.inf) - 5:
                continue
            if best is None or value > best[0]:
                best = (value, driver[0], pin, pin_net)
        return best[1:] if best else None

    shapes = []
    common = [None]
    if args.difference:
        pairs = [(synth.instances[new_registers[base]][1]["D"], routed.instances[old_registers[base]][1]["D"])
                 for base in changed]
        pairs += [(observed[target], routed.instances[target[0]][1][target[1]]) for target in changed_pins]
        if pairs:
            common[0] = common_control(pairs)
    rewired = []
    for instance, pin, net, fixed in substitutions:
        anchor[0] = routed.places.get(instance)
        rewired.append((instance, pin, routed.instances[instance][1][pin], resolve(net)))
    for base in changed:
        name = new_registers[base]
        anchor[0] = routed.places.get(old_registers[base])
        old_d = routed.instances[old_registers[base]][1]["D"]
        rewired.append((old_registers[base], "D", old_d, patched_input(synth.instances[name][1]["D"], old_d)))
    for instance, pin in changed_pins:
        anchor[0] = routed.places.get(instance)
        old_input = routed.instances[instance][1][pin]
        rewired.append((instance, pin, old_input, patched_input(observed[(instance, pin)], old_input)))
    for net, base, inverted, kind in gatings:
        term = ("nvar" if inverted else "var", new_register_nets[base])
        gated_pin = gating_pin(net, kind) if args.slack else None
        if gated_pin is not None:
            instance, pin, pin_net = gated_pin
            output = mapper.net_of(negation_normal((kind, [("var", pin_net), term])))
            rewired.append((instance, pin, pin_net, output))
            print(f"gating {unescape(instance)}/{pin} ({pin_net}, slack {slack['pin'][unescape(instance) + '/' + pin]:.1f} ps) "
                  f"for the loads of {net} (slack {slack['net'].get(net, math.inf):.1f} ps)")
            continue
        output = mapper.net_of(negation_normal((kind, [("var", net), term])))
        for instance, pin in routed.loads.get(net, []):
            if instance != "port":
                rewired.append((instance, pin, net, output))
    new_flops = []
    if args.difference:
        common_load(added)
    for base in added:
        name = new_registers[base]
        before = len(mapper.gates)
        tree = None
        if args.difference:
            tree, shape = hold_form(base)
            print(f"input of {base}: {shape}")
            if tree is not None:
                shapes.append({"target": base, "shape": shape})
        if tree is None and args.gated_rewiring:
            # a register with a write enable holds its own output on D
            output = synth.instances[name][1]["QN"]
            tree = select_form(synth.instances[name][1]["D"], lambda set_old, set_new: ~set_new.values[output],
                               ("nvar", new_register_nets[base]))
        target = mapper.net_of(negation_normal(tree)) if tree is not None else resolve(synth.instances[name][1]["D"])
        if args.gated_rewiring:
            print(f"input of {base} built: {len(mapper.gates) - before} spare gates")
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
    if args.reach is None:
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

    free = {kind: list(group) for kind, group in spares.items()}
    spare_count = None
    if args.reach is not None:
        free, spare_count = spares_in_reach(args, routed, free, kind_of, movable, nets_of, fixed_points)
        print("spares by master, needed and free within reach: " +
              ", ".join(f"{kind} {entry['needed']}/{entry['free']}" for kind, entry in sorted(spare_count.items())))
        short = {kind: entry["short"] for kind, entry in spare_count.items() if entry["short"]}
        if short:
            pathlib.Path(args.report).write_text(json.dumps({"spare_count": spare_count, "stopped": True}, indent=1) + "\n")
            raise SystemExit(f"too few free spares within {args.reach} um of the cone: {short} more needed")

    # two new flops in a row (a synchronizer) take the two flops of one
    # cluster; the second may read the first through an inverter, since the
    # spare flops have only QN
    flop_q = {q_net: base for base, d_net, q_net, clock in flop_jobs}
    synchronizer = set()
    for gate, kind, inputs, output in gates:
        if kind == "inv" and inputs[0] in flop_q:
            flop_q.setdefault(output, flop_q[inputs[0]])
    for base, d_net, q_net, clock in flop_jobs:
        first = flop_q.get(d_net)
        if first is None or first in bound or base in bound:
            continue
        clusters = collections.defaultdict(list)
        for spare, cluster in free.get("flop", []):
            clusters[cluster].append(spare)
        best = None
        for cluster, group in clusters.items():
            for one, two in itertools.permutations(group, 2):
                gap = math.dist(place[first], routed.places[one]) + math.dist(place[base], routed.places[two])
                if best is None or gap < best[0]:
                    best = (gap, cluster, one, two)
        if best is None:
            raise SystemExit(f"no cluster has two free flops for {first} and {base}")
        _, cluster, one, two = best
        synchronizer.update((first, base))
        for name, spare in ((first, one), (base, two)):
            bound[name] = (spare, cluster, math.dist(place[name], routed.places[spare]))
            free["flop"].remove((spare, cluster))
            place[name] = routed.places[spare]
        relax(3)

    # binding: the gate nearest to a free spare of its kind takes it, and the
    # rest settle again around it
    bound_kind = {}
    while len(bound) < len(movable):
        best = None
        for name in movable:
            if name in bound:
                continue
            x, y = place[name]
            choices = [(kind_of[name], 0)]
            if args.paired and not free.get(kind_of[name]):
                # a paired gate stands in once its own kind is used up, from
                # what the gates of that kind leave
                waiting = collections.Counter(kind_of[other] for other in movable if other not in bound)
                choices += [(kind, 0) for kind in PAIRED.get(kind_of[name], [])
                            if len(free.get(kind, [])) > waiting[kind]]
            for kind, penalty in choices:
                for spare, cluster in free.get(kind, []):
                    sx, sy = routed.places[spare]
                    gap = math.hypot(sx - x, sy - y)
                    if best is None or gap + penalty < best[0]:
                        best = (gap + penalty, name, spare, cluster, kind, gap)
        if best is None:
            raise SystemExit(f"no free spare left for {[name for name in movable if name not in bound][:4]}")
        _, name, spare, cluster, kind, gap = best
        bound[name] = (spare, cluster, gap)
        bound_kind[name] = kind
        free[kind].remove((spare, cluster))
        place[name] = routed.places[spare]
        relax(3)

    if args.improve:
        improve_binding(args, routed, movable, kind_of, bound, bound_kind, free, nets_of, driver_of, loads_of,
                        place, synchronizer, slack["net"])

    # a spare buffer on each hop longer than the limit, beside its driver
    if args.hop_buffer is not None:
        gates, flop_jobs, rewired = hop_buffers(args, routed, gates, flop_jobs, rewired, bound, bound_kind, free,
                                                new_net, spare_count, slack["net"])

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
        root = routed_gate(leaves[0]) if group is None else None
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
                if group is None and routed_gate(successor_clock) != root:
                    continue
                fx, fy = routed.places[instance]
                gx, gy = routed.places[successor]
                score = math.hypot(fx - sx, fy - sy) + math.hypot(gx - sx, gy - sy) + \
                    (0 if successor_clock == leaf else 1e6)
                if best is None or score < best[0]:
                    best = (score, leaf, instance, successor)
        if best is None and group is None:
            # no pair on the spare's own leaf: the nearest pair of flops of the
            # same root, the spare keeping its leaf
            for instance, (master, pins) in routed.instances.items():
                if not master.startswith("SDFH") or SPARE.match(instance) or instance in joined or \
                        instance not in routed.places or routed_gate(pins.get("CLK")) != root:
                    continue
                after = scan_next(pins.get("QN"))
                if len(after) != 1 or after[0][1] != "SI" or after[0][0] in joined:
                    continue
                successor = after[0][0]
                if routed_gate(routed.instances[successor][1].get("CLK")) != root:
                    continue
                fx, fy = routed.places[instance]
                gx, gy = routed.places[successor]
                score = math.hypot(fx - sx, fy - sy) + math.hypot(gx - sx, gy - sy)
                if best is None or score < best[0]:
                    best = (score, leaves[0], instance, successor)
        if best is None:
            driver = routed.driver.get(leaves[0])
            raise SystemExit(f"no scan neighbours for {base} behind {clock} (leaf {leaves[0]} from {driver})")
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
        master, pin_names, output_pin = SPARE_KINDS[bound_kind.get(gate, kind)]
        if bound_kind.get(gate, kind) != kind:
            inputs = [net for net in inputs for _ in range(len(pin_names) // len(inputs))]
        for pin, net in zip(pin_names, inputs):
            if net == TIE:
                if cluster_tie.get(cluster) is None:
                    raise SystemExit(f"spare cluster {cluster} has no tie net")
                net = cluster_tie[cluster]
            edits.append((spare, pin, net))
        edits.append((spare, output_pin, output))
        used.append({"spare": spare, "master": master, "function": function_text(bound_kind.get(gate, kind), inputs, output),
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
    observed = observed_pins(patched, synth, cells, patched_registers, args.inserted, args.inserted_inputs)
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
    endpoints += [f"{instance}/{pin}" for instance, pin in changed_pins]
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

    # hops: from each driver to each load that the patch gives it
    driver_at = {}
    for instance, pin, net in edits:
        cell = cells.get(patched.instances[instance][0])
        if cell is not None and cell.is_output(pin):
            driver_at[net] = routed.places[instance]
    hops = []
    loaded = set()
    for instance, pin, net in edits:
        cell = cells.get(patched.instances[instance][0])
        if (cell is not None and cell.is_output(pin)) or net in cluster_tie.values():
            continue
        if net in routed.driver or net in routed.loads:
            loaded.add(net)
        start = driver_at.get(net)
        driver = routed.driver.get(net)
        if start is None and driver and driver[0] in routed.places:
            start = routed.places[driver[0]]
        if start is not None:
            hops.append((manhattan(start, routed.places[instance]) / 1000, net, f"{unescape(instance)}/{pin}"))
    if args.difference:
        report["shapes"] = shapes
    if args.reach is not None:
        report["spare_count"] = spare_count
        report["clusters_used"] = sorted({bound[name][1] for name in bound})
        report["spares_by_master"] = dict(sorted(collections.Counter(entry["master"] for entry in used).items()))
        longest = max(hops)
        report["longest_hop"] = {"um": round(longest[0], 2), "net": longest[1], "load": longest[2]}
        report["hops_over_limit"] = [[round(length, 2), net, load] for length, net, load in sorted(hops, reverse=True)
                                     if args.hop_buffer is not None and length > args.hop_buffer]
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    if args.loaded:
        pathlib.Path(args.loaded).write_text("".join(net + "\n" for net in sorted(loaded - set(routed.ports))))
    if args.used:
        pathlib.Path(args.used).write_text("".join(name + "\n" for name in sorted(entry["spare"] for entry in used)))

    if args.frozen:
        spares_used = sorted((entry["spare"] for entry in used), key=lambda name: (len(name), name))
        rewired_cells = sorted({unescape(instance) for instance, _, _, _ in rewired} |
                               {flop["scan_after"] for flop in flop_edits})
        lines = [f"# Generated by scripts/eco_spares.py ({args.frozen_target}) from the patch it derives: do not edit.",
                 "# A metal-only ECO keeps every cell and the fill where they are, the pins, the",
                 "# outline, the ports and the netlist, apart from the connections of the spares",
                 "# that the patch uses and of the routed cells whose input it rewires.",
                 "[frozen]",
                 f'start = "{args.start}"',
                 'keep = ["ports", "pins", "pin_order", "outline", "base_layers", "netlist"]',
                 "except = ["]
        if args.reach is None:
            lines += [f'  "{name}",' for name in spares_used + rewired_cells]
        else:
            # each exception's own reason beside it
            function_of = {entry["spare"]: entry["function"] for entry in used}
            takes = collections.defaultdict(list)
            for instance, pin, old_net, net in rewired:
                takes[unescape(instance)].append(f"{pin} takes {net}")
            for flop in flop_edits:
                takes[flop["scan_after"]].append(f"SI takes the scan output of {flop['spare']}")
            lines += [f'  "{name}",  # {function_of[name]}' for name in spares_used]
            lines += [f'  "{name}",  # {"; ".join(takes[name])}' for name in rewired_cells]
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


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spares_in_reach(args, routed, free, kind_of, movable, nets_of, fixed_points):
    """Free spares within reach of the routed cells that the patch connects, and
    the fix's gates by master against them."""
    points = set()
    for name in movable:
        for net in nets_of[name]:
            points.update(fixed_points(net))
    limit = args.reach * 1000
    near = {kind: [(spare, cluster) for spare, cluster in group
                   if any(math.dist(routed.places[spare], point) <= limit for point in points)]
            for kind, group in free.items()}
    needed = collections.Counter(kind_of.values())
    count = {kind: {"master": SPARE_KINDS[kind][0], "needed": needed.get(kind, 0), "free": len(near.get(kind, [])),
                    "short": 0} for kind in sorted(SPARE_KINDS)}
    # each kind on its own spares first, then on paired ones that are left
    left = {kind: entry["free"] - entry["needed"] for kind, entry in count.items()}
    for kind in ("nand2", "nor2", "inv"):
        for other in PAIRED[kind] if args.paired else []:
            while left[kind] < 0 and left[other] > 0:
                left[kind] += 1
                left[other] -= 1
                count[kind]["on_paired"] = count[kind].get("on_paired", 0) + 1
    for kind, entry in count.items():
        entry["short"] = max(0, -left[kind])
    return near, count


def improve_binding(args, routed, movable, kind_of, bound, bound_kind, free, nets_of, driver_of, loads_of, place,
                    pinned, net_slack):
    """Moves of a bound gate to a free spare and swaps of two bound gates, kept
    while the wire from each driver to its loads falls. A hop beyond the
    buffer limit costs four times its excess, so that long hops go first."""
    limit = (args.hop_buffer or 20) * 1000

    def at(name):
        if name in bound:
            return routed.places[bound[name][0]]
        return routed.places.get(name)

    def net_cost(net):
        driver = driver_of.get(net)
        if driver is None:
            routed_driver = routed.driver.get(net)
            driver = routed_driver[0] if routed_driver and routed_driver[0] != "port" else None
        start = at(driver) if driver is not None else None
        if start is None:
            return 0
        total = 0
        for load in loads_of.get(net, []):
            point = at(load)
            if point is not None:
                gap = manhattan(start, point)
                total += gap + 4 * max(0, gap - limit)
        return total * weight.get(net, 1)

    # A routed net with little slack, and the new nets of a gate that
    # touches one, weigh more: their hops lengthen a path that is nearly full.
    def slack_weight(net):
        value = net_slack.get(net)
        return 1 if value is None else 3 + 3 * max(0.0, 300 - value) / 300

    # and a gate on a long chain of new gates weighs more, since its hops add up
    depth = {}

    def chain(name, step, seen):
        if (name, step) in depth:
            return depth[(name, step)]
        seen = seen | {name}
        found = 0
        for net in nets_of[name]:
            if step == "in" and driver_of.get(net) not in (None, name) and name in loads_of.get(net, []):
                others = [driver_of[net]]
            elif step == "out" and driver_of.get(net) == name:
                others = loads_of.get(net, [])
            else:
                others = []
            for other in others:
                if other in nets_of and other not in seen:
                    found = max(found, 1 + chain(other, step, seen))
        depth[(name, step)] = found
        return found

    gate_weight = {name: max([slack_weight(net) for net in nets_of[name] if net not in driver_of] or [1]) *
                   (1 + (chain(name, "in", set()) + chain(name, "out", set())) / 5) for name in movable}
    weight = {}
    for name in movable:
        for net in nets_of[name]:
            if net in driver_of:
                weight[net] = max(gate_weight.get(other, 1) for other in [driver_of[net]] + loads_of.get(net, []))
                # a spare flop's output is weak
                if kind_of.get(driver_of[net]) == "flop":
                    weight[net] *= 3
            else:
                weight[net] = slack_weight(net)

    def allowed(name):
        kind = kind_of[name]
        return [kind] + (PAIRED.get(kind, []) if args.paired else [])

    def cost_of(names):
        return sum(net_cost(net) for net in set().union(*(nets_of[name] for name in names)))

    def take(name, spare, cluster, kind):
        bound[name] = (spare, cluster, 0.0)
        if kind != "flop":
            bound_kind[name] = kind
        place[name] = routed.places[spare]

    start_cost = sum(net_cost(net) for net in set().union(*(nets_of[name] for name in movable)))
    for _ in range(30):
        better = False
        for name in movable:
            if name in pinned:
                continue
            kind_now = bound_kind.get(name, kind_of[name])
            spare_now, cluster_now, _ = bound[name]
            before = cost_of([name])
            best = (before, None)
            for kind in allowed(name):
                for spare, cluster in free.get(kind, []):
                    take(name, spare, cluster, kind)
                    after = cost_of([name])
                    if after < best[0] - 1:
                        best = (after, ("move", kind, spare, cluster))
            for other in movable:
                if other == name or other in pinned:
                    continue
                kind_other = bound_kind.get(other, kind_of[other])
                if kind_other not in allowed(name) or kind_now not in allowed(other):
                    continue
                spare_other, cluster_other, _ = bound[other]
                take(name, spare_now, cluster_now, kind_now)
                pair_before = cost_of([name, other])
                take(name, spare_other, cluster_other, kind_other)
                take(other, spare_now, cluster_now, kind_now)
                pair_after = cost_of([name, other])
                take(other, spare_other, cluster_other, kind_other)
                gain = pair_before - pair_after
                if gain > 1 and before - gain < best[0]:
                    best = (before - gain, ("swap", other))
            take(name, spare_now, cluster_now, kind_now)
            if best[1] is None:
                continue
            better = True
            if best[1][0] == "move":
                _, kind, spare, cluster = best[1]
                free[kind].remove((spare, cluster))
                free.setdefault(kind_now, []).append((spare_now, cluster_now))
                take(name, spare, cluster, kind)
            else:
                other = best[1][1]
                kind_other = bound_kind.get(other, kind_of[other])
                spare_other, cluster_other, _ = bound[other]
                take(name, spare_other, cluster_other, kind_other)
                take(other, spare_now, cluster_now, kind_now)
        if not better:
            break
    end_cost = sum(net_cost(net) for net in set().union(*(nets_of[name] for name in movable)))
    print(f"binding improved: weighted wire {start_cost / 1000:.0f} um to {end_cost / 1000:.0f} um")


def hop_buffers(args, routed, gates, flop_jobs, rewired, bound, bound_kind, free, new_net, spare_count, net_slack=None):
    """A free spare buffer near the driver of each net with a load of the patch
    farther than the limit; those far loads move to its output, the longest
    hops first while buffers last, and the report lists the rest."""
    limit = args.hop_buffer * 1000
    driver_at = {output: routed.places[bound[gate][0]] for gate, _, _, output in gates}
    driver_at.update({q_net: routed.places[bound[base][0]] for base, _, q_net, _ in flop_jobs})
    gates = [(gate, kind, list(inputs), output) for gate, kind, inputs, output in gates]
    flop_jobs = [list(job) for job in flop_jobs]
    rewired = [list(entry) for entry in rewired]
    loads = collections.defaultdict(list)
    for index, (gate, kind, inputs, output) in enumerate(gates):
        for position, net in enumerate(inputs):
            if net != TIE:
                loads[net].append((("gate", index, position), routed.places[bound[gate][0]]))
    for index, (base, d_net, q_net, clock) in enumerate(flop_jobs):
        if d_net != TIE:
            loads[d_net].append((("flop", index), routed.places[bound[base][0]]))
    for index, (instance, pin, old_net, net) in enumerate(rewired):
        if instance in routed.places:
            loads[net].append((("rewired", index), routed.places[instance]))
    # the longest hops first, while free buffers last; the rest are reported
    hops = []
    isolated = set()
    for net in loads:
        start = driver_at.get(net)
        driver = routed.driver.get(net)
        if start is None and driver and driver[0] in routed.places:
            start = routed.places[driver[0]]
        if start is None:
            continue
        far = [key for key, point in loads[net] if manhattan(start, point) > limit]
        # An x1 spare that drives many loads or much wire gets the buffer for
        # all of them.
        if args.improve and net in driver_at and (len(loads[net]) >= 4 or
                                                  sum(manhattan(start, point) for key, point in loads[net]) > 3 * limit):
            far = [key for key, point in loads[net]]
        # A routed net with little slack keeps its own loads' timing: the
        # patch's loads hang on a buffer at its driver.
        isolate = bool(args.improve and net_slack and net not in driver_at and net_slack.get(net, math.inf) < 280 and
                       sum(manhattan(start, point) for key, point in loads[net]) > limit)
        if isolate:
            far = [key for key, point in loads[net]]
            isolated.add(net)
        if far:
            hops.append((-max(manhattan(start, point) for key, point in loads[net]), net, start, far))
    # Once the BUFx4 spares are used, an XOR2x2 with one input on its tie
    # net serves as the buffer.
    count = 0
    # isolations first, then shared nets of many loads, then the longest hops
    for _, net, start, far in sorted(hops, key=lambda hop: (hop[1] not in isolated, len(loads[hop[1]]) < 4) + hop
                                     if args.improve else hop):
        if spare_count is not None:
            spare_count["buf"]["needed"] += 1
        # A buffer away from the driver adds a hop of its own, so only one
        # beside the driver (its cluster, or a quarter of the hop) is taken.
        length = max(manhattan(start, point) for key, point in loads[net] if key in far)
        near = (max(20000 if net in isolated else 8000, length / 4)) if args.improve else math.inf
        choices = [(manhattan(routed.places[spare], start), kind != "buf", spare, cluster, kind)
                   for kind in ("buf", "xor2") for spare, cluster in free.get(kind, [])]
        if args.improve:
            # with none beside the driver, one that splits the hop will do
            points = [point for key, point in loads[net] if key in far]
            split = [choice for choice in choices if choice[0] > near and
                     max(choice[0], max(manhattan(routed.places[choice[2]], point) for point in points)) < 0.7 * length]
            choices = sorted(choice for choice in choices if choice[0] <= near)
            choices.sort(key=lambda choice: (choice[1], choice[0], choice[2]))
            choices += sorted(split, key=lambda choice: (choice[1], max(choice[0], max(
                manhattan(routed.places[choice[2]], point) for point in points)), choice[2]))
        else:
            choices = sorted(choices)
            if free.get("buf"):
                choices = [choice for choice in choices if choice[4] == "buf"]
        if not choices:
            if spare_count is None:
                raise SystemExit(f"no free spare buffer for the hop of {net}")
            spare_count["buf"]["unbuffered"] = spare_count["buf"].get("unbuffered", 0) + 1
            print(f"no free spare buffer within reach for the hop of {net}")
            continue
        _, _, spare, cluster, kind = choices[0]
        free[kind].remove((spare, cluster))
        count += 1
        name = f"h{count}"
        output = new_net()
        gates.append((name, kind, [net] if kind == "buf" else [net, TIE], output))
        bound[name] = (spare, cluster, manhattan(routed.places[spare], start))
        bound_kind[name] = kind
        if kind == "xor2" and spare_count is not None:
            spare_count["buf"]["on_xor2"] = spare_count["buf"].get("on_xor2", 0) + 1
        for key in far:
            if key[0] == "gate":
                gates[key[1]][2][key[2]] = output
            elif key[0] == "flop":
                flop_jobs[key[1]][1] = output
            else:
                rewired[key[1]][3] = output
        print(f"hop buffer {spare} drives {len(far)} far loads of {net}, "
              f"{max(manhattan(start, point) for key, point in loads[net] if key in far) / 1000:.1f} um away")
    return gates, [tuple(job) for job in flop_jobs], [tuple(entry) for entry in rewired]


def pin_text(target):
    instance, pin = target
    return unescape(instance) if pin == "D" else f"{unescape(instance)}/{pin}"


def held_signatures(synth, cells, old, args, new_registers, held, constant):
    """The new netlist's values with the given new registers held at a constant."""
    names = {new_registers[base] for base in held}
    signatures = Signatures(synth, cells, old.sources, set(args.hold))
    plain = signatures.state

    def state(instance, pin):
        if instance in names and pin in ("Q", "QN"):
            return signatures.one if (pin == "Q") == bool(constant) else signatures.zero
        return plain(instance, pin)

    signatures.state = state
    signatures.run()
    return signatures


def gated_rewiring(args, routed, synth, cells, old, new, added, new_registers, tainted, rectifier, remaining,
                   spare_names):
    """A new register that gates old logic: the loads of a routed net near the
    new netlist's first gate behind the register take that net and-ed or or-ed
    with the register, where this brings the changed targets nearest to the new
    netlist and breaks no other pin. Gives the gatings as (net, register,
    inverted, kind) and the nets whose function changed."""
    if not added:
        return [], set()
    outputs = {synth.instances[new_registers[base]][1]["QN"]: base for base in added}
    by_value = collections.defaultdict(list)
    for net, value in old.values.items():
        driver = routed.driver.get(net)
        if net in routed.constants or driver is None or driver[0] in spare_names:
            continue
        by_value[digest(value)].append(net)

    # the new netlist's first gates behind each new register, through
    # inverters and buffers, and their other inputs as routed nets
    bases_of = collections.defaultdict(set)
    for start_net, base in outputs.items():
        todo = [(start_net, 0)]
        while todo:
            net, depth = todo.pop()
            for instance, pin in synth.loads.get(net, []):
                if instance == "port":
                    continue
                master, pins = synth.instances[instance]
                cell = cells[master]
                if cell.sequential:
                    continue
                inputs = [pins[name] for name in cell.inputs if name in pins]
                if len(inputs) == 1 and depth < 2:
                    todo += [(pins[name], depth + 1) for name in cell.output_pins(pins)]
                    continue
                for partner in inputs:
                    if partner in tainted or partner in outputs:
                        continue
                    value = new.values[partner]
                    for routed_net in by_value.get(digest(value), []) + by_value.get(digest(~value), []):
                        bases_of[routed_net].add(base)

    # candidates: those nets and the routed gates a level or so behind them
    frontier = dict(bases_of)
    for _ in range(args.gating_depth):
        following = {}
        for net, bases in frontier.items():
            for instance, pin in routed.loads.get(net, []):
                if instance not in rectifier.gates:
                    continue
                cell, pins, gate_outputs = rectifier.gates[instance]
                for output_pin in gate_outputs:
                    following.setdefault(pins[output_pin], set()).update(bases)
        for net, bases in following.items():
            bases_of[net].update(bases)
        frontier = following
    print(f"gating candidates: {len(bases_of)} routed nets")

    # Each new register is searched alone, the others held at the value that
    # gives the old function, so that a gating mends its targets whole; the
    # gatings found are then taken together on the free patterns.
    held_value = None
    for constant in (1, 0):
        trial = held_signatures(synth, cells, old, args, new_registers, added, constant)
        matches = sum(1 for target in remaining if digest(trial.values[rectifier.observed[target]]) ==
                      digest(old.values[routed.instances[target[0]][1][target[1]]]))
        print(f"new registers held at {constant}: {matches} of {len(remaining)} targets keep their old function")
        if held_value is None or matches > held_value[0]:
            held_value = (matches, constant)
    constant = held_value[1]
    gatings = []
    for base in added:
        held = held_signatures(synth, cells, old, args, new_registers, [other for other in added if other != base],
                               constant)
        sets = [(old, held)]
        literal = synth.instances[new_registers[base]][1]["QN"]
        best = None
        for net in sorted(net for net, bases in bases_of.items() if base in bases):
            for inverted in (False, True):
                term = ~held.values[literal] if inverted else held.values[literal]
                for kind in ("and", "or"):
                    value = old.values[net] & term if kind == "and" else old.values[net] | term
                    result = rectifier.trial_net(net, [value], remaining, sets)
                    if result is None or result[1] <= 0:
                        continue
                    # on a tie, a net driven by an inverter, whose input
                    # gives the complement that a one-gate gating needs
                    driver = routed.driver.get(net)
                    cheap = bool(driver and driver[0] in routed.instances and
                                 routed.instances[driver[0]][0].startswith("INV"))
                    if best is None or (result[1], cheap) > best[0]:
                        best = ((result[1], cheap), len(result[0]), net, inverted, kind)
        if best is None:
            continue
        (gain, _), mended, net, inverted, kind = best
        gatings.append((net, base, inverted, kind))
        print(f"gating the loads of {net}: {kind} with {'Q' if inverted else 'QN'} of {base}, alone mends {mended} "
              f"targets", flush=True)

    # all together, on every pattern set
    moved = set()
    for net, base, inverted, kind in gatings:
        literal = synth.instances[new_registers[base]][1]["QN"]
        values = []
        for set_old, set_new in rectifier.sets:
            term = ~set_new.values[literal] if inverted else set_new.values[literal]
            values.append(set_old.values[net] & term if kind == "and" else set_old.values[net] | term)
        moved |= rectifier.apply_net(net, values)
    for target in sorted(remaining):
        net = routed.instances[target[0]][1][target[1]]
        if all(digest(set_old.values[net]) == digest(set_new.values[rectifier.observed[target]])
               for set_old, set_new in rectifier.sets):
            remaining.discard(target)
    print(f"after {len(gatings)} gatings {len(remaining)} targets are left")
    return gatings, moved


def function_text(kind, inputs, output):
    inputs = [net if net != TIE else "0" for net in inputs]
    forms = {"inv": "!{0}", "buf": "{0}", "nand2": "!({0} & {1})", "nor2": "!({0} | {1})", "xor2": "{0} ^ {1}",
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


def record(argv):
    """The stage's record from its patch report and its timing reports."""
    parser = argparse.ArgumentParser(prog="eco_spares.py record")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)
    report = json.loads(pathlib.Path(args.report).read_text())
    result = {
        "generated_by": "scripts/eco_spares.py record, from the patch report and the stage's timing reports",
        "spares_by_master": report.get("spares_by_master"),
        "spares_used": sorted(entry["spare"] for entry in report["spares_used"]),
        "clusters_used": report.get("clusters_used"),
        "longest_hop": report.get("longest_hop"),
        "nets_rerouted": len([line for line in pathlib.Path(args.nets).read_text().split("\n") if line]),
        "chain_positions": [{"spare": flop["spare"], "register": unescape(flop["register"]), "leaf": flop["leaf"],
                             "scan_before": flop["scan_before"], "scan_after": flop["scan_after"]}
                            for flop in report["flops"]],
        "modes": {},
    }
    clock_slews = {}
    for path in args.timing:
        lines = pathlib.Path(path).read_text().split("\n")
        match = re.match(r"# mode (\w+)", lines[0])
        if not match:
            raise SystemExit(f"{path}: no mode line")
        mode = match.group(1)
        entry = {"endpoints": {}, "through_spares": {}, "loaded_nets": {}}
        section = None
        for line in lines[1:]:
            if line.startswith("# worst path through"):
                section = "through"
            elif line.startswith("# clock pins"):
                section = "clock"
            elif line.startswith("# nets that gain"):
                section = "loaded"
            elif line.startswith("# worst slew"):
                slew = re.match(r"# worst slew on a touched net: ([\d.]+) ps at (\S+)", line)
                entry["worst_slew"] = {"ps": float(slew.group(1)), "pin": slew.group(2)}
            elif not line.strip() or line.split()[0] in ("endpoint", "net"):
                continue
            elif section == "through":
                check, corner, slack = line.split()
                entry["through_spares"].setdefault(corner, {})[check] = None if slack == "none" else float(slack)
            elif section == "clock":
                words = line.split()
                clock_slews[words[0]] = max(clock_slews.get(words[0], 0.0), float(words[2]))
            else:
                words = line.split()
                figures = [None if word == "none" else float(word) for word in words[1:5]]
                key = "loaded_nets" if section == "loaded" else "endpoints"
                entry[key][words[0]] = dict(zip(["setup_slow", "hold_slow", "setup_fast", "hold_fast"], figures))
        if "worst_slew" not in entry:
            raise SystemExit(f"{path}: no worst slew line")
        result["modes"][mode] = entry
    result["flop_clock_slew_ps"] = clock_slews
    result["worst_slew"] = max((entry["worst_slew"] for entry in result["modes"].values()), key=lambda item: item["ps"])
    pathlib.Path(args.output).write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["record"]:
        sys.exit(record(sys.argv[2:]))
    sys.exit(main())

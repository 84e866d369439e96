#!/usr/bin/env python3
"""Functional patch of a routed netlist: the registers whose next state differs in a
resynthesized netlist get that netlist's cones, built from gates of the routed netlist
wherever a net there computes the same function, and the gates left without loads go."""

import argparse
import collections
import gzip
import json
import math
import pathlib
import re
import sys

import numpy

WORDS = 512
TRUSTED_COUNT = 16
BUS_MODES = numpy.array([0.5, 1 / 16, 15 / 16])
RANDOM_SEED = 1


# Liberty: pin directions and output functions

def liberty_groups(text):
    """Yields (cell, group) for every cell, group being a nested dict of lists."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # attributes end at a semicolon, which some files leave out at a line's end
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|(\w+)\s*\(([^)]*)\)\s*;?)', re.S)
    stack = [{"kind": "root", "name": "", "attrs": {}, "groups": []}]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"Liberty not parsed from: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
    for library in stack[0]["groups"]:
        for group in library["groups"]:
            if group["kind"] == "cell":
                yield group["name"], group


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        kinds = {child["kind"] for child in group["groups"]}
        self.sequential = bool(kinds & {"ff", "latch", "statetable"}) or "clock_gating_integrated_cell" in group["attrs"]
        self.bus_outputs = []
        for child in group["groups"]:
            if child["kind"] not in ("pin", "bus"):
                continue
            direction = child["attrs"].get("direction")
            names = [child["name"]]
            if child["kind"] == "bus":
                names = [pin["name"] for pin in child["groups"] if pin["kind"] == "pin"] or [child["name"]]
            if child["kind"] == "bus" and names == [child["name"]]:
                if direction == "output":
                    self.bus_outputs.append(child["name"] + "[")
                continue
            for pin in names:
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    self.outputs[pin] = child["attrs"].get("function")

    def is_output(self, pin):
        return pin in self.outputs or pin.startswith(tuple(self.bus_outputs))

    def output_pins(self, pins):
        return [pin for pin in pins if self.is_output(pin)]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            for name, group in liberty_groups(file.read()):
                cells[name] = Cell(name, group)
    return cells


# Boolean functions of Liberty, compiled to numpy expressions

def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = disjunction()
            assert take() == ")", expression
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONE"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = disjunction()
    assert position == len(tokens), expression
    return eval(f"lambda v, ZERO, ONE: {body}")


# netlists

class Netlist:
    def __init__(self):
        self.instances = {}     # name -> (master, {pin: net})
        self.places = {}        # name -> (x, y), DEF only
        self.ports = {}         # name -> direction
        self.constants = {}     # net -> 0 or 1

    def drivers_and_loads(self, cells):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and cell.is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_verilog(path):
    netlist = Netlist()
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    body = text[text.index(";") + 1:]
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            rest = words[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = (bus.group(3) if bus else rest).split(",")
            for name in names:
                name = unescape(name)
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = words[0]
                else:
                    netlist.ports[name] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases[unescape(left)] = unescape(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [part for part in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        netlist.instances[unescape(match.group(2))] = (match.group(1), pins)
    # an assign joins two names of one net: the port keeps its name
    for left, right in aliases.items():
        if right in ("1'b0", "1'h0"):
            netlist.constants[left] = 0
        elif right in ("1'b1", "1'h1"):
            netlist.constants[left] = 1
        else:
            for master, pins in netlist.instances.values():
                for pin, net in pins.items():
                    if net == right:
                        pins[pin] = left
    for master, pins in netlist.instances.values():
        for pin, net in pins.items():
            if net in ("1'b0", "1'h0"):
                netlist.constants[net] = 0
            elif net in ("1'b1", "1'h1"):
                netlist.constants[net] = 1
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    name = match.group(1)
                    netlist.instances[name] = (match.group(2), {})
                    netlist.places[name] = (int(match.group(3)), int(match.group(4)))
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", text)
                if match:
                    netlist.ports[match.group(1)] = match.group(2).lower()
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)\s+(.*)", text)
                if not match:
                    continue
                net = match.group(1)
                head = match.group(2).split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        continue
                    netlist.instances[instance][1][unescape(pin)] = net
    return netlist


def register_base(name):
    return unescape(name).split("$", 1)[0]


def escaped(name):
    """A name as the layout database keeps it: brackets not of a bus bit escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# signatures

class Signatures:
    """Random simulation of the combinational gates between registers, ports and macros."""

    def __init__(self, netlist, cells, sources, hold, seed=RANDOM_SEED):
        self.seed = seed
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.hold = hold
        self.zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        self.one = ~self.zero
        self.values = {}
        self.compiled = {}

    def source(self, key):
        """Random bits for one register, port or macro output. Each pattern
        draws the bits of a bus alike sparse, dense or even, so that a wide
        compare or decode also meets its rare side."""
        if key not in self.sources:
            bus = tuple(re.sub(r"\[\d+\]$", "", str(part)) for part in key)
            modes = numpy.random.default_rng(hash_key(("bus",) + bus, self.seed)).choice(
                len(BUS_MODES), WORDS * 64, p=[0.5, 0.25, 0.25])
            chance = BUS_MODES[modes]
            bits = numpy.random.default_rng(hash_key(key, self.seed)).random(WORDS * 64) < chance
            self.sources[key] = numpy.packbits(bits, bitorder="little").view(numpy.uint64)
        return self.sources[key]

    def run(self):
        netlist = self.netlist
        for net, value in netlist.constants.items():
            self.values[net] = self.one if value else self.zero
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = self.zero if port in self.hold else self.source(("port", port))
        pending = {}
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            outputs = cell.output_pins(pins)
            if cell.sequential:
                for pin in outputs:
                    self.values[pins[pin]] = self.state(name, pin)
                continue
            if any(cell.outputs.get(pin) is None for pin in outputs):
                # a macro: its outputs are free
                for pin in outputs:
                    self.values[pins[pin]] = self.source(("macro", register_base(name), pin))
                continue
            pending[name] = (cell, pins, outputs)
        # gates in topological order
        waiting = collections.defaultdict(list)
        count = {}
        ready = []
        for name, (cell, pins, outputs) in pending.items():
            missing = {pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in self.values}
            count[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell, pins, outputs = pending[name]
            inputs = {pin: self.values.get(pins.get(pin), self.zero) for pin in cell.inputs}
            for pin in outputs:
                function = self.compiled.get((cell.name, pin))
                if function is None:
                    function = self.compiled[(cell.name, pin)] = compile_function(cell.outputs[pin])
                value = function(inputs, self.zero, self.one)
                net = pins[pin]
                self.values[net] = value
                for load in waiting.pop(net, []):
                    count[load] -= 1
                    if count[load] == 0:
                        ready.append(load)
        unresolved = [name for name, left in count.items() if left > 0]
        if unresolved:
            raise RuntimeError(f"{len(unresolved)} gates in a loop or behind undriven nets, such as {unresolved[:3]}")

    def state(self, instance, pin):
        if pin in ("Q", "QN"):
            value = self.source(("register", register_base(instance)))
            return ~value if pin == "QN" else value
        return self.source(("output", register_base(instance), pin))


def hash_key(key, seed=RANDOM_SEED):
    text = "|".join(str(part) for part in key)
    value = 1469598103934665603
    for character in text.encode():
        value = ((value ^ character) * 1099511628211) % (1 << 63)
    return value ^ seed


def digest(value):
    return value.tobytes()


# the patch

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="the routed layout's DEF")
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="inputs held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="outputs that layout rewired")
    parser.add_argument("--clock", default="clk", help="clock port of the new registers")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--report", required=True, help="what was added, rewired and removed, as JSON")
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line, to write")
    parser.add_argument("--endpoints", required=True, help="register pins that end the new paths, to write")
    parser.add_argument("--frozen", help="sign-off's [frozen] table of the patched layout, to write")
    parser.add_argument("--start", default="build/flow/slice/final.def", help="the [frozen] table's start")
    args = parser.parse_args(argv)

    cells = read_liberty(args.liberty)
    routed = read_def(args.routed)
    synth = read_verilog(args.synth)
    routed.drivers_and_loads(cells)
    synth.drivers_and_loads(cells)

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
    rejected = collections.Counter()

    origin = {}

    def confirmed(new_net, old_net, inverted):
        for confirm_old, confirm_new in confirm:
            # a net that the patch made stands for the new netlist's net it copies
            if old_net in origin:
                actual = confirm_new.values[origin[old_net]]
            else:
                actual = confirm_old.values[old_net]
            expected = confirm_new.values[new_net]
            if digest(actual) != digest(~expected if inverted else expected):
                rejected["match"] += 1
                return False
        return True

    # registers on both sides, by the name that synthesis gave them
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is not None and cell.sequential and "D" in pins and "QN" in cell.outputs:
                found[register_base(name)] = name
        return found

    old_registers = registers(routed)
    new_registers = registers(synth)
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise SystemExit(f"registers of the routed netlist missing in the new one: {missing[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    # Random patterns miss a difference that needs many inputs at once (the
    # launch hold needs a low limit, a full buffer and an idle finder), so
    # whatever the new registers reach is taken as changed, and built anew.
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
        new_d = new.values[d_net]
        old_d = old.values[routed.instances[old_registers[base]][1]["D"]]
        if digest(new_d) != digest(old_d) or d_net in tainted:
            changed.append(base)
    changed.sort()

    # every output port must keep its function
    for port, direction in synth.ports.items():
        if port.startswith(tuple(args.inserted)):
            continue
        if direction == "output" and port in routed.ports and port in synth.driver:
            if digest(new.values[port]) != digest(old.values.get(port, old.zero)):
                raise SystemExit(f"output {port} changed its function, which this patch does not handle")

    # Nets of the routed netlist by function: logic ahead of buffers, and an
    # input port last, since a port meets only its own input buffer. Among
    # equals the one driven nearest the register being patched is taken.
    candidates = collections.defaultdict(list)
    for net, value in old.values.items():
        if net in routed.constants:
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            rank = 2
        elif routed.instances[driver[0]][0].startswith(("BUF", "HB")):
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
        """A confirmed net of the patched layout with this function, or None."""
        if key in made and confirmed(new_net, made[key], inverted):
            return made[key]
        for rank, net in sorted(candidates.get(key, []), key=lambda item: (item[0], distance(item[1]))):
            if confirmed(new_net, net, inverted):
                return net
        return None

    tcl = []
    created_nets = []
    created_cells = []
    rewired = []
    counter = collections.Counter()

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}n{counter['net']}"
        created_nets.append(name)
        return name

    # new registers first, so the cones below can reach their outputs
    new_register_nets = {}
    for base in added:
        name = new_registers[base]
        net = new_net()
        new_register_nets[base] = net
        made[digest(new.values[synth.instances[name][1]["QN"]])] = net
        origin[net] = synth.instances[name][1]["QN"]
        if synth.instances[name][1].get("CLK") != args.clock:
            raise SystemExit(f"new register {name} is not on the clock port {args.clock}")

    resolved = {}

    def resolve(net):
        """A net of the patched layout with the function of a net of the new netlist."""
        if net in resolved:
            return resolved[net]
        value = new.values[net]
        # a function that the patterns hardly ever turn over is not trusted
        # to match: the gate is copied instead
        ones = int(numpy.unpackbits(value.view(numpy.uint8)).sum())
        trusted = TRUSTED_COUNT <= ones <= WORDS * 64 - TRUSTED_COUNT
        reusable = (net not in tainted and trusted) or net in new_outputs
        found = lookup(digest(value), net, False) if reusable else None
        if found:
            resolved[net] = found
            return found
        inverse = lookup(digest(~value), net, True) if reusable else None
        if inverse:
            counter["cell"] += 1
            gate = f"{args.prefix}g{counter['cell']}"
            output = new_net()
            created_cells.append((gate, args.inverter, {"A": inverse, "Y": output}))
            origin[output] = net
            made[digest(value)] = output
            resolved[net] = output
            return output
        if net in synth.constants:
            level = synth.constants[net]
            counter["cell"] += 1
            gate = f"{args.prefix}g{counter['cell']}"
            output = new_net()
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if level else ("TIELOx1_ASAP7_75t_R", "L")
            created_cells.append((gate, master, {pin: output}))
            origin[output] = net
            resolved[net] = output
            return output
        driver = synth.driver.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no counterpart and no gate to copy")
        instance, pin = driver
        master, pins = synth.instances[instance]
        cell = cells[master]
        if cell.sequential:
            raise SystemExit(f"net {net} comes from register {instance}, which has no counterpart")
        connections = {}
        outputs = {}
        counter["cell"] += 1
        gate = f"{args.prefix}g{counter['cell']}"
        for output_pin in cell.outputs:
            if output_pin in pins:
                output = new_net()
                outputs[pins[output_pin]] = output
                connections[output_pin] = output
        created_cells.append((gate, master, connections))
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = resolve(pins[input_pin])
        # offered for reuse only now: an input with the same function as an
        # output would otherwise close a loop through the gate
        for other, output in outputs.items():
            origin[output] = other
            made.setdefault(digest(new.values[other]), output)
            resolved[other] = output
        return resolved[net]

    for base in changed:
        name = new_registers[base]
        anchor[0] = routed.places.get(old_registers[base])
        target = resolve(synth.instances[name][1]["D"])
        rewired.append((old_registers[base], "D", routed.instances[old_registers[base]][1]["D"], target))

    # new flops: the patched registers' middle
    points = [routed.places[old_registers[base]] for base in changed if old_registers[base] in routed.places]
    anchor[0] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
    new_flops = []
    for base in added:
        name = escaped(new_registers[base])
        target = resolve(synth.instances[new_registers[base]][1]["D"])
        new_flops.append((name, target, new_register_nets[base]))

    # gates of the routed netlist left without loads
    loads = {net: set(load for load in routed.loads[net]) for net in routed.loads}
    for instance, pin, old_net, new_net_name in rewired:
        loads[old_net].discard((instance, pin))
        loads.setdefault(new_net_name, set()).add((instance, pin))
    for name, d_net, q_net in new_flops:
        loads.setdefault(d_net, set()).add((name, "D"))
    for gate, master, connections in created_cells:
        for pin, net in connections.items():
            if pin in cells[master].inputs:
                loads.setdefault(net, set()).add((gate, pin))
    removed = []
    queue = [old_net for _, _, old_net, _ in rewired]
    seen_removed = set()
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in seen_removed:
            continue
        master, pins = routed.instances[driver[0]]
        cell = cells[master]
        if cell.sequential or any(loads.get(pins[pin]) for pin in cell.outputs if pin in pins):
            continue
        seen_removed.add(driver[0])
        removed.append(driver[0])
        for pin in cell.inputs:
            if pin in pins:
                loads[pins[pin]].discard((driver[0], pin))
                queue.append(pins[pin])

    # places: each new cell at the mean of what it connects to, the routed cells fixed
    members = collections.defaultdict(list)
    for gate, master, connections in created_cells:
        for net in connections.values():
            members[net].append(gate)
    for name, d_net, q_net in new_flops:
        members[d_net].append(name)
        members[q_net].append(name)

    def fixed_points(net):
        points = []
        driver = routed.driver.get(net)
        for instance, _ in ([driver] if driver else []) + list(loads.get(net, ())):
            if instance in routed.places and instance not in seen_removed:
                points.append(routed.places[instance])
        return points

    movable = [gate for gate, _, _ in created_cells] + [name for name, _, _ in new_flops]
    nets_of = collections.defaultdict(list)
    for net, names in members.items():
        for name in names:
            nets_of[name].append(net)
    place = {}
    for name in movable:
        points = [point for net in nets_of[name] for point in fixed_points(net)]
        if points:
            place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    centre = (sum(p[0] for p in place.values()) / max(len(place), 1), sum(p[1] for p in place.values()) / max(len(place), 1))
    for name in movable:
        place.setdefault(name, centre)
    for _ in range(30):
        for name in movable:
            points = []
            for net in nets_of[name]:
                points += fixed_points(net)
                points += [place[other] for other in members[net] if other != name]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # clock leaf, scan enable and chain place of each new flop: those of the
    # nearest routed flop on an ungated leaf of the clock
    def clock_root(net, depth=0):
        driver = routed.driver.get(net)
        if driver is None or depth > 40:
            return None, False
        if driver[0] == "port":
            return driver[1], False
        master, pins = routed.instances[driver[0]]
        cell = cells.get(master)
        if cell is not None and cell.sequential:
            return None, True
        source = pins.get("A")
        if source is None:
            return None, False
        return clock_root(source, depth + 1)

    # A flop whose scan successor hangs on its output through a hold buffer is
    # passed over, since the new flop would have to go behind that buffer.
    def scan_successors(net):
        return [load for load in routed.loads.get(net, []) if load[1] == "SI" or
                (load[0] != "port" and routed.instances[load[0]][0].startswith("DLL"))]

    join_candidates = []
    for base, name in old_registers.items():
        master, pins = routed.instances[name]
        if not master.startswith("SDFH") or "SI" not in pins or name not in routed.places:
            continue
        if len(scan_successors(pins["QN"])) != 1:
            continue
        root, gated = clock_root(pins["CLK"])
        if root == args.clock and not gated:
            join_candidates.append(name)
    flop_edits = []
    behind = collections.defaultdict(list)
    for name, d_net, q_net in new_flops:
        x, y = place[name]
        nearest = min(join_candidates, key=lambda other: math.hypot(routed.places[other][0] - x, routed.places[other][1] - y))
        pins = routed.instances[nearest][1]
        behind[nearest].append(name)
        flop_edits.append((name, d_net, q_net, pins["CLK"], pins["SE"], nearest))

    # each group of new flops joins its chain right behind the routed flop it
    # is nearest to, and that flop's scan successor takes the group's last output
    chain_edits = []
    output_of = {name: q_net for name, _, q_net in new_flops}
    for nearest, names in behind.items():
        source_net = routed.instances[nearest][1]["QN"]
        successors = scan_successors(source_net)
        if any(load[0] == "port" for load in routed.loads.get(source_net, [])):
            raise SystemExit(f"{nearest} drives a port directly, which this patch does not handle")
        previous = source_net
        for name in names:
            chain_edits.append((name, "SI", previous))
            previous = output_of[name]
        for instance, pin in successors:
            chain_edits.append((instance, pin, previous))

    # The patched netlist, simulated again on patterns of another seed: every
    # register's next state must equal the new netlist's.
    patched = Netlist()
    patched.ports = dict(routed.ports)
    patched.constants = dict(routed.constants)
    for name, (master, pins) in routed.instances.items():
        if name not in seen_removed:
            patched.instances[name] = (master, dict(pins))
    for gate, master, connections in created_cells:
        patched.instances[gate] = (master, dict(connections))
    for name, d_net, q_net, clock_net, enable_net, nearest in flop_edits:
        patched.instances[name] = (args.scan_flop, {"D": d_net, "QN": q_net, "CLK": clock_net, "SE": enable_net})
    for instance, pin, old_net, net in rewired:
        patched.instances[instance][1][pin] = net
    for instance, pin, net in chain_edits:
        patched.instances[instance][1][pin] = net
    patched.drivers_and_loads(cells)
    for seed in (RANDOM_SEED + 100, RANDOM_SEED + 200):
        check_sources = {}
        check_old = Signatures(patched, cells, check_sources, set(args.hold), seed)
        check_old.run()
        check_new = Signatures(synth, cells, check_sources, set(args.hold), seed)
        check_new.run()
        differing = []
        for base, name in new_registers.items():
            patched_name = old_registers.get(base) or escaped(name)
            if digest(check_new.values[synth.instances[name][1]["D"]]) != \
               digest(check_old.values[patched.instances[patched_name][1]["D"]]):
                differing.append(base)
        if differing:
            # the nets where the difference starts: they differ, their inputs do not
            name = new_registers[differing[0]]
            stack = [synth.instances[name][1]["D"]]
            seen = set()
            causes = []
            while stack:
                net = stack.pop()
                if net in seen or net not in resolved:
                    continue
                seen.add(net)
                if digest(check_new.values[net]) == digest(check_old.values.get(resolved[net], check_old.zero)):
                    continue
                driver = synth.driver.get(net)
                inputs = []
                if driver and driver[0] != "port":
                    master, pins = synth.instances[driver[0]]
                    inputs = [pins[pin] for pin in cells[master].inputs if pin in pins]
                bad_inputs = [n for n in inputs if n in resolved and
                              digest(check_new.values[n]) != digest(check_old.values.get(resolved[n], check_old.zero))]
                if not bad_inputs:
                    causes.append((net, resolved[net], driver, patched.driver.get(resolved[net])))
                stack += inputs
            raise SystemExit(f"patched netlist differs on patterns of seed {seed}: {differing[:8]}; first differing nets: {causes[:6]}")
    print("patched netlist: every register's next state equals the new netlist's on two more pattern sets")

    # odb edits
    tcl.append("# Generated by scripts/eco_patch.py from the routed DEF and the resynthesized netlist: do not edit.")
    tcl.append("set block [ord::get_db_block]")
    tcl.append("set db [ord::get_db]")
    tcl.append("proc eco_net {name} { set net [[ord::get_db_block] findNet $name]; if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }; return $net }")
    tcl.append("proc eco_inst {name master} { set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]; if {$inst eq \"NULL\"} { error \"cannot create $name of $master\" }; return $inst }")
    tcl.append("proc eco_pin {inst pin net} { set term [[[ord::get_db_block] findInst $inst] findITerm $pin]; if {$term eq \"NULL\"} { error \"no pin $pin on $inst\" }; if {[$term getNet] ne \"NULL\"} { $term disconnect }; $term connect [eco_net $net] }")
    for gate, master, connections in created_cells:
        tcl.append(f"eco_inst {{{gate}}} {master}")
        for pin, net in sorted(connections.items()):
            tcl.append(f"eco_pin {{{gate}}} {pin} {{{net}}}")
    for name, d_net, q_net, clock_net, enable_net, nearest in flop_edits:
        tcl.append(f"eco_inst {{{name}}} {args.scan_flop}")
        tcl.append(f"eco_pin {{{name}}} D {{{d_net}}}")
        tcl.append(f"eco_pin {{{name}}} QN {{{q_net}}}")
        tcl.append(f"eco_pin {{{name}}} CLK {{{clock_net}}}")
        tcl.append(f"eco_pin {{{name}}} SE {{{enable_net}}}")
    for instance, pin, old_net, net in rewired:
        tcl.append(f"eco_pin {{{instance}}} {pin} {{{net}}}")
    for instance, pin, net in chain_edits:
        tcl.append(f"eco_pin {{{instance}}} {pin} {{{net}}}")
    for instance in removed:
        tcl.append(f"odb::dbInst_destroy [$block findInst {{{instance}}}]")
    tcl.append("foreach net [$block getNets] { if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} { odb::dbNet_destroy $net } }")
    # places for the placer to legalize
    for name in movable:
        x, y = place[name]
        tcl.append(f"[$block findInst {{{name}}}] setLocation {int(x)} {int(y)}")
        tcl.append(f"[$block findInst {{{name}}}] setPlacementStatus PLACED")
    pathlib.Path(args.tcl).write_text("\n".join(tcl) + "\n")

    touched = set()
    for gate, master, connections in created_cells:
        touched.update(connections.values())
    for name, d_net, q_net, clock_net, enable_net, nearest in flop_edits:
        touched.update((d_net, q_net, clock_net, enable_net))
    for instance, pin, net in chain_edits:
        touched.add(net)
    for instance, pin, old_net, net in rewired:
        touched.update((old_net, net))
    for instance in removed:
        touched.update(routed.instances[instance][1].values())
    report = {
        "registers_added": [new_registers[base] for base in added],
        "registers_changed": [old_registers[base] for base in changed],
        "cells_added": [[gate, master] for gate, master, _ in created_cells],
        "cells_removed": [[instance, routed.instances[instance][0]] for instance in removed],
        "nets_touched": sorted(touched - set(routed.ports) | (touched & set(routed.ports))),
        "scan_joins": [[name, nearest] for name, _, _, _, _, nearest in flop_edits],
        "clock_leaves": sorted({clock_net for _, _, _, clock_net, _, _ in flop_edits}),
    }
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    pathlib.Path(args.nets).write_text("".join(net + "\n" for net in sorted(touched - set(routed.ports))))
    endpoints = [f"{old_registers[base]}/D" for base in changed]
    endpoints += [f"{name}/D" for name, _, _ in new_flops]
    endpoints += [f"{instance}/{pin}" for instance, pin, _ in chain_edits]
    pathlib.Path(args.endpoints).write_text("".join(pin + "\n" for pin in endpoints))
    if args.frozen:
        lines = [f"# Generated by scripts/eco_patch.py (make eco-frozen) from the patch it derives: do not edit.",
                 "# The ECO keeps the routed slice's ports, pins, outline, placement and clock tree",
                 "# apart from the new flops, which hang on existing clock leaf nets, and the",
                 "# start cells that the patch leaves without loads and removes.",
                 "[frozen]",
                 f'start = "{args.start}"',
                 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
                 "except = ["]
        for name in sorted({register_base(name).split("[")[0] + "*" for name, _, _ in new_flops}):
            lines.append(f'  "{name}",')
        for instance in sorted(removed, key=lambda name: (len(name), name)):
            lines.append(f'  "{unescape(instance)}",')
        lines.append("]")
        lines.append('reason = "release 1.1 is a functional ECO: the new flops (stored limit and page limit) are scan flops on existing clock leaf nets, and the routed gates whose function the patch replaces are removed; everything else keeps its place"')
        pathlib.Path(args.frozen).write_text("\n".join(lines) + "\n")
    print(f"registers added {len(added)}, changed {len(changed)}: {', '.join(changed)}")
    print(f"cells added {len(created_cells)} (and {len(new_flops)} flops), removed {len(removed)}, nets touched {len(touched)}")
    print(f"matches refused on the confirming patterns: {rejected['match']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

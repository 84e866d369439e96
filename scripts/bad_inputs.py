#!/usr/bin/env python3
"""Makes faulty copies of the engine's layouts, abstracts, parasitics, netlists, constraints, RTL and power reports, for the checks' self-test."""

import argparse
import re
import sys


def lines_of(path):
    with open(path) as file:
        return file.readlines()


def write(path, lines):
    with open(path, "w") as file:
        file.writelines(lines)


def components_span(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return start, end


def lef_masters(path):
    return {line.split()[1] for line in open(path) if line.startswith("MACRO ")}


# core
def grow_core(args):
    lines = lines_of(args.source)
    grown = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["ROW"]:
            words[7] = str(round(int(words[7]) * args.factor))
            lines[index] = " ".join(words) + "\n"
            grown += 1
    if not grown:
        sys.exit(f"bad_inputs: no rows in {args.source}")
    write(args.target, lines)
    print(f"{grown} rows {args.factor}x as long")


# macro placement
def move(args):
    lines = lines_of(args.source)
    pattern = re.compile(r"^(\s*- " + re.escape(args.instance) + r" \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
    units = 1000
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match:
            x = int(match[2]) + round(args.east_um * units)
            lines[index] = f"{match[1]}{x} {match[3]}{match[4]}\n"
            write(args.target, lines)
            print(f"{args.instance} moved {args.east_um} um east")
            return
    sys.exit(f"bad_inputs: {args.instance} not placed in {args.source}")


# DEF connectivity
def nets_span(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("bad_inputs: no NETS section")
    return start, end


def rename(args):
    lines = lines_of(args.source)
    start, end = components_span(lines)
    name = re.compile(r"(?<=[-(] )" + re.escape(args.instance) + r"(?= )")
    declared = [index for index in range(start + 1, end) if re.match(r"^\s*- " + re.escape(args.instance) + " ", lines[index])]
    if len(declared) != 1:
        sys.exit(f"bad_inputs: {args.instance} listed {len(declared)} times among the components of {args.source}")
    lines[declared[0]] = name.sub(args.to, lines[declared[0]], count=1)
    start, end = nets_span(lines)
    pins = 0
    for index in range(start + 1, end):
        lines[index], count = name.subn(args.to, lines[index])
        pins += count
    write(args.target, lines)
    print(f"{args.instance} renamed {args.to}, with its {pins} pins on nets")


def reconnect(args):
    lines = lines_of(args.source)
    start, end = nets_span(lines)
    term = f"( {args.instance} {args.pin} )"
    pattern = re.compile(r" ?" + re.escape(term))
    found = [index for index in range(start + 1, end) if term in lines[index]]
    if len(found) > 1 or not (found or args.net):
        sys.exit(f"bad_inputs: {term} on {len(found)} lines of the nets of {args.source}")
    for index in found:
        lines[index] = pattern.sub("", lines[index], count=1)
    if args.net:
        head = re.compile(r"^(\s*- " + re.escape(args.net) + r")( |$)")
        index = next((index for index in range(start + 1, end) if head.match(lines[index])), None)
        if index is None:
            sys.exit(f"bad_inputs: no net {args.net} in {args.source}")
        lines[index] = head.sub(lambda match: f"{match[1]} {term}{match[2]}", lines[index], count=1)
    write(args.target, lines)
    print(f"{args.instance}/{args.pin} " + (f"moved to {args.net}" if args.net else "left on no net"))


# supply mesh
def thin_straps(args):
    lines = lines_of(args.source)
    stripe = re.compile(r"^\s*NEW " + re.escape(args.layer) + r" \d+ \+ SHAPE STRIPE ")
    kept = []
    seen = 0
    section = False
    for line in lines:
        section = line.startswith("SPECIALNETS") or (section and not line.startswith("END SPECIALNETS"))
        if section and stripe.match(line):
            seen += 1
            if seen % args.keep_every:
                continue
        kept.append(line)
    if seen < args.keep_every:
        sys.exit(f"bad_inputs: {seen} {args.layer} stripes in {args.source}")
    write(args.target, kept)
    print(f"{seen - seen // args.keep_every} of {seen} {args.layer} stripes removed")


# threshold voltage
def to_slvt(args):
    lines = lines_of(args.source)
    slvt = lef_masters(args.slvt_lef)
    start, end = components_span(lines)
    renamed = seen = 0
    for index in range(start + 1, end):
        words = lines[index].split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        faster = re.sub(r"_(R|L)$", "_SL", master)
        if faster == master or faster not in slvt:
            continue
        seen += 1
        if seen % args.every == 0:
            lines[index] = lines[index].replace(f" {master} ", f" {faster} ", 1)
            renamed += 1
    write(args.target, lines)
    print(f"{renamed} cells renamed to SLVT masters")


# hold repair
def add_hold(args):
    lines = lines_of(args.source)
    start, end = components_span(lines)
    count = int(lines[start].split()[1])
    x, y = args.at
    added = [f"    - hold{args.first + number} {args.master} + SOURCE TIMING + PLACED ( {x} {y} ) N ;\n"
             for number in range(args.count)]
    lines[start] = f"COMPONENTS {count + args.count} ;\n"
    lines[end:end] = added
    write(args.target, lines)
    print(f"{args.count} {args.master} added as hold buffers")


# abstract pins
def lef_pin(text, name):
    match = re.search(r"^\s*PIN " + re.escape(name) + r"\n(.*?)^\s*END " + re.escape(name) + r"\n", text, re.S | re.M)
    if not match:
        sys.exit(f"bad_inputs: no pin {name}")
    return match


def lef_swap(args):
    text = open(args.source).read()
    first, second = (lef_pin(text, name) for name in args.pins)
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(1)] + second[1] + text[first.end(1):second.start(1)] + first[1] + text[second.end(1):])
    open(args.target, "w").write(text)
    print(f"shapes of {' and '.join(args.pins)} swapped")


def lef_move(args):
    text = open(args.source).read()
    match = lef_pin(text, args.pin)

    def moved(rect):
        corners = [float(value) + (args.north_um if index % 2 else args.east_um) for index, value in enumerate(rect.group(2, 3, 4, 5))]
        return rect[1] + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in corners) + rect[6]

    body, count = re.subn(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)", moved, match[1], flags=re.M)
    if not count:
        sys.exit(f"bad_inputs: pin {args.pin} has no RECT")
    open(args.target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"{count} shapes of {args.pin} moved {args.east_um} um east and {args.north_um} um north")


# pin placement
def swap_pins(args):
    lines = lines_of(args.source)
    start = next((index for index, line in enumerate(lines) if line.startswith("PINS ")), None)
    if start is None:
        sys.exit(f"bad_inputs: no PINS section in {args.source}")
    placed = re.compile(r"\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+)")
    name = use = None
    found = {}
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END PINS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else None
        match = placed.search(line)
        if match and name not in found and (name in (args.pins or []) or (not args.pins and use == "SIGNAL")):
            found[name] = (index, match)
            if len(found) == 2:
                break
    if len(found) != 2:
        sys.exit(f"bad_inputs: {len(found)} placed pins of {args.pins or 'USE SIGNAL'} in {args.source}")
    (first, one), (second, other) = found.values()
    if one[1] == other[1]:
        sys.exit(f"bad_inputs: {' and '.join(found)} are placed alike")
    lines[first] = lines[first][:one.start(1)] + other[1] + lines[first][one.end(1):]
    lines[second] = lines[second][:other.start(1)] + one[1] + lines[second][other.end(1):]
    write(args.target, lines)
    print(f"{' and '.join(found)} swapped: {one[1]} and {other[1]}")


# parasitics
def nets_at_pins(netlist, instance, prefixes):
    text = open(netlist).read()
    match = instance_pins(text, instance)
    nets = set()
    for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", match[1], re.S):
        if pin.startswith(tuple(prefixes)):
            nets.update(net.strip().lstrip("\\") for net in expression.strip("{}").split(","))
    return nets


def largest_net(path, pattern):
    names = {}
    best = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and re.fullmatch(pattern, words[1]):
                names[words[0]] = words[1]
            elif words[:1] == ["*D_NET"] and words[1] in names:
                if best is None or float(words[2]) > best[0]:
                    best = (float(words[2]), names[words[1]])
    if best is None:
        sys.exit(f"bad_inputs: no net matches {pattern} in {path}")
    return best[1]


def scale_spef(args):
    names = {}
    wanted = set(args.nets or [])
    if args.largest:
        wanted.add(largest_net(args.source, args.largest))
    if args.pins:
        wanted |= nets_at_pins(args.netlist, args.pins[0], args.pins[1:])
    if not wanted:
        sys.exit("bad_inputs: no nets to scale")
    factor = args.factor
    scaled = set()
    current = None
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[1] in wanted and current is None:
                names[words[0]] = words[1]
            if words[:1] == ["*D_NET"]:
                current = names.get(words[1])
                section = None
                if current:
                    scaled.add(current)
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
            elif current and words[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
                section = words[0]
            elif current and words[:1] == ["*END"]:
                current = None
            elif current and section in ("*CAP", "*RES") and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:g}"
                line = " ".join(words) + "\n"
            target.write(line)
    missing = wanted - scaled
    if missing:
        sys.exit(f"bad_inputs: no parasitics for {', '.join(sorted(missing))} in {args.source}")
    print(f"{len(scaled)} nets with {factor}x their wire resistance and capacitance: {', '.join(sorted(scaled)[:3])}")


# netlist wiring
def instance_pins(text, instance):
    match = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"bad_inputs: no instance {instance}")
    return match


def first_instance(text, cell_pattern, count=1):
    found = re.findall(r"^\s*(" + cell_pattern + r")\s+(\\\S+|\w+)\s*\(", text, re.M)
    if len(found) < count:
        sys.exit(f"bad_inputs: fewer than {count} instances of {cell_pattern}")
    return [name for _, name in found[:count]]


def pin_swap(args):
    text = open(args.source).read()
    if not args.instances:
        args.instances = first_instance(text, args.cell, 2)
    nets = []
    for instance in args.instances:
        match = instance_pins(text, instance)
        pin = re.search(r"\." + args.pin + r"\(\s*([^)]*?)\s*\)", match[1])
        if not pin:
            sys.exit(f"bad_inputs: {instance} has no {args.pin} pin")
        nets.append(pin[1])
    for instance, net in zip(args.instances, reversed(nets)):
        match = instance_pins(text, instance)
        body = re.sub(r"\." + args.pin + r"\(\s*[^)]*?\s*\)", f".{args.pin}({net})", match[1], count=1)
        text = text[:match.start(1)] + body + text[match.end(1):]
    open(args.target, "w").write(text)
    print(f"{args.pin} of {' and '.join(args.instances)} swapped")


def tie_pin(args):
    text = open(args.source).read()
    if not args.instance:
        args.instance = first_instance(text, args.cell)[0]
    match = instance_pins(text, args.instance)
    body, count = re.subn(r"\." + args.pin + r"\(\s*[^)]*?\s*\)", f".{args.pin}({args.value})", match[1], count=1)
    if not count:
        sys.exit(f"bad_inputs: {args.instance} has no {args.pin} pin")
    text = text[:match.start(1)] + body + text[match.end(1):]
    open(args.target, "w").write(text)
    print(f"{args.instance}/{args.pin} tied to {args.value}")


# text
def replace(args):
    if len(args.pattern) != len(args.replacement):
        sys.exit("bad_inputs: give each --pattern its --replacement")
    text = open(args.source).read()
    for pattern, replacement in zip(args.pattern, args.replacement):
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"bad_inputs: {pattern!r} matched {count} times in {args.source}, once expected")
    open(args.target, "w").write(text)
    print(f"{len(args.pattern)} lines replaced")


# report cut short
def truncate(args):
    with open(args.source, "rb") as file:
        data = file.read()
    tab = data.find(b"\t", int(len(data) * args.keep))
    if tab < 0:
        sys.exit(f"bad_inputs: no tab after {args.keep:.0%} of {args.source}")
    with open(args.target, "wb") as file:
        file.write(data[:tab + 1])
    line = data.count(b"\n", 0, tab) + 1
    print(f"cut after {tab + 1} of {len(data)} bytes, in line {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("grow-core", help="every row of a DEF made longer")
    command.add_argument("--factor", type=float, default=1.15)
    command.set_defaults(run=grow_core)

    command = commands.add_parser("move", help="one component moved east")
    command.add_argument("--instance", required=True)
    command.add_argument("--east-um", type=float, required=True)
    command.set_defaults(run=move)

    command = commands.add_parser("rename", help="one component of a DEF renamed, on its nets as well")
    command.add_argument("--instance", required=True)
    command.add_argument("--to", required=True)
    command.set_defaults(run=rename)

    command = commands.add_parser("reconnect", help="one pin of a DEF taken off its net, if on one, and put on another")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--net", help="else on no net")
    command.set_defaults(run=reconnect)

    command = commands.add_parser("thin-straps", help="the stripes of one layer thinned out")
    command.add_argument("--layer", required=True)
    command.add_argument("--keep-every", type=int, required=True)
    command.set_defaults(run=thin_straps)

    command = commands.add_parser("slvt", help="one standard cell in EVERY renamed to its SLVT master")
    command.add_argument("--slvt-lef", required=True)
    command.add_argument("--every", type=int, default=2)
    command.set_defaults(run=to_slvt)

    command = commands.add_parser("hold", help="buffers added under hold repair's names")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--master", default="BUFx4_ASAP7_75t_R")
    command.add_argument("--first", type=int, default=900000)
    command.add_argument("--at", type=int, nargs=2, default=(1080, 1080))
    command.set_defaults(run=add_hold)

    command = commands.add_parser("lef-swap", help="the shapes of two LEF pins exchanged")
    command.add_argument("--pins", nargs=2, required=True)
    command.set_defaults(run=lef_swap)

    command = commands.add_parser("lef-move", help="one LEF pin's shapes moved")
    command.add_argument("--pin", required=True)
    command.add_argument("--east-um", type=float, default=0.0)
    command.add_argument("--north-um", type=float, default=0.0)
    command.set_defaults(run=lef_move)

    command = commands.add_parser("swap-pins", help="two pins of a DEF placed at each other's positions")
    command.add_argument("--pins", nargs=2, help="else the first two signal pins")
    command.set_defaults(run=swap_pins)

    command = commands.add_parser("scale-spef", help="nets' resistance and capacitance multiplied")
    command.add_argument("--nets", nargs="+")
    command.add_argument("--largest", metavar="PATTERN", help="the net of most capacitance whose name matches")
    command.add_argument("--netlist", help="for --pins")
    command.add_argument("--pins", nargs="+", metavar="INSTANCE PREFIX", help="nets at an instance's pins")
    command.add_argument("--factor", type=float, required=True)
    command.set_defaults(run=scale_spef)

    command = commands.add_parser("pin-swap", help="one pin's nets of two instances exchanged")
    command.add_argument("--instances", nargs=2, help="else the first two instances of --cell")
    command.add_argument("--cell", default=r"S?DF\w+")
    command.add_argument("--pin", default="SI")
    command.set_defaults(run=pin_swap)

    command = commands.add_parser("tie", help="one pin tied to a constant")
    command.add_argument("--instance", help="else the first instance of --cell")
    command.add_argument("--cell", default=r"SDF\w+")
    command.add_argument("--pin", required=True)
    command.add_argument("--value", default="1'b0")
    command.set_defaults(run=tie_pin)

    command = commands.add_parser("replace", help="each pattern, matched exactly once, replaced")
    command.add_argument("--pattern", action="append", required=True)
    command.add_argument("--replacement", action="append", required=True)
    command.set_defaults(run=replace)

    command = commands.add_parser("truncate", help="a tab-separated file cut short after a tab")
    command.add_argument("--keep", type=float, default=0.5, help="fraction of the bytes kept, roughly")
    command.set_defaults(run=truncate)

    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("target")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

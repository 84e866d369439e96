#!/usr/bin/env python3
"""Holds a placed slice (its DEF) to the floorplan and scan plan, with --final a routed one, or with --top the engine's routed top."""

import argparse
import os
import re
import sys
from collections import defaultdict

# The target is 53% on the final layout. The clock tree and hold repair add
# about 2 points after placement, so the placed slice is held to 52 +/- 2.
# A routed slice is held to 53 +/- 2 without its fillers and decaps.
UTILIZATION = (50.0, 54.0)
FINAL_UTILIZATION = (51.0, 55.0)
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
HALO_UM = 1.0
CHANNEL_UM = (6.0, 10.0)
UPRIGHT = {"N", "S", "FN", "FS"}
PINS_EAST = {"FN", "S"}          # orientations that put an SRAM's pins on its east edge
TOP_SIGNAL_LAYER = 5
CHAINS = {index: ("clk" if index < 8 else "ring_clk") for index in range(9)}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF")
KEEP_OUT_GUESTS = re.compile(r"^TAPCELL")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
FIRST_STAGE = re.compile(r"(^|\.)meta(\$|\[|$)")
SPARE = "spare_"
SPARE_NAME = re.compile(r"^spare_\d{2,}_[a-z0-9]+$")
TIE = re.compile(r"^TIE(LO|HI)")
SCAN_ENABLE = "scan_en"
BLOCK = "pce_slice"
TOP_MACROS = re.compile(r"^(pce_slice|fakeram_)")
TOP_SIGNAL_LEVEL = 7
HISTORY = "fakeram7_128x64"
HASH = "fakeregfile_128x64"


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += [f"{sram}.lef" for sram in (HISTORY, HASH)]
    return [os.path.join(platform, name) for name in names]


def read_lef(paths):
    """Size (um) and pin directions of every macro."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return sizes, directions


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = [(float(x) / self.units, float(y) / self.units, int(n), float(step) / self.units)
                     for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)]
        self.components = {}
        self.status = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, float(x) / self.units, float(y) / self.units, orient)
            self.status[name] = status
        declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        self.declared_components = int(declared[1]) if declared else None
        self.unplaced = re.findall(r"^\s*- (\S+) (\S+) (?:\+ UNPLACED)?\s*;", self.section(text, "COMPONENTS"), re.M)
        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            self.pins[name] = {
                "special": "+ SPECIAL" in block,
                "net": re.search(r"\+ NET (\S+)", block)[1],
                "direction": (re.search(r"\+ DIRECTION (\S+)", block) or [None, "INPUT"])[1],
                "layers": re.findall(r"\+ LAYER (\S+)", block),
                "at": [float(v) / self.units for v in re.findall(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)[0]]
                if re.search(r"\+ (?:PLACED|FIXED)", block) else None,
                "rects": [[float(v) / self.units for v in rect]
                          for rect in re.findall(r"\+ LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)],
            }
        self.blockages = [[float(v) / self.units for v in box] for box in re.findall(
            r"PLACEMENT (?:\+ \S+ )*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "BLOCKAGES"))]
        self.special_layers = set(re.findall(r"\b(M\d+|V\d+)\b", self.section(text, "SPECIALNETS")))
        self.nets = {}
        self.routed_layers = set()
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            self.routed_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found[1] if found else ""


def layer_level(name):
    return int(re.match(r"[MV](\d+)", name)[1])


def read_used(path):
    """The spare cells that a metal-only fix has put to use, one name a line."""
    names = []
    for number, line in enumerate(open(path), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if not SPARE_NAME.match(name):
            raise ValueError(f"{path} line {number}: {name!r} is no spare cell's name")
        names.append(name)
    if len(set(names)) != len(names):
        raise ValueError(f"{path} lists a spare cell twice")
    return set(names)


class Connections:
    """Drivers and loads of every net, by the LEF's pin directions."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.drivers, self.loads, self.net_of = {}, defaultdict(list), {}
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                self.net_of[inst, pin] = net
                if inst == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    else:
                        self.drivers[net] = (inst, pin)
                    continue
                master = layout.components.get(inst, ("",))[0]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0]

    def clock_domain(self, clock):
        """The scan flops behind a clock port, through buffers, inverters and clock gates."""
        found, todo, seen = set(), [self.layout.pins[clock]["net"]], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if inst == "PIN":
                    continue
                if SCAN_FLOP.match(self.master(inst)) and pin == "CLK":
                    found.add(inst)
                elif re.match(r"^(ICG|BUF|INV|CKINV|HB)", self.master(inst)) and pin in ("A", "CLK"):
                    out = "GCLK" if self.master(inst).startswith("ICG") else "Y"
                    if (inst, out) in self.net_of:
                        todo.append(self.net_of[inst, out])
        return found

    def source(self, net):
        """The net that a net is buffered from, with the inverters on the way."""
        inversions = 0
        for _ in range(len(self.layout.nets)):
            driver = self.drivers.get(net)
            if not driver or driver[0] == "PIN" or driver[1] != "Y" or not PASS_THROUGH.match(self.master(driver[0])):
                break
            inversions += self.master(driver[0]).startswith(("INV", "CKINV"))
            net = self.net_of.get((driver[0], "A"))
        return net, inversions

    def next_in_chain(self, inst, pin, index):
        """The chain's next elements after an output, through buffers and inverters."""
        found, todo, seen = [], [self.net_of.get((inst, pin))], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_pin in self.loads[net]:
                if load == "PIN":
                    if load_pin == f"scan_out[{index}]":
                        found.append((load, load_pin))
                    continue
                master = self.master(load)
                if ((SCAN_FLOP.match(master) and load_pin == "SI") or (LOCKUP.match(master) and load_pin == "D")
                        or (master == BLOCK and load_pin == f"scan_in[{index}]")):
                    found.append((load, load_pin))
                elif PASS_THROUGH.match(master) and load_pin == "A":
                    todo.append(self.net_of.get((load, "Y")))
        return found

    def used_flop_faults(self, name, chained):
        """A used spare flop is in a chain: its scan input comes from a chain neighbour, its
        output reaches the next scan input, and its scan enable is on scan_en."""
        faults = []
        if chained is not None and name not in chained:
            faults.append(f"used spare flop {name} is in no chain")
        scan_in = self.net_of.get((name, "SI"))
        source, _ = self.source(scan_in)
        driver = self.drivers.get(source)
        if scan_in is None:
            faults.append(f"used spare flop {name}/SI is on no net")
        elif driver is None:
            faults.append(f"used spare flop {name}/SI is on {scan_in}, which has no driver")
        elif driver[0] != "PIN" and TIE.match(self.master(driver[0])):
            faults.append(f"used spare flop {name}/SI is on the tie net {source} of {driver[0]}")
        elif not ((driver[0] == "PIN" and driver[1].startswith("scan_in"))
                  or (driver[0] != "PIN" and SCAN_FLOP.match(self.master(driver[0])) and driver[1] == "QN")
                  or (driver[0] != "PIN" and LOCKUP.match(self.master(driver[0])) and driver[1] == "Q")
                  or (driver[0] != "PIN" and self.master(driver[0]) == BLOCK and driver[1].startswith("scan_out"))):
            faults.append(f"used spare flop {name}/SI comes from {driver[0]}/{driver[1]}, no chain neighbour")
        if not any(self.next_in_chain(name, "QN", index) for index in CHAINS):
            faults.append(f"used spare flop {name}/QN reaches no scan input")
        enable, inversions = self.source(self.net_of.get((name, "SE")))
        if enable is None or enable != self.layout.pins.get(SCAN_ENABLE, {}).get("net") or inversions % 2:
            faults.append(f"used spare flop {name}/SE is on {self.net_of.get((name, 'SE')) or 'no net'}, not {SCAN_ENABLE}")
        return faults


def check_top(layout, directions, used):
    """The engine's routed top: its blocks, its routing layers and its chains through the slices."""
    failures = []
    fail = failures.append
    links = Connections(layout, directions)
    master_of = links.master

    # blocks and memories
    macros = sorted(name for name, (master, *_) in layout.components.items() if TOP_MACROS.match(master))
    blocks = [name for name in macros if master_of(name) == BLOCK]
    if not blocks:
        fail(f"no {BLOCK} in the DEF")
    for name in macros:
        if layout.components[name][3] not in UPRIGHT:
            fail(f"{name} is turned ({layout.components[name][3]})")
        if layout.status[name] != "FIXED":
            fail(f"{name} is {layout.status[name]}, not FIXED")
    if layout.unplaced:
        fail(f"{len(layout.unplaced)} instances are not placed")

    # signal routing up to M7; the supply straps go higher
    for layer in sorted(layout.routed_layers, key=layer_level):
        if layer_level(layer) > TOP_SIGNAL_LEVEL:
            fail(f"signal wiring on {layer}, above M{TOP_SIGNAL_LEVEL}")

    domains = {clock: links.clock_domain(clock) for clock in set(CHAINS.values())}

    # chains: from scan_in through the top's flops, its lockup latch and the slices to scan_out
    chained, order = set(), None
    for index, clock in CHAINS.items():
        start = f"scan_in[{index}]"
        if start not in layout.pins:
            fail(f"no port {start}")
            continue
        steps, flops, latches, last = [], [], [], start
        step = links.next_in_chain("PIN", start, index)
        while len(step) == 1 and step[0][0] != "PIN" and len(flops) <= len(layout.components):
            inst = last = step[0][0]
            master = master_of(inst)
            if master == BLOCK:
                steps.append(inst)
                step = links.next_in_chain(inst, f"scan_out[{index}]", index)
            elif LOCKUP.match(master):
                steps.append("lockup")
                latches.append(inst)
                step = links.next_in_chain(inst, "Q", index)
            else:
                if not steps or steps[-1] != "top":
                    steps.append("top")
                flops.append(inst)
                step = links.next_in_chain(inst, "QN", index)
        if step != [("PIN", f"scan_out[{index}]")]:
            fail(f"chain {index} does not reach scan_out[{index}]: {len(step)} continuations after {last}")
            continue
        if order is None:
            order = steps
        elif steps != order:
            fail(f"chain {index} runs {' '.join(steps)}, not {' '.join(order)}")
        if len(latches) != 1:
            fail(f"chain {index} has {len(latches)} lockup latches at the top, not 1")
        for latch in latches:
            latch_clock, inversions = links.source(links.net_of.get((latch, "CLK")))
            if latch_clock != layout.pins[clock]["net"] or inversions % 2:
                fail(f"chain {index}'s lockup latch {latch} is not on {clock}")
        strangers = [flop for flop in flops if flop not in domains[clock]]
        if strangers:
            fail(f"chain {index} holds {len(strangers)} flops not on {clock}, such as {strangers[0]}")
        repeated = chained & set(flops)
        if repeated:
            fail(f"chain {index} shares {len(repeated)} flops with another chain")
        chained |= set(flops)
        held = [flop for flop in flops if flop in used]
        print(f"chain {index} on {clock}: {' '.join(steps)}, {len(flops)} flops of the top"
              + (f", {len(held)} of them used spares" if held else "") + f", lockup latch {' '.join(latches)}")

    # every scan flop of the top is chained, but for the spares that no fix has used
    scan_flops = {name for name in layout.components if SCAN_FLOP.match(master_of(name))}
    free = {name for name in scan_flops if name.startswith(SPARE) and name not in used}
    plain = sorted(name for name in layout.components if PLAIN_FLOP.match(master_of(name)))
    if plain:
        fail(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    unchained = sorted(scan_flops - free - chained)
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    stray = sorted(free & chained)
    if stray:
        fail(f"{len(stray)} unused spare flops are in a chain, such as {stray[0]}")

    # the used spares
    unknown = sorted(name for name in used if name not in layout.components)
    if unknown:
        fail(f"{len(unknown)} used spares are not in the DEF, such as {unknown[0]}")
    used_flops = sorted(name for name in used if name in scan_flops)
    for name in used_flops:
        for message in links.used_flop_faults(name, chained):
            fail(message)

    print(f"{len(blocks)} blocks, {len(chained)} top flops in chains, {len(used)} used spares "
          f"({len(used_flops)} flops), {len(free)} unused spare flops outside the chains")
    for message in failures:
        print(f"FAIL: {message}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--final", action="store_true", help="the DEF is routed, with its clock tree and fillers")
    parser.add_argument("--top", action="store_true", help="the DEF is the engine's routed top, the slices as blocks")
    parser.add_argument("--used", metavar="FILE", help="the spare cells that a metal-only fix has used, one a line")
    args = parser.parse_args()

    try:
        used_spares = read_used(args.used) if args.used else set()
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read the used spares: {error}")
        print("floorplan check: FAIL")
        return 1
    sizes, directions = read_lef(kit_lefs() + args.lef)
    layout = Def(args.def_file)
    if args.top:
        return check_top(layout, directions, used_spares)
    failures = []

    def fail(message):
        failures.append(message)

    def box(name):
        master, x, y, orient = layout.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[0] + r[2] * r[3] for r in layout.rows), max(r[1] for r in layout.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name for name, (master, *_) in layout.components.items() if master in (HISTORY, HASH)}
    cells = [name for name in layout.components if name not in macros]

    # utilization
    window = FINAL_UTILIZATION if args.final else UTILIZATION
    counted = [name for name in layout.components if not (args.final and NOT_COUNTED.match(layout.components[name][0]))]
    used = sum(sizes[layout.components[name][0]][0] * sizes[layout.components[name][0]][1] for name in counted)
    utilization = 100.0 * used / core_area
    if not window[0] <= utilization <= window[1]:
        fail(f"utilization {utilization:.2f}% is outside {window[0]:.0f} to {window[1]:.0f}%")
    if layout.unplaced:
        fail(f"{len(layout.unplaced)} instances are not placed")

    # macros: count, orientation, rows along the north and south edges, facing pairs, hash banks
    history = sorted(n for n in macros if layout.components[n][0] == HISTORY)
    hashes = sorted(n for n in macros if layout.components[n][0] == HASH)
    if len(history) != 8 or len(hashes) != 4:
        fail(f"expected 8 history and 4 hash banks, found {len(history)} and {len(hashes)}")
    for name in sorted(macros):
        if layout.components[name][3] not in UPRIGHT:
            fail(f"{name} is turned ({layout.components[name][3]}); only R0, MX, MY and R180 keep its M4 supply pins across the M5 straps")
    tolerance = 0.1
    for name in history:
        x0, y0, x1, y1 = box(name)
        if abs(y0 - core[1]) > tolerance and abs(y1 - core[3]) > tolerance:
            fail(f"history bank {name} is on neither the north nor the south edge")
        if (abs(y1 - core[3]) <= tolerance) != (layout.components[name][3] in ("FS", "S")):
            fail(f"history bank {name} is not flipped to suit its edge")
    for name in history + hashes:
        if layout.components[name][3] not in PINS_EAST:
            continue
        x0, y0, x1, y1 = box(name)
        partners = [other for other in history + hashes if other != name
                    and layout.components[other][3] not in PINS_EAST
                    and abs(box(other)[1] - y0) <= tolerance
                    and CHANNEL_UM[0] <= box(other)[0] - x1 <= CHANNEL_UM[1]]
        if not partners:
            fail(f"{name} has no bank facing its pins across a channel of {CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f} um")
    band = (max((box(n)[3] for n in history if abs(box(n)[1] - core[1]) <= tolerance), default=core[1]),
            min((box(n)[1] for n in history if abs(box(n)[3] - core[3]) <= tolerance), default=core[3]))
    for name in hashes:
        x0, y0, x1, y1 = box(name)
        if y0 < band[0] or y1 > band[1] or x1 > (core[0] + core[2]) / 2:
            fail(f"hash bank {name} is not in the west half of the middle band")

    # keep-outs
    halos = [(box(n)[0] - HALO_UM + 0.01, box(n)[1] - HALO_UM + 0.01, box(n)[2] + HALO_UM - 0.01, box(n)[3] + HALO_UM - 0.01)
             for n in macros]
    crowded = defaultdict(list)
    for name in cells:
        master = layout.components[name][0]
        x0, y0, x1, y1 = box(name)
        for halo in halos:
            if x0 < halo[2] and x1 > halo[0] and y0 < halo[3] and y1 > halo[1]:
                crowded["halo"].append(name)
        for soft in layout.blockages:
            if x0 < soft[2] and x1 > soft[0] and y0 < soft[3] and y1 > soft[1] and not KEEP_OUT_GUESTS.match(master):
                crowded["channel"].append(name)
    if crowded["halo"]:
        fail(f"{len(crowded['halo'])} cells lie in a macro's halo, such as {crowded['halo'][0]}")
    if crowded["channel"]:
        fail(f"{len(crowded['channel'])} cells lie in a pin channel, such as {crowded['channel'][0]}")
    if len(layout.blockages) < 6:
        fail(f"expected a keep-out in each of the 6 pin channels, found {len(layout.blockages)}")

    # pins: every signal pin on the east edge, on M5 at most
    for name, pin in layout.pins.items():
        for layer in pin["layers"]:
            if layer_level(layer) > TOP_SIGNAL_LAYER:
                fail(f"pin {name} is on {layer}")
        if pin["special"]:
            continue
        if pin["at"] is None:
            fail(f"pin {name} is not placed")
            continue
        reach = max(pin["at"][0] + rect[2] for rect in pin["rects"])
        if abs(reach - layout.die[2]) > tolerance:
            fail(f"pin {name} is not on the east edge")

    # routing layers
    for layer in sorted(layout.special_layers | layout.routed_layers, key=layer_level):
        if layer_level(layer) > TOP_SIGNAL_LAYER:
            fail(f"wiring on {layer}, above M5")

    # scan chains
    drivers, loads = {}, defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
                continue
            master = layout.components.get(inst, ("",))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[inst, pin] = net

    def master_of(inst):
        return layout.components[inst][0]

    def clock_domain(clock):
        found, todo, seen = set(), [layout.pins[clock]["net"]], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst == "PIN":
                    continue
                if SCAN_FLOP.match(master_of(inst)) and pin == "CLK":
                    found.add(inst)
                elif re.match(r"^(ICG|BUF|INV|CKINV|HB)", master_of(inst)) and pin in ("A", "CLK"):
                    out = "GCLK" if master_of(inst).startswith("ICG") else "Y"
                    if (inst, out) in net_of:
                        todo.append(net_of[inst, out])
        return found

    domains = {clock: clock_domain(clock) for clock in set(CHAINS.values())}

    def clock_source(net):
        """The net that a clock net is buffered from, and the inverters on the way."""
        inversions = 0
        for _ in range(len(layout.nets)):
            driver = drivers.get(net)
            if not driver or driver[0] == "PIN" or driver[1] != "Y" or not PASS_THROUGH.match(master_of(driver[0])):
                break
            inversions += master_of(driver[0]).startswith(("INV", "CKINV"))
            net = net_of.get((driver[0], "A"))
        return net, inversions

    def next_in_chain(inst, pin):
        """The scan input that a cell's output reaches, through buffers and inverters."""
        todo = [net_of.get((inst, pin))]
        while todo:
            net = todo.pop()
            if net is None:
                continue
            for load, load_pin in loads[net]:
                if load == "PIN" and load_pin.startswith("scan_out"):
                    return load, load_pin
                if load == "PIN":
                    continue
                if SCAN_FLOP.match(master_of(load)) and load_pin == "SI":
                    return load, load_pin
                if LOCKUP.match(master_of(load)) and load_pin == "D":
                    return load, load_pin
                if PASS_THROUGH.match(master_of(load)) and load_pin == "A":
                    todo.append(net_of.get((load, "Y")))
        return None

    chained = set()
    for index, clock in CHAINS.items():
        start = f"scan_in[{index}]"
        if start not in layout.pins:
            fail(f"no port {start}")
            continue
        step = next_in_chain("PIN", start)
        flops = []
        while step and step[0] != "PIN" and SCAN_FLOP.match(master_of(step[0])) and len(flops) <= len(layout.components):
            flops.append(step[0])
            step = next_in_chain(step[0], "QN")
        if not flops:
            fail(f"chain {index} has no flops")
            continue
        if not step or step[0] == "PIN" or not LOCKUP.match(master_of(step[0])):
            fail(f"chain {index} does not end in a lockup latch")
            continue
        latch = step[0]
        # Routed, the latch hangs on a leaf of the clock tree: its buffers
        # lead back to the port, with an even number of inversions.
        latch_clock, inversions = net_of.get((latch, "CLK")), 0
        if args.final:
            latch_clock, inversions = clock_source(latch_clock)
        if latch_clock != layout.pins[clock]["net"] or inversions % 2:
            fail(f"chain {index}'s lockup latch {latch} is not on {clock}")
        if next_in_chain(latch, "Q") != ("PIN", f"scan_out[{index}]"):
            fail(f"chain {index}'s lockup latch does not drive scan_out[{index}]")
        strangers = [flop for flop in flops if flop not in domains[clock]]
        if strangers:
            fail(f"chain {index} holds {len(strangers)} flops not on {clock}, such as {strangers[0]}")
        if FIRST_STAGE.search(flops[-1].replace("\\", "")):
            fail(f"chain {index} ends on a synchronizer's first stage, {flops[-1]}")
        repeated = chained & set(flops)
        if repeated:
            fail(f"chain {index} shares {len(repeated)} flops with another chain")
        chained |= set(flops)
        print(f"chain {index} on {clock}: {len(flops)} flops, lockup latch {latch}")

    # Spare flops are exempt by name alone, so that a functional flop left
    # out of the chains is still caught wherever it lies and whatever it is.
    # A spare that a fix has used is not exempt.
    scan_flops = {name for name in cells if SCAN_FLOP.match(master_of(name))}
    spares = {name for name in scan_flops if name.startswith(SPARE) and name not in used_spares}
    scan_flops -= spares
    if args.used:
        unknown = sorted(name for name in used_spares if name not in layout.components)
        if unknown:
            fail(f"{len(unknown)} used spares are not in the DEF, such as {unknown[0]}")
        links = Connections(layout, directions)
        for name in sorted(used_spares & scan_flops):
            for message in links.used_flop_faults(name, chained):
                fail(message)
    plain = [name for name in cells if PLAIN_FLOP.match(master_of(name))]
    if plain:
        fail(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are in no chain, such as {sorted(scan_flops - chained)[0]}")

    print(f"utilization {utilization:.2f}%, {len(cells)} cells, {len(macros)} macros, {len(chained)} flops in chains")
    if spares:
        print(f"{len(spares)} spare flops outside the chains")
    for message in failures:
        print(f"FAIL: {message}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

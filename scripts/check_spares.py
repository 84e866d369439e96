#!/usr/bin/env python3
"""Holds one level's spare cells (its DEF) to the spare-cell plan, and the functional registers to their reach."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PASS_THROUGH, Connections, Def, read_lef, read_used  # noqa: E402
from check_targets import MACRO, PHYSICAL, SLICE, kit_lefs  # noqa: E402

MIX = {
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
}
SPARE = "spare_"
MEMBER = re.compile(r"^(spare_\d{2,})_([a-z0-9]+)$")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(LO|HI)")
CLOCK_PORT = "clk"
DISTANCE_UM = 20.0
SHOWN = 5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the slice's")
    parser.add_argument("--limit-um", type=float, default=DISTANCE_UM,
                        help="largest distance from a functional register to its nearest cluster's centre")
    parser.add_argument("--used", metavar="FILE", help="the spare cells that a metal-only fix has used, one a line")
    args = parser.parse_args()

    faults = defaultdict(list)

    def verdict(text):
        print(f"spare check: FAIL ({text})" if text else "spare check: PASS")
        return 1 if text else 0

    # inputs
    try:
        used = read_used(args.used) if args.used else set()
        sizes, directions = read_lef(kit_lefs() + args.lef)
        layout = Def(args.def_file)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        return verdict(f"cannot read the inputs: {error}")
    listed = len(layout.components) + len(layout.unplaced)
    if layout.declared_components is None or listed != layout.declared_components:
        return verdict(f"{listed} components read of the {layout.declared_components} that {args.def_file} declares")
    if CLOCK_PORT not in layout.pins:
        return verdict(f"no port {CLOCK_PORT} in {args.def_file}")
    masters = {name: master for name, (master, *_) in layout.components.items()}
    masters.update(dict(layout.unplaced))
    unknown = sorted({master for name, master in masters.items()
                      if master not in sizes and master != SLICE and not MACRO.match(master)})
    if unknown:
        return verdict(f"no LEF for {', '.join(unknown[:SHOWN])}")

    def box(name):
        master, x, y, orient = layout.components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(boxes):
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # connectivity
    strangers = sorted({f"{inst} on {net}" for net, terms in layout.nets.items() for inst, _ in terms
                        if inst != "PIN" and inst not in masters})
    if strangers:
        return verdict(f"{len(strangers)} net pins of no listed component, such as {strangers[0]}")
    net_of, drivers, members_of_net = {}, {}, defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[inst, pin] = net
            members_of_net[net].append((inst, pin))
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") != "OUTPUT":
                    drivers[net] = (inst, pin)
            elif directions.get(masters.get(inst), {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    clock_net = layout.pins[CLOCK_PORT]["net"]

    # spares, by cluster and kind
    spares = sorted(name for name in masters if name.startswith(SPARE))
    if not spares:
        return verdict(f"no instance named {SPARE}* in {args.def_file}")
    clusters = defaultdict(dict)
    for name in spares:
        member = MEMBER.match(name)
        if member and member[2] in MIX:
            clusters[member[1]][member[2]] = name
        else:
            faults["stray"].append(("stray", f"{name} ({masters[name]}) is no kind of a cluster's mix"))

    # placement status, of the mix's cells apart from the rest
    members = {name for kinds in clusters.values() for name in kinds.values()}
    for name in sorted(spares, key=lambda name: name not in members):
        status = layout.status.get(name, "UNPLACED")
        if status != "FIXED":
            faults["status"].append(((name in members, status), f"{name} is {status}, not FIXED"))

    # mix
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in MIX if kind not in kinds]
        if missing:
            faults["mix"].append(("missing", f"{cluster} lacks {' '.join(missing)}"))
        for kind, name in kinds.items():
            if masters[name] != MIX[kind]:
                faults["mix"].append(("master", f"{name} is {masters[name]}, not {MIX[kind]}"))

    # Tie nets, open outputs and chains. A spare that a fix has used is exempt,
    # and so is the tie net of a cluster whose tie cell it used.
    for cluster, kinds in sorted(clusters.items()):
        tie_net = f"{cluster}_lo"
        tie = kinds.get("tie")
        if tie and tie not in used and net_of.get((tie, "L")) != tie_net:
            faults["tie"].append(("driver", f"{tie}/L drives {net_of.get((tie, 'L'), 'no net')}, not {tie_net}"))
        for inst, pin in members_of_net.get(tie_net, []) if tie not in used else []:
            if inst == "PIN" or inst not in kinds.values():
                faults["tie"].append(("reach", f"{tie_net} reaches {inst}/{pin}, outside {cluster}"))
        for kind, name in kinds.items():
            if kind == "tie" or name in used:
                continue
            for pin, direction in sorted(directions.get(masters[name], {}).items()):
                net = net_of.get((name, pin))
                others = [term for term in members_of_net.get(net, []) if term != (name, pin)]
                flop = kind.startswith("flop")
                if direction == "INPUT" and not (flop and pin == "CLK") and net != tie_net:
                    source = drivers.get(net)
                    tied = source and source[0] != "PIN" and TIE.match(masters[source[0]])
                    group = "chain" if flop and pin == "SI" and net and not tied else "tie"
                    origin = f" from {source[0]}/{source[1]}" if source else ""
                    faults[group].append(("open" if net is None else "tied" if tied else "wired",
                                          f"{name}/{pin} is on {net or 'no net'}{origin}, not {tie_net}"))
                elif direction == "OUTPUT" and others:
                    group = "chain" if flop else "output"
                    faults[group].append((pin, f"{name}/{pin} drives {net} ({len(others)} pins, such as "
                                          f"{others[0][0]}/{others[0][1]})"))

    # Spare flops' clock: back from CLK through buffers and inverters to the
    # clk port, with no clock gate and an even number of inversions.
    def clock_fault(net):
        inversions, seen = 0, set()
        while net != clock_net:
            if net is None:
                return "is on no net"
            if net in seen:
                return f"comes from a loop at {net}"
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return f"is on {net}, which has no driver"
            inst, pin = driver
            if inst == "PIN":
                return f"is on {net}, which comes from port {pin}, not {CLOCK_PORT}"
            master = masters[inst]
            if CLOCK_GATE.match(master):
                return f"is gated by {inst} ({master})"
            if not PASS_THROUGH.match(master) or pin != "Y":
                return f"is on {net}, driven by {inst}/{pin} ({master})"
            inversions += bool(INVERTER.match(master))
            net = net_of.get((inst, "A"))
        if inversions % 2:
            return f"is {inversions} inversions from {CLOCK_PORT}, so on its falling edge"
        return None

    flops = [name for kinds in clusters.values() for kind, name in sorted(kinds.items()) if kind.startswith("flop")]
    for name in flops:
        fault = clock_fault(net_of.get((name, "CLK")))
        if fault:
            faults["clock"].append(("clock", f"{name}/CLK {fault}"))

    # A used spare flop must be in a chain: scan input from a chain
    # neighbour, output on to the next scan input, scan enable on scan_en.
    used_flops = [name for name in flops if name in used]
    if args.used:
        for name in sorted(used):
            if name not in masters:
                faults["used"].append(("unknown", f"{name} is listed as used and is not in {args.def_file}"))
        links = Connections(layout, directions)
        for name in used_flops:
            for message in links.used_flop_faults(name, None):
                faults["used"].append(("chain", message))

    # reach from the functional registers
    centres = {}
    for cluster, kinds in clusters.items():
        placed = [box(name) for name in kinds.values() if name in layout.components]
        if placed:
            centres[cluster] = centre(placed)
    registers = [name for name, master in masters.items() if FLOP.match(master) and not name.startswith(SPARE)]
    unplaced = [name for name in registers if name not in layout.components]
    if unplaced:
        faults["reach"].append(("unplaced", f"{len(unplaced)} registers are not placed, such as {unplaced[0]}"))
    farthest = None
    beyond = 0
    if not centres or not registers:
        faults["reach"].append(("none", f"{len(registers)} functional registers and {len(centres)} placed clusters, "
                                "so no distance to measure"))
    else:
        for name in registers:
            if name not in layout.components:
                continue
            x, y = centre([box(name)])
            distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
            beyond += distance > args.limit_um
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name, cluster)
        if farthest[0] > args.limit_um:
            faults["reach"].append(("far", f"{beyond} registers lie beyond {args.limit_um:g} um of every cluster, "
                                           f"the farthest {farthest[1]} at {farthest[0]:.2f} um from {farthest[2]}"))

    # spares by master
    cells = [name for name, master in masters.items()
             if not PHYSICAL.match(master) and master != SLICE and not MACRO.match(master)]
    cell_area = sum(sizes[masters[name]][0] * sizes[masters[name]][1] for name in cells)
    by_master = Counter(masters[name] for name in spares)
    spare_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in by_master.items())
    print(f"Spare cells of {args.def_file}")
    print()
    rows = [(master, str(count), f"{sizes[master][0] * sizes[master][1] * count:.2f}")
            for master, count in sorted(by_master.items())]
    rows.append(("total", str(len(spares)), f"{spare_area:.2f}"))
    table(("master", "cells", "area (um2)"), rows)

    # results
    share = 100.0 * len(spares) / len(cells)
    area_share = 100.0 * spare_area / cell_area
    complete = sum(not any(kind not in kinds for kind in MIX) for kinds in clusters.values())
    reach = (f"{farthest[0]:.2f}" if farthest else "-", f"<={args.limit_um:g}",
             f"{farthest[1]} to {farthest[2]}".replace("\\", "") if farthest else "-")
    items = [
        ("clusters with the whole mix", f"{complete} of {len(clusters)}", "all", "mix", ""),
        ("spares not of the mix", str(len(faults["stray"])), "0", "stray", ""),
        ("spares not FIXED", str(len(faults["status"])), "0", "status", ""),
        ("faults of the tie nets", str(len(faults["tie"])), "0", "tie", ""),
        ("spare outputs connected", str(len(faults["output"])), "0", "output", ""),
        ("spare flops in a chain", str(len(faults["chain"])), "0", "chain", ""),
        ("spare flops off the ungated clk", f"{len(faults['clock'])} of {len(flops)}", "0", "clock", ""),
    ]
    if args.used:
        items.append(("faults of the used spares", str(len(faults["used"])), "0", "used",
                      f"{len(used)} used, {len(used_flops)} of them flops"))
    items += [
        ("farthest register (um)", reach[0], reach[1], "reach", reach[2]),
        ("share of the cells (%)", f"{share:.2f}", "-", None, f"{len(spares)} of {len(cells)}"),
        ("share of the cell area (%)", f"{area_share:.2f}", "-", None, f"{spare_area:.1f} of {cell_area:.1f} um2"),
    ]
    print()
    table(("item", "value", "limit", "verdict", "where"),
          [(item, value, limit, "-" if group is None else "FAIL" if faults[group] else "PASS", where)
           for item, value, limit, group, where in items])

    # up to SHOWN faults of each kind
    for group in ("stray", "status", "mix", "tie", "output", "chain", "clock", "used", "reach"):
        kinds = defaultdict(list)
        for kind, message in faults[group]:
            kinds[kind].append(message)
        for messages in kinds.values():
            for message in messages[:SHOWN]:
                print(f"FAIL: {message}".replace("\\", ""))
            if len(messages) > SHOWN:
                print(f"FAIL: and {len(messages) - SHOWN} more of the same kind")
    failed = [group for group in faults if faults[group]]
    return verdict(f"{sum(len(faults[group]) for group in failed)} faults" if failed else None)


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    sys.exit(main())

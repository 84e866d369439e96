#!/usr/bin/env python3
"""Draws a metal-only fix at the top as SVG: the region between the slices, its spare
clusters with the used spares in colour, and the routed wires of the rerouted nets."""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

from check_floorplan import BLOCK, read_used
from check_spares import FLOP, MEMBER, MIX
from htree_figure import macro_sizes, read_def, wire_segments

SCALE = 8.0
MARGIN_UM = 3.0
SPARE_HEIGHT_UM = 2.2
SPARE_WIDTH_UM = 0.6
WIRE_PX = 2.0
EDGE_PX = 1.5
NOT_DRAWN = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LAYER_GROUPS = [("M2-M3", ("M2", "M3"), "#f08c00"),
                ("M4-M5", ("M4", "M5"), "#a02cc8"),
                ("M6-M7", ("M6", "M7"), "#159a3c")]
COLOURS = {"slice": "#e4e4e4", "sram": "#f4f0dc", "cell": "#dedede", "free": "#9ecae1", "edge": "#555555",
           "gate": "#1f3fd6", "flop": "#d61f1f"}
ATTEMPTS = 3
WAIT_S = 20
SHOWN = 8


class Bad(Exception):
    pass


def read_names(path):
    names = []
    for number, line in enumerate(open(path), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if len(name.split()) != 1:
            raise Bad(f"{path} line {number}: {name!r} is not one net name")
        names.append(name)
    if len(set(names)) != len(names):
        raise Bad(f"{path} lists a net twice")
    return names


def kind_labels():
    """A label for each member of a cluster's mix; members of one master share
    the label (inv0 and inv1 are both inv)."""
    by_master = defaultdict(list)
    for kind, master in MIX.items():
        by_master[master].append(kind)
    return {kind: os.path.commonprefix(kinds) for kinds in by_master.values() for kind in kinds}


def signature(paths):
    return [(os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths]


def ends_with_design(path):
    with open(path, "rb") as file:
        file.seek(max(0, os.path.getsize(path) - 256))
        tail = file.read().rstrip()
    return tail.endswith(b"END DESIGN")


def read_inputs(args, sizes):
    # The fix can be rerun while we read its files, so we read until the DEF
    # and both lists stay unchanged over one reading. An empty list or a DEF
    # without its last line is taken for one still being written.
    paths = [args.final_def, args.used, args.nets]
    fault = None
    for attempt in range(ATTEMPTS):
        if attempt:
            time.sleep(WAIT_S)
        before = signature(paths)
        used = read_used(args.used)
        listed = read_names(args.nets)
        if not used or not listed:
            fault = f"{args.used if not used else args.nets} lists nothing"
            continue
        if not ends_with_design(args.final_def):
            fault = f"{args.final_def} does not end in END DESIGN"
            continue
        layout = read_def(args.final_def, sizes)
        if signature(paths) == before:
            return used, listed, layout
        fault = f"{args.final_def}, {args.used} or {args.nets} changed while it was read"
    raise Bad(f"{fault}, {ATTEMPTS} times in {(ATTEMPTS - 1) * WAIT_S} s")


def listed_fault(names, fault):
    shown = ", ".join(sorted(names)[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")
    return Bad(f"{len(names)} of the listed {fault}: {shown}")


def draw(args):
    sizes = macro_sizes(args.lef)
    if BLOCK not in sizes:
        raise Bad(f"no LEF gives the size of {BLOCK}")
    used, listed, (units, die, blocks, cells, nets) = read_inputs(args, sizes)
    if die is None:
        raise Bad(f"no DIEAREA in {args.final_def}")

    # lists against the DEF
    absent = [name for name in used if name not in cells]
    if absent:
        raise listed_fault(absent, f"spares are no placed cell of {args.final_def}")
    absent = [name for name in listed if name not in nets]
    if absent:
        raise listed_fault(absent, f"nets are not in {args.final_def}")
    segments = {}
    for name in listed:
        segments[name] = wire_segments(nets[name][1], units)
    unrouted = [name for name, found in segments.items() if not found]
    if unrouted:
        raise listed_fault(unrouted, f"nets have no routed wire in {args.final_def}")
    colours = {layer: index for index, (_, layers, _) in enumerate(LAYER_GROUPS) for layer in layers}
    stray = sorted({f"{name} ({layer})" for name, found in segments.items() for layer, *_ in found if layer not in colours})
    if stray:
        raise listed_fault(stray, "nets have wires outside the signal layers M2 to M7")
    touched = {inst for name in listed for inst, _ in nets[name][0]}
    idle = [name for name in used if name not in touched]
    if idle:
        raise listed_fault(idle, f"spares are on none of the listed nets in {args.final_def}, "
                                 "so the DEF and the lists are not of one fix")

    # the region between the slices
    slices = sorted((x, x + w) for _, master, x, _, w, _ in blocks if master == BLOCK)
    if len(slices) < 2:
        raise Bad(f"{len(slices)} {BLOCK} instances in {args.final_def}, so no region lies between slices")
    gap = max(zip(slices, slices[1:]), key=lambda pair: pair[1][0] - pair[0][1])
    left, right = gap[0][1] - MARGIN_UM, gap[1][0] + MARGIN_UM
    bottom, top = die[1], die[3]
    drawn_x = [x for found in segments.values() for _, x0, _, x1, _ in found for x in (x0, x1)]
    drawn_x += [cells[name][1] for name in used]
    left = max(die[0], min([left] + [x - MARGIN_UM for x in drawn_x]))
    right = min(die[2], max([right] + [x + MARGIN_UM for x in drawn_x]))

    scale = args.scale
    width, height = (right - left) * scale, (top - bottom) * scale
    font = 20
    legend_height = 4.6 * font * 1.35
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + legend_height:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height + legend_height:.0f}" fill="white"/>']

    def box(x, y, w, h, fill, gap=0.0):
        x0, x1 = max(x, left), min(x + w, right)
        if x1 <= x0:
            return
        out.append(f'<rect x="{(x0 - left) * scale:.2f}" y="{(top - y - h) * scale:.2f}" '
                   f'width="{(x1 - x0) * scale - gap:.2f}" height="{h * scale:.2f}" fill="{fill}"/>')

    # blocks and cells
    # Outlines are thin filled boxes, as are the wires below: the picture
    # converter drops the colour of a stroke.
    edge = EDGE_PX / scale
    for _, master, x, y, w, h in blocks:
        box(x, y, w, h, COLOURS["slice"] if master == BLOCK else COLOURS["sram"])
        for side in ((x, y, w, edge), (x, y + h - edge, w, edge), (x, y, edge, h), (x + w - edge, y, edge, h)):
            box(*side, COLOURS["edge"])
    unsized = set()
    spares = []
    for name, (master, x, y) in cells.items():
        if MEMBER.match(name):
            spares.append((name, master, x, y))
            continue
        if NOT_DRAWN.match(master) or not left - 2 < x < right:
            continue
        if master not in sizes:
            unsized.add(master)
        elif sizes[master][0] <= 10:
            box(x, y, sizes[master][0], sizes[master][1], COLOURS["cell"])
    if unsized:
        raise Bad(f"no LEF gives the size of {', '.join(sorted(unsized)[:SHOWN])}")

    # rerouted wires
    lengths = Counter()
    for found in segments.values():
        for layer, x0, y0, x1, y1 in found:
            group = colours[layer]
            lengths[group] += abs(x1 - x0) + abs(y1 - y0)
            a, b = (min(x0, x1) - left) * scale - WIRE_PX / 2, (top - max(y0, y1)) * scale - WIRE_PX / 2
            out.append(f'<rect x="{a:.1f}" y="{b:.1f}" width="{abs(x1 - x0) * scale + WIRE_PX:.1f}" '
                       f'height="{abs(y1 - y0) * scale + WIRE_PX:.1f}" fill="{LAYER_GROUPS[group][2]}"/>')

    # spares, over the wires
    # Each spare is drawn at least 0.6 um wide, pushing its right-hand
    # neighbours along, so that an inverter shows. A cluster grows by about 2 um.
    labels = kind_labels()
    counts = Counter()
    by_cluster = defaultdict(list)
    for name, master, x, y in spares:
        by_cluster[MEMBER.match(name).group(1), y].append((x, name, master))
    for (_, y), members in by_cluster.items():
        cursor = None
        for x, name, master in sorted(members):
            if master not in sizes:
                raise Bad(f"no LEF gives the size of {master}")
            w, h = sizes[master]
            cursor = x if cursor is None else max(x, cursor)
            flop = bool(FLOP.match(master))
            if name in used:
                kind = MEMBER.match(name).group(2)
                counts[labels.get(kind, kind)] += 1
                fill = COLOURS["flop" if flop else "gate"]
            else:
                fill = COLOURS["free"]
            drawn = max(w, SPARE_WIDTH_UM)
            box(cursor, y + h / 2 - SPARE_HEIGHT_UM / 2, drawn, SPARE_HEIGHT_UM, fill, gap=1.0)
            cursor += drawn

    # legend
    flop_labels = {labels.get(kind, kind) for kind, master in MIX.items() if FLOP.match(master)}
    gate_count = sum(count for label, count in counts.items() if label not in flop_labels)
    flop_count = sum(count for label, count in counts.items() if label in flop_labels)
    order = list(dict.fromkeys(labels[kind] for kind in MIX)) + sorted(set(counts) - set(labels.values()))
    by_kind = ", ".join(f"{label} {counts[label]}" for label in order if counts[label])
    free = len(spares) - len(used)
    rows = [[(COLOURS["sram"], "SRAM"), (COLOURS["slice"], "slice"), (COLOURS["cell"], "cell"),
             (COLOURS["free"], f"unused spare ({free})"), (COLOURS["gate"], f"used spare gate ({gate_count})"),
             (COLOURS["flop"], f"used spare flop ({flop_count})")],
            [(None, f"{len(used)} spares used: {by_kind}")],
            [(None, f"{len(listed)} nets rerouted, wires:")] +
            [(colour, f"{name} ({lengths[index]:.0f} um)") for index, (name, _, colour) in enumerate(LAYER_GROUPS)]]
    for row, items in enumerate(rows):
        baseline = height + (row + 1.2) * font * 1.35
        x = font * 0.5
        for colour, text in items:
            if colour:
                inset = EDGE_PX if colour in (COLOURS["sram"], COLOURS["slice"]) else 0
                out.append(f'<rect x="{x:.0f}" y="{baseline - font * 0.8:.0f}" width="{font:.0f}" '
                           f'height="{font * 0.8:.0f}" fill="{COLOURS["edge"] if inset else colour}"/>')
                if inset:
                    out.append(f'<rect x="{x + inset:.1f}" y="{baseline - font * 0.8 + inset:.1f}" '
                               f'width="{font - 2 * inset:.1f}" height="{font * 0.8 - 2 * inset:.1f}" fill="{colour}"/>')
                x += font * 1.3
            out.append(f'<text x="{x:.0f}" y="{baseline:.0f}" font-family="DejaVu Sans" font-size="{font}">{text}</text>')
            x += font * 0.56 * len(text) + font
    out.append("</svg>")
    with open(args.output, "w") as svg:
        svg.write("\n".join(out) + "\n")
    return len(used), gate_count, flop_count, len(listed), sum(lengths.values())


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def", help="the top's final DEF after the fix")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the cells' and macros' sizes")
    parser.add_argument("--used", required=True, help="the spares that the fix used, one a line")
    parser.add_argument("--nets", required=True, help="the nets that the fix rerouted, one a line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scale", type=float, default=SCALE, help="pixels per micron")
    args = parser.parse_args(argv)
    try:
        used, gates, flops, nets, wire = draw(args)
    except (Bad, OSError, ValueError) as error:
        print(f"eco_top_figure: {error}", file=sys.stderr)
        return 1
    print(f"eco_top_figure: {used} spares used ({gates} gates, {flops} flops), {nets} nets rerouted, "
          f"{wire:.0f} um of wire, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Draws the H-tree's routed wires over the engine's floorplan, as SVG, from the top's final DEF."""

import argparse
import re
import sys

LAYER_COLOURS = {"M6": "#1f5fd6", "M7": "#d63a1f"}
OTHER_COLOUR = "#777777"
TREE_CELL = re.compile(r"^htree_")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Yields each DEF statement of a section, joined up to its ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, sizes):
    units = 1000.0
    die = None
    blocks = []
    cells = {}
    nets = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                for statement in statements(lines):
                    if statement.startswith("END COMPONENTS"):
                        break
                    words = statement.split()
                    name, master = words[1], words[2]
                    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if not placed:
                        continue
                    x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
                    cells[name] = (master, x, y)
                    if master in sizes and sizes[master][0] > 10:
                        width, height = sizes[master]
                        if placed.group(3) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        blocks.append((name, master, x, y, width, height))
            elif line.startswith("NETS"):
                for statement in statements(lines):
                    if statement.startswith("END NETS"):
                        break
                    name = statement.split()[1]
                    pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                    nets[name] = (pins, statement)
    return units, die, blocks, cells, nets


def wire_segments(statement, units):
    """Straight wire pieces of a net's routing, as (layer, x0, y0, x1, y1) in microns."""
    segments = []
    for piece in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
                continue
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index = words.index(")", index) + 1
                continue
            index += 1
        for start, end in zip(points, points[1:]):
            if start != end:
                segments.append((layer,) + start + end)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the macros' sizes")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, blocks, cells, nets = read_def(args.def_file, sizes)
    if die is None:
        sys.exit("htree_figure: no DIEAREA in " + args.def_file)

    tree_nets = []
    for name, (pins, statement) in nets.items():
        on_tree = any(TREE_CELL.match(cell) for cell, _ in pins)
        if on_tree:
            tree_nets.append((name, statement))
    if not tree_nets:
        sys.exit("htree_figure: no net of the H-tree's buffers in " + args.def_file)

    segments = []
    for name, statement in tree_nets:
        found = wire_segments(statement, units)
        if not found:
            sys.exit(f"htree_figure: net {name} has no routed wire")
        segments += found

    scale = args.scale
    width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale

    def at(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white"/>',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>']
    for name, master, x, y, w, h in blocks:
        left, top = at(x, y + h)
        fill = "#e8e8e8" if master == "pce_slice" else "#f4f0dc"
        out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="{fill}" stroke="#999999"/>')
    for layer, x0, y0, x1, y1 in segments:
        (a, b), (c, d) = at(x0, y0), at(x1, y1)
        colour = LAYER_COLOURS.get(layer, OTHER_COLOUR)
        # thin filled boxes: the picture converter drops the colour of a line's stroke
        left, top = min(a, c) - 1, min(b, d) - 1
        out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{abs(c - a) + 2:.1f}" height="{abs(d - b) + 2:.1f}" '
                   f'fill="{colour}"/>')
    for name, (master, x, y) in cells.items():
        if TREE_CELL.match(name):
            cx, cy = at(x, y)
            out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="4" fill="black"/>')
    out.append("</svg>")
    with open(args.output, "w") as svg:
        svg.write("\n".join(out) + "\n")
    print(f"htree_figure: {len(tree_nets)} nets, {len(segments)} wire pieces")


if __name__ == "__main__":
    main()

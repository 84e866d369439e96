#!/usr/bin/env python3
"""Draws the ECO'd slice as SVG from its final DEF: SRAMs, the release 1.0 cells in grey and
the cells that the ECO added in colour (new flops, the patch's gates, hold cells)."""

import argparse
import re
import sys

from htree_figure import macro_sizes

KINDS = [
    ("new flops", re.compile(r"^u_(registers\.stored_limit_q|page\.page_limit_q)"), "#d61f1f"),
    ("patch gates", re.compile(r"^eco_g"), "#1f5fd6"),
    ("hold and repair cells", None, "#e0a000"),
]


def components(path):
    units = 1000.0
    die = None
    found = {}
    section = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                             match.group(5))
    return die, found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def", help="the ECO'd slice's final DEF")
    parser.add_argument("--start", required=True, help="the release 1.0 slice's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)

    sizes = macro_sizes(args.lef)
    die, final = components(args.final_def)
    _, start = components(args.start)
    scale = 8.0
    width, height = die[2] - die[0], die[3] - die[1]
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" height="{(height + 8) * scale:.0f}" '
           f'viewBox="0 0 {width * scale:.1f} {(height + 8) * scale:.1f}">',
           f'<rect width="100%" height="100%" fill="white"/>',
           f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="#f4f4f4" stroke="black"/>']

    def rect(x, y, w, h, colour, stroke="none"):
        top = (height - (y - die[1]) - h) * scale
        out.append(f'<rect x="{(x - die[0]) * scale:.2f}" y="{top:.2f}" width="{w * scale:.2f}" '
                   f'height="{h * scale:.2f}" fill="{colour}" stroke="{stroke}"/>')

    counts = {kind: 0 for kind, _, _ in KINDS}
    added = []
    for name, (master, x, y, orient) in final.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fake"):
            rect(x, y, w, h, "#c8e6a0", "#557733")
        elif name in start:
            rect(x, y, w, h, "#bbbbbb")
        else:
            added.append((name, x, y, w, h))
    for name, x, y, w, h in added:
        for kind, pattern, colour in KINDS:
            if pattern is None or pattern.match(name):
                counts[kind] += 1
                # drawn at least 1.5 um wide so that single cells show
                grow = max(0.0, (1.5 - w) / 2)
                rect(x - grow, y - grow, w + 2 * grow, h + 2 * grow, colour)
                break
    legend_y = height * scale + 5 * scale
    x = 2 * scale
    for kind, _, colour in KINDS:
        out.append(f'<rect x="{x:.0f}" y="{legend_y - 2.5 * scale:.0f}" width="{3 * scale:.0f}" height="{3 * scale:.0f}" fill="{colour}"/>')
        out.append(f'<text x="{x + 4 * scale:.0f}" y="{legend_y:.0f}" font-family="DejaVu Sans" font-size="{3 * scale:.0f}">'
                   f'{kind} ({counts[kind]})</text>')
        x += 40 * scale
    out.append("</svg>")
    with open(args.output, "w") as file:
        file.write("\n".join(out) + "\n")
    print(" ".join(f"{kind}: {count}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

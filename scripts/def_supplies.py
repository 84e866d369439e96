"""Supply wiring of a final DEF, and the [power] feed points written from it."""

import re


def read_def(path):
    """The DEF's text, its database units per micron and its SPECIALNETS section."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)[1]
    return text, units, special


def supply_block(special, net, path):
    """The special wiring of one supply net."""
    block = re.search(rf"^\s*- {net}\b(.*?);\s*$", special, re.M | re.S)
    if not block:
        raise SystemExit(f"no supply net {net} in {path}")
    return block[1]


def write_sources(path, header, layer, points):
    """A [power] table of feed points on one layer, net by net, under comment lines."""
    with open(path, "w") as file:
        file.write("".join(f"# {line}\n" for line in header))
        file.write("[power]\n")
        for net, found in points.items():
            file.write(f"sources.{net} = [\n")
            file.write("".join(f'  ["{layer}", {x:.3f}, {y:.3f}],\n' for x, y in found))
            file.write("]\n")

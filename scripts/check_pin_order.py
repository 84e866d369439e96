#!/usr/bin/env python3
"""Holds a layout's pins to a reference layout's.

Names, nets, directions, layers, shapes and positions must match pin by pin,
and the pins along each edge of the die must come in the reference's order.
"""

import argparse
import sys

# point (x, y) of a shape turned by a DEF orientation
TURN = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SHOWN = 20


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = self.direction = self.use = None
        self.ports = []

    def placements(self):
        return [(port["at"], port["orient"]) for port in self.ports]

    def shapes(self):
        return [sorted(port["shapes"]) for port in self.ports]

    def layers(self):
        return sorted({shape[0] for port in self.ports for shape in port["shapes"]})

    def box(self):
        """Bounding box of the placed shapes, in database units."""
        corners = []
        for port in self.ports:
            if port["at"] is None:
                continue
            x0, y0 = port["at"]
            turn = TURN[port["orient"]]
            for _, (ax, ay), (bx, by) in port["shapes"]:
                for x, y in (turn(ax, ay), turn(bx, by)):
                    corners.append((x0 + x, y0 + y))
        if not corners:
            return None
        xs, ys = zip(*corners)
        return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.order = []
        declared = None
        tokens = []
        with open(path) as file:
            for line in file:
                if declared is None:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        points = [int(word) for word in words if word.lstrip("-").isdigit()]
                        xs, ys = points[0::2], points[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[:1] == ["PINS"]:
                        declared = int(words[1])
                elif line.startswith("END PINS"):
                    break
                else:
                    tokens.extend(line.split())
            else:
                raise ValueError(f"no PINS section ended in {path}")
        if self.units is None or self.die is None:
            raise ValueError(f"no UNITS or DIEAREA ahead of the pins in {path}")
        self.parse(tokens)
        if len(self.order) != declared:
            raise ValueError(f"{path} declares {declared} pins and lists {len(self.order)}")

    def parse(self, tokens):
        records = []
        for token in tokens:
            if token == "-" and (not records or records[-1][-1] == ";"):
                records.append([])
            elif not records:
                raise ValueError(f"unexpected '{token}' ahead of the first pin in {self.path}")
            else:
                records[-1].append(token)
        for record in records:
            pin = self.read_pin(record)
            if pin.name in self.pins:
                raise ValueError(f"pin {pin.name} listed twice in {self.path}")
            self.pins[pin.name] = pin
            self.order.append(pin.name)

    def read_pin(self, record):
        if record[-1] != ";":
            raise ValueError(f"pin {record[0]} not ended by ';' in {self.path}")
        pin = Pin(record[0])
        port = None
        index = 1
        while index < len(record) - 1:
            word = record[index]
            if word != "+":
                raise ValueError(f"pin {pin.name}: unparsed '{word}' in {self.path}")
            keyword = record[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                setattr(pin, keyword.lower(), record[index])
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                port = {"shapes": [], "at": None, "orient": None}
                pin.ports.append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "at": None, "orient": None}
                    pin.ports.append(port)
                layer = record[index]
                index += 1
                while record[index] != "(":
                    index += 1
                first = (int(record[index + 1]), int(record[index + 2]))
                second = (int(record[index + 5]), int(record[index + 6]))
                port["shapes"].append((layer, first, second))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None or record[index] != "(":
                    raise ValueError(f"pin {pin.name}: placement without a shape in {self.path}")
                port["at"] = (int(record[index + 1]), int(record[index + 2]))
                port["orient"] = record[index + 4]
                if port["orient"] not in TURN:
                    raise ValueError(f"pin {pin.name}: orientation {port['orient']} in {self.path}")
                index += 5
            else:
                raise ValueError(f"pin {pin.name}: unparsed '+ {keyword}' in {self.path}")
        return pin

    def edge(self, pin):
        box = pin.box()
        if box is None:
            return None
        x0, y0, x1, y1 = self.die
        for name, touches in (("north", box[3] >= y1), ("south", box[1] <= y0),
                              ("west", box[0] <= x0), ("east", box[2] >= x1)):
            if touches:
                return name
        return None

    def edges(self):
        """Pin names along each edge, west to east and south to north."""
        lines = {}
        for name in self.order:
            pin = self.pins[name]
            edge = self.edge(pin)
            if edge is None:
                continue
            x0, y0, x1, y1 = pin.box()
            along = (x0 + x1, y0 + y1) if edge in ("north", "south") else (y0 + y1, x0 + x1)
            lines.setdefault(edge, []).append((along, name))
        return {edge: [name for _, name in sorted(entries)] for edge, entries in lines.items()}


def describe(pin, units):
    places = []
    for at, orient in pin.placements():
        places.append("unplaced" if at is None else f"({at[0] / units:g}, {at[1] / units:g}) {orient}")
    return ", ".join(places)


def compare(layout, reference):
    faults = []
    if layout.units != reference.units:
        faults.append(f"database units {layout.units}, reference {reference.units}")
    if layout.die != reference.die:
        faults.append(f"die area {layout.die}, reference {reference.die}")
    missing = [name for name in reference.order if name not in layout.pins]
    extra = [name for name in layout.order if name not in reference.pins]
    faults += [f"pin {name}: missing" for name in missing]
    faults += [f"pin {name}: not in the reference" for name in extra]
    for name in reference.order:
        if name not in layout.pins:
            continue
        pin, wanted = layout.pins[name], reference.pins[name]
        for field in ("net", "direction", "use"):
            if getattr(pin, field) != getattr(wanted, field):
                faults.append(f"pin {name}: {field} {getattr(pin, field)}, reference {getattr(wanted, field)}")
        if pin.layers() != wanted.layers():
            faults.append(f"pin {name}: layers {' '.join(pin.layers())}, reference {' '.join(wanted.layers())}")
        elif pin.shapes() != wanted.shapes():
            faults.append(f"pin {name}: shapes differ on {' '.join(pin.layers())}")
        if pin.placements() != wanted.placements():
            faults.append(f"pin {name}: at {describe(pin, layout.units)}, "
                          f"reference {describe(wanted, reference.units)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("reference", metavar="REFERENCE_DEF")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file)
        reference = Layout(args.reference)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"pin_order - - FAIL ({error})")
        return 1
    print(f"{args.def_file}: {len(layout.order)} pins, reference {args.reference}: {len(reference.order)} pins")

    faults = compare(layout, reference)
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more")

    # order along the edges
    edges, wanted_edges = layout.edges(), reference.edges()
    order_faults = 0
    for edge in ("north", "east", "south", "west"):
        names, wanted = edges.get(edge, []), wanted_edges.get(edge, [])
        if names == wanted:
            print(f"edge {edge}: {len(names)} pins in the reference's order PASS")
            continue
        order_faults += 1
        first = next((index for index, (name, other) in enumerate(zip(names, wanted)) if name != other),
                     min(len(names), len(wanted)))
        seen = names[first] if first < len(names) else "the end"
        expected = wanted[first] if first < len(wanted) else "the end"
        print(f"edge {edge}: {len(names)} pins, reference {len(wanted)}, first apart at position {first + 1}: "
              f"{seen} where the reference has {expected} FAIL")
    inside = len(layout.order) - sum(len(names) for names in edges.values())
    print(f"  {inside} pins on no edge")

    verdict = "FAIL" if faults or order_faults else "PASS"
    print(f"pin_order {len(faults)} differences, {order_faults} of 4 edges out of order {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())

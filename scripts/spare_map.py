#!/usr/bin/env python3
"""Rysy-PCE: the spare cells of a final layout as a table for metal-only fixes, or such a table held to its DEF.

With the list of spares that a fix has used, the table gains a column that marks each cell used or free."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Def, kit_lefs, read_lef, read_used  # noqa: E402
from check_spares import MIX  # noqa: E402

COLUMNS = ["instance", "master", "x_um", "y_um", "orientation", "tie_net", "clock_net"]
STATE = "state"
USED, FREE = "used", "free"
HEADER = re.compile(r"^# spare cells of \S+ in \S+ \(sha256 ([0-9a-f]{12})\)")
MEMBER = re.compile(r"^spare_(\d{2})_([a-z0-9]+)$")
NO_NET = "-"
SHOWN = 5


class Bad(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def read_layout(path):
    try:
        layout = Def(path)
    except (OSError, TypeError, IndexError, KeyError, ValueError) as error:
        raise Bad(f"cannot read {path}: {error}")
    listed = len(layout.components) + len(layout.unplaced)
    if layout.declared_components is None or listed != layout.declared_components:
        raise Bad(f"{listed} components read of the {layout.declared_components} that {path} declares")
    design = re.search(r"^DESIGN (\S+) ;", open(path).read(4096), re.M)
    layout.design = design[1] if design else None
    layout.path = path
    return layout


def spare_names(layout):
    names = {name for name, _ in layout.unplaced if name.startswith("spare_")}
    return sorted(names | {name for name in layout.components if name.startswith("spare_")})


def pin_nets(layout, wanted):
    found = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            if instance in wanted:
                found.setdefault(instance, {})[pin] = net
    return found


def fanout(layout):
    count = {}
    for net, terms in layout.nets.items():
        count[net] = len(terms)
    return count


def use_of(layout, name, master, own, pins_on, directions):
    """What puts a spare cell to use in the DEF: an input off its cluster's tie
    net, an output that drives, or a tie net that reaches past its cluster."""
    member = MEMBER.match(name)
    tie_net = f"spare_{member[1]}_lo"
    found = []
    for pin, direction in sorted(directions[master].items()):
        net = own.get(pin)
        if master.startswith("SDF") and pin == "CLK":
            continue
        if direction == "INPUT" and net != tie_net:
            found.append(f"{name}/{pin} is on {net or 'no net'}")
        elif direction == "OUTPUT" and member[2] == "tie":
            if net != tie_net:
                found.append(f"{name}/{pin} drives {net or 'no net'}")
            outside = [inst for inst, _ in layout.nets.get(tie_net, []) if not inst.startswith(f"spare_{member[1]}_")]
            if outside:
                found.append(f"{tie_net} reaches {outside[0]}")
        elif direction == "OUTPUT" and net is not None and pins_on[net] > 1:
            found.append(f"{name}/{pin} drives {net}")
    return found


def place(layout, value):
    digits = max(0, len(str(int(layout.units))) - 1)
    return f"{value:.{digits}f}"


# map of a DEF
def spare_rows(layout, directions, used=None):
    names = spare_names(layout)
    if not names:
        raise Bad("no instance named spare_* in the DEF")
    nets = pin_nets(layout, set(names))
    pins_on = fanout(layout)
    faults = []
    rows = []
    for name in sorted(set(used or ()) - set(names)):
        faults.append(f"{name} is listed as used and is not in the DEF")
    for name in names:
        member = MEMBER.match(name)
        if not member or member[2] not in MIX:
            faults.append(f"{name} is no kind of a spare cluster")
            continue
        if name not in layout.components:
            faults.append(f"{name} is not placed")
            continue
        master, x, y, orientation = layout.components[name]
        if master != MIX[member[2]]:
            faults.append(f"{name} is {master}, not {MIX[member[2]]}")
            continue
        if layout.status[name] != "FIXED":
            faults.append(f"{name} is {layout.status[name]}, not FIXED")
        tie_net = f"spare_{member[1]}_lo"
        own = nets.get(name, {})
        clock_net = own.get("CLK", NO_NET) if master.startswith("SDF") else NO_NET
        if used is not None and name in used:
            if not use_of(layout, name, master, own, pins_on, directions):
                faults.append(f"{name} is listed as used and is untouched in the DEF")
            rows.append([name, master, place(layout, x), place(layout, y), orientation, tie_net, clock_net, USED])
            continue
        for pin, direction in sorted(directions[master].items()):
            net = own.get(pin)
            if master.startswith("SDF") and pin == "CLK":
                if net is None:
                    faults.append(f"{name}/CLK is on no net")
                clock_net = net or NO_NET
            elif direction == "INPUT" and net != tie_net:
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
            elif direction == "OUTPUT" and member[2] == "tie" and net != tie_net:
                faults.append(f"{name}/{pin} drives {net or 'no net'}, not {tie_net}")
            elif direction == "OUTPUT" and member[2] != "tie" and net is not None and pins_on[net] > 1:
                faults.append(f"{name}/{pin} drives {net}, so the cell is in use")
        rows.append([name, master, place(layout, x), place(layout, y), orientation, tie_net, clock_net]
                    + ([FREE] if used is not None else []))
    if faults:
        more = f"; and {len(faults) - SHOWN} more" if len(faults) > SHOWN else ""
        raise Bad(f"{len(faults)} faults: " + "; ".join(faults[:SHOWN]) + more)
    return rows


def write_map(path, def_path, layout, rows, marked=False):
    lines = [f"# spare cells of {layout.design} in {def_path} (sha256 {digest(def_path)[:12]}), "
             f"generated by scripts/spare_map.py; do not edit",
             "\t".join(COLUMNS + ([STATE] if marked else []))]
    lines += ["\t".join(row) for row in rows]
    with open(path + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


# a map held to a DEF
def read_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Bad(str(error))
    body = [line for line in lines if not line.startswith("#")]
    columns = COLUMNS + [STATE] if body and body[0].split("\t") == COLUMNS + [STATE] else COLUMNS
    if not body or body[0].split("\t") != columns:
        raise Bad(f"{path}: header {body[0] if body else 'missing'}; wanted {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(body[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Bad(f"{path} row {number}: {len(fields)} fields, {len(columns)} wanted")
        if STATE in columns and fields[-1] not in (USED, FREE):
            raise Bad(f"{path} row {number}: state {fields[-1]}, neither {USED} nor {FREE}")
        if fields[0] in rows:
            raise Bad(f"{path} row {number}: {fields[0]} listed twice")
        try:
            float(fields[2]), float(fields[3])
        except ValueError:
            raise Bad(f"{path} row {number}: a place that is not a number: {line}")
        rows[fields[0]] = dict(zip(columns, fields))
    if not rows:
        raise Bad(f"{path} lists no spare cell")
    return rows


def map_digest(path):
    """The DEF digest that a map's first line names, if it names one."""
    with open(path) as file:
        found = HEADER.match(file.readline())
    return found[1] if found else None


def compare(map_path, layout, def_path=None):
    """Faults of the map against the DEF's spare_* cells, both ways. A map that
    marks its cells used or free is also held to the DEF it names and to each
    cell's use in it."""
    rows = read_map(map_path)
    names = spare_names(layout)
    nets = pin_nets(layout, set(names))
    faults = []
    marked = any(STATE in row for row in rows.values())
    if marked:
        _, directions = read_lef(kit_lefs())
        pins_on = fanout(layout)
        named = map_digest(map_path)
        def_path = def_path or getattr(layout, "path", None)
        if def_path and named != digest(def_path)[:12]:
            faults.append(f"the map was written from a DEF of sha256 {named or 'not given'}, and {def_path} is "
                          f"{digest(def_path)[:12]}")
    for name in names:
        if name not in rows:
            faults.append(f"{name} is in the DEF, not in the map")
            continue
        row = rows[name]
        if name not in layout.components:
            faults.append(f"{name} is not placed in the DEF")
            continue
        master, x, y, orientation = layout.components[name]
        if row["master"] != master:
            faults.append(f"{name} is {row['master']} in the map and {master} in the DEF")
        at = [round(float(row[key]) * layout.units) for key in ("x_um", "y_um")]
        if at != [round(x * layout.units), round(y * layout.units)] or row["orientation"] != orientation:
            faults.append(f"{name} is at {row['x_um']} {row['y_um']} {row['orientation']} in the map and "
                          f"{place(layout, x)} {place(layout, y)} {orientation} in the DEF")
        own = nets.get(name, {})
        if marked and master in directions:
            use = use_of(layout, name, master, own, pins_on, directions)
            if row[STATE] == FREE and use:
                faults.append(f"{name} is free in the map and in use in the DEF ({use[0]})")
            elif row[STATE] == USED and not use:
                faults.append(f"{name} is used in the map and untouched in the DEF")
        if row["tie_net"] not in own.values() and not (marked and row[STATE] == USED):
            faults.append(f"{name} has no pin on {row['tie_net']} in the DEF")
        if row["clock_net"] != own.get("CLK", NO_NET):
            faults.append(f"{name} clock net is {row['clock_net']} in the map and {own.get('CLK', NO_NET)} in the DEF")
    for name in sorted(set(rows) - set(names)):
        faults.append(f"{name} is in the map, not in the DEF")
    return len(rows), len(names), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("-o", "--output", help="the map to write")
    action.add_argument("--check", metavar="MAP", help="a map to hold to the DEF")
    parser.add_argument("--used", metavar="FILE", help="the spare cells that a metal-only fix has used, one a line")
    args = parser.parse_args()
    if args.used and args.check:
        parser.error("--used goes with -o; a map that marks its cells is checked by its marks")

    try:
        used = None
        if args.used:
            try:
                used = read_used(args.used)
            except (OSError, ValueError) as error:
                raise Bad(f"cannot read the used spares: {error}")
        layout = read_layout(args.def_file)
        if args.check:
            listed, placed, faults = compare(args.check, layout, args.def_file)
            for fault in faults[:SHOWN]:
                print(f"FAIL: {fault}")
            if len(faults) > SHOWN:
                print(f"FAIL: and {len(faults) - SHOWN} more")
            print(f"spare map {args.check}: {listed} rows, {placed} spare cells in {args.def_file}: "
                  f"{'FAIL' if faults else 'PASS'}")
            return 1 if faults else 0
        _, directions = read_lef(kit_lefs())
        rows = spare_rows(layout, directions, used)
    except (Bad, KeyError) as error:
        sys.exit(f"spare_map: {error}")
    write_map(args.output, args.def_file, layout, rows, used is not None)
    taken = f", {len(used)} of them used" if used is not None else ""
    print(f"spare_map: {len(rows)} spare cells of {layout.design} in {args.output}{taken}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

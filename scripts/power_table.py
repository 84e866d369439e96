#!/usr/bin/env python3
"""Sign-off's power at TT on the workload, of two releases side by side, by kind of cell."""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

ROWS = [
    ("clock", "Clock tree and clock gates"),
    ("memory", "Memories, Liberty model"),
    ("stated", "Memories, stated power"),
    ("hold", "Hold repair"),
    ("repair", "Timing and design repair"),
    ("ports", "Port buffers"),
    ("bus", "Far-slice bus repeaters"),
    ("slvt", "SLVT leakage"),
    ("registers", "Rest: registers and latches"),
    ("logic", "Rest: other logic"),
]
SPARE_ROW = ("spares", "Spare cells")
USED_ROW = ("used", "Spare cells in use")

# names the flow gives to the cells it adds
FLOW_NAMES = [
    (re.compile(r"^(eco_)?hold\d+$"), "hold"),
    (re.compile(r"^(rebuffer|split|clone|remap|load_slew|max_cap|max_length|fanout|wire)\d+$"), "repair"),
    (re.compile(r"^(input|output)\d+$|^port_buffer_\d+$"), "ports"),
    (re.compile(r"^u_slice\d+_\w+_(rx|tx)\d*$"), "bus"),
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|htree_)")
DUMMY_LOAD = re.compile(r"^clkload\d+$")
SYNTHESIZED = re.compile(r"^_\d+_$|[.$]")
OWN_LOGIC = re.compile(r"^(scan_lockup_\d+|eco_g\d+)$")
PHYSICAL = re.compile(r"^(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")
CLOCK_MASTERS = re.compile(r"^(BUF|INV|ICG)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
SLVT = re.compile(r"_SL$")
SPARE = re.compile(r"^spare_\d{2}_(inv\d|nand2|nor2|aoi22|tie|oai22|xor2|buf|flop\d)$")
SPARE_FLOP = re.compile(r"^SDF")

# report.json and instances.tsv must agree to this, in mW
TOLERANCE_MW = 1e-3


def fail(message):
    sys.exit(f"power_table: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# configuration
def read_config(path, project, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        fail(f"{path} is included twice")
    seen.add(path)
    with open(need(os.path.join(project, path)), "rb") as file:
        try:
            config = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(name, project, seen), path)
    return config


def merge(into, other, where):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, where)
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        else:
            fail(f"{where}: {key} is given twice")


# sign-off run
class Run:
    def __init__(self, folder, def_path, project):
        self.folder = folder.rstrip("/")
        self.def_path = def_path
        report_path = need(os.path.join(self.folder, "report.json"))
        with open(report_path) as file:
            try:
                report = json.load(file)
            except json.JSONDecodeError as error:
                fail(f"{report_path}: {error}")
        for key in ("name", "top", "verdict", "version", "figures", "inputs"):
            if key not in report:
                fail(f"{report_path} has no {key}")
        self.report = report
        self.name = report["name"]
        self.top = report["top"]
        self.figures = report["figures"]
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "workload_ns", "period_ns"):
            if key not in self.figures:
                fail(f"{report_path} has no figure {key}")

        config_path = os.path.join("signoff", self.name + ".toml")
        config = read_config(config_path, project)
        self.def_key = config.get("files", {}).get("def")
        if not self.def_key:
            fail(f"{config_path} names no [files] def")
        stated = config.get("power", {}).get("macro_mw", {})
        self.memories = {}
        self.blocks = set()
        for macro in config.get("macro", []):
            if "lib" in macro:
                self.blocks.add(macro["name"])
            else:
                self.memories[macro["name"]] = stated.get(macro["name"])
        self.block_stated = {name: stated[name] for name in self.blocks if name in stated}
        design_path = config.get("design")
        if not design_path:
            fail(f"{config_path} names no design")
        with open(need(os.path.join(project, design_path))) as file:
            self.bench_instance = json.load(file).get("bench", {}).get("instance")

        self.check_def()
        self.instances = read_instances(os.path.join(self.folder, "power", "instances.tsv"))
        total = [item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
                 if item.get("name") == "total"]
        found = re.search(r" on the run (\S+), mode ", total[0]) if total else None
        self.workload = found[1] if found else None

    def check_def(self):
        wanted = self.report["inputs"].get(self.def_key)
        if wanted is None:
            fail(f"{self.folder}/report.json lists no input {self.def_key}")
        digest = hashlib.sha256()
        with open(need(self.def_path), "rb") as file:
            for chunk in iter(lambda: file.read(1 << 22), b""):
                digest.update(chunk)
        if digest.hexdigest() != wanted:
            fail(f"{self.def_path} is not the {self.def_key} that {self.name} read (sha256 {digest.hexdigest()[:12]}, "
                 f"the run's {wanted[:12]})")
        self.def_sha = wanted


def read_instances(path):
    instances = []
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            fail(f"{path}: columns {' '.join(header)}; wanted {' '.join(COLUMNS)}"
                 + (f" (no {' '.join(missing)})" if missing else ""))
        number = 1
        for number, line in enumerate(file, 2):
            if not line.endswith("\n"):
                fail(f"{path} line {number}: unfinished, the file is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} wanted")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number: {line.strip()}")
            if any(value != value or value < 0 for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number}: a negative or undefined power: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
                fail(f"{path} line {number}: total_w is not the sum of the other three")
            instances.append((fields[0], fields[1], internal, switching, leakage))
        if number == 1:
            fail(f"{path} has no instances")
    return instances


# layout
def read_layout(path):
    """Components, and the pins of each component on a clock net."""
    components = {}
    clock_pins = defaultdict(set)
    section = None
    pending = ""
    with opener(need(path)) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif line.startswith("NETS "):
                section = "nets"
            elif section == "components":
                pending += line
                if ";" in line:
                    words = pending.split()
                    if len(words) < 3 or words[0] != "-":
                        fail(f"{path}: unreadable component: {pending.strip()}")
                    components[words[1].replace("\\", "")] = words[2]
                    pending = ""
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    pending = line
                elif pending:
                    pending += line
                if pending and ("+ " in pending or ";" in pending):
                    head, _, rest = pending.partition("+ ")
                    use = re.search(r"\bUSE\s+(\w+)", "+ " + rest)
                    if use is None and ";" not in pending:
                        continue
                    if use and use[1] == "CLOCK":
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            if instance != "PIN":
                                clock_pins[instance.replace("\\", "")].add(pin)
                    pending = ""
    if not components:
        fail(f"{path} has no components")
    return components, clock_pins


# classes
class Level:
    def __init__(self, run, layout, spares=False, used=()):
        self.run = run
        self.spares = spares
        self.used = set(used)
        self.rows = {key: [0, 0.0] for key, _ in ROWS}
        self.spare_parts = {part: [0, 0.0] for part in SPARE_PARTS}
        self.block_count = 0
        self.clock_slvt_mw = 0.0
        self.memory_count = defaultdict(int)
        self.sum_w = 0.0
        components, clock_pins = layout
        seen = set()
        for name, cell, internal, switching, leakage in run.instances:
            master = components.get(name)
            if master is None:
                fail(f"{run.name}: {name} of instances.tsv is not in {run.def_path}")
            if master != cell:
                fail(f"{run.name}: {name} is {cell} in instances.tsv and {master} in {run.def_path}")
            seen.add(name)
            self.sum_w += internal + switching + leakage
            key = self.classify(name, cell, clock_pins.get(name, ()))
            if key == "block":
                if internal + switching + leakage:
                    fail(f"{run.name}: block {name} has power of its own in instances.tsv")
                self.block_count += 1
                continue
            if key == "memory":
                self.memory_count[cell] += 1
            if key == "spares":
                self.add_spare(cell, internal, switching, leakage)
            counted = 1
            if PHYSICAL.match(name):
                if internal + switching + leakage:
                    fail(f"{run.name}: {name} ({cell}) draws power, and fillers, taps and end caps have no row")
                counted = 0
            own_leakage = leakage
            if SLVT.search(cell):
                self.add("slvt", counted, leakage)
                own_leakage = 0.0
                if key == "clock":
                    self.clock_slvt_mw += leakage * 1000.0
            self.add(key, counted, internal + switching + own_leakage)
        missing = len(components) - len(seen)
        if missing:
            example = next(name for name in components if name not in seen)
            fail(f"{run.name}: {missing} components of {run.def_path} are not in instances.tsv ({example})")

        for cell, count in sorted(self.memory_count.items()):
            stated = run.memories[cell]
            if stated is None:
                fail(f"{run.name}: no stated power (power.macro_mw) for {cell}")
            self.add("stated", count, count * stated / 1000.0)

    def classify(self, name, cell, clock_pins):
        if cell in self.run.blocks:
            return "block"
        if cell in self.run.memories:
            return "memory"
        if self.spares and SPARE.match(name):
            return "used" if name in self.used else "spares"
        if len(clock_pins) >= 2 or GATE.match(cell):
            if not CLOCK_MASTERS.match(cell):
                fail(f"{self.run.name}: {name} ({cell}) has pins {' '.join(sorted(clock_pins))} on clock nets, "
                     "and only buffers, inverters and clock gates have a row there")
            return "clock"
        if DUMMY_LOAD.match(name):
            return "clock"
        if CLOCK_NAMES.match(name):
            fail(f"{self.run.name}: {name} ({cell}) is named as a clock tree cell and drives no clock net")
        for pattern, key in FLOW_NAMES:
            if pattern.match(name):
                return key
        if not (SYNTHESIZED.search(name) or OWN_LOGIC.match(name) or PHYSICAL.match(name)):
            fail(f"{self.run.name}: no row for {name} ({cell}): its name is neither synthesis's nor one that "
                 "the flow is known to give")
        return "registers" if SEQUENTIAL.match(cell) else "logic"

    def add_spare(self, cell, internal, switching, leakage):
        flop = bool(SPARE_FLOP.match(cell))
        for part, count, watts in (("cells", 1, 0.0), ("flops", flop, 0.0), ("leakage", 0, leakage),
                                   ("clock_pins", 0, internal if flop else 0.0),
                                   ("other", 0, switching + (0.0 if flop else internal))):
            self.spare_parts[part][0] += count
            self.spare_parts[part][1] += watts * 1000.0

    def add(self, key, count, watts):
        self.rows[key][0] += count
        self.rows[key][1] += watts * 1000.0

    def own_mw(self):
        return sum(power for _, power in self.rows.values())


SPARE_PARTS = ["cells", "flops", "leakage", "clock_pins", "other"]


def spare_table(labels, pairs, copies):
    header = ["release", "part", "spare cells", "spare flops", "leakage (uW)", "flops' internal (uW)",
              "other internal and switching (uW)", "total (uW)", "share of the part's power"]
    body = []
    for label, (slice_level, top_level) in zip(labels, pairs):
        if not (slice_level.spare_parts["cells"][0] or top_level.spare_parts["cells"][0]):
            continue
        parts = {}
        for part in SPARE_PARTS:
            parts[part] = [top_level.spare_parts[part][index] + copies * slice_level.spare_parts[part][index]
                           for index in (0, 1)]
        engine_mw = top_level.engine_mw
        for name, source, total_mw in (("one slice", slice_level.spare_parts, slice_level.total),
                                       ("the top's own cells", top_level.spare_parts, top_level.own_mw()),
                                       (f"whole engine, the top and {copies} slices", parts, engine_mw)):
            spare_mw = source["leakage"][1] + source["clock_pins"][1] + source["other"][1]
            body.append([label, name, f"{source['cells'][0]:,}", f"{source['flops'][0]:,}",
                         number(1000.0 * source["leakage"][1]), number(1000.0 * source["clock_pins"][1]),
                         number(1000.0 * source["other"][1]), number(1000.0 * spare_mw),
                         f"{100.0 * spare_mw / total_mw:.3f}%"])
    return simple_table(header, body, right=(2, 3, 4, 5, 6, 7, 8))


def engine(top, slice_level, copies):
    rows = {}
    for key, _ in ROWS:
        rows[key] = [top.rows[key][0] + copies * slice_level.rows[key][0],
                     top.rows[key][1] + copies * slice_level.rows[key][1]]
    return rows


def reconcile(level, blocks_mw):
    run = level.run
    total = level.own_mw() + blocks_mw
    figure = run.figures["power_mw"]
    level.engine_mw = figure
    if abs(total - figure) > TOLERANCE_MW:
        fail(f"{run.name}: the rows add up to {total:.4f} mW and the run's power_mw is {figure:.4f} mW")
    return total


def block_power(top, slice_run):
    if top.block_count == 0:
        return 0.0
    names = top.run.blocks
    if slice_run.top not in names:
        fail(f"{top.run.name} has blocks {' '.join(sorted(names))}, and {slice_run.folder} is a run of {slice_run.top}")
    if slice_run.top in top.run.block_stated:
        fail(f"{top.run.name} states a power for {slice_run.top}, so its slices are not those of {slice_run.folder}")
    return top.block_count * slice_run.figures["power_mw"]


# output
def number(value, digits=3):
    return f"{value:,.{digits}f}"


def change(before, after):
    delta = after - before
    percent = f"{100.0 * delta / before:+.1f}%" if before else "n/a"
    return f"{delta:+,.3f}", percent


def simple_table(header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            parts.append(str(cell).rjust(width) if index in right else str(cell).ljust(width))
        return " ".join(parts).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def power_table(rows_before, rows_after, labels, total_before, total_after):
    header = ["row", f"cells, {labels[0]}", f"cells, {labels[1]}", f"{labels[0]} (mW)", f"{labels[1]} (mW)",
              "change (mW)", "change"]
    body = []
    for key, title in ROWS:
        count_before, before = rows_before[key]
        count_after, after = rows_after[key]
        body.append([title, f"{count_before:,}", f"{count_after:,}", number(before), number(after), *change(before, after)])
    body.append(["Total", "", "", number(total_before), number(total_after), *change(total_before, total_after)])
    return simple_table(header, body, right=(1, 2, 3, 4, 5, 6))


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_rst(path, command, labels, pairs, copies, spares=False, unfenced=None):
    (slice_before, top_before), (slice_after, top_after) = pairs
    lines = [".. Generated by scripts/power_table.py (make power-table); do not edit.", ""]
    lines += heading(f"Power by kind of cell, {labels[0]} and {labels[1]}", "=")
    lines += [
        "This file is generated by ``scripts/power_table.py`` (``make power-table``), which was run as::",
        "",
        f"   {command}",
        "",
        "Its figures are sign-off's power runs at TT on the workload, each instance's power from the run's",
        "``power/instances.tsv``, with each memory's stated power added as sign-off adds it. The kind of",
        "each cell is read from the routed DEF that the run signed off. Every level's rows add up to its",
        "run's ``power_mw`` within 0.001 mW, or the table is not written.",
        "",
    ]

    lines += heading("Runs", "-")
    header = ["release", "level", "sign-off output", "name", "commit", "verdict", "signoff", "period (ns)",
              "workload (ns)", "power_mw", "DEF (sha256)"]
    body = []
    for label, (slice_level, top_level) in zip(labels, pairs):
        for level_name, level in (("slice", slice_level), ("top", top_level)):
            run = level.run
            body.append([label, level_name, f"``{run.folder}``", run.name, run.report.get("commit", "not recorded"),
                         run.report["verdict"], run.report["version"],
                         number(run.figures["period_ns"]), number(run.figures["workload_ns"], 2),
                         number(run.figures["power_mw"]), f"``{run.def_path}`` ({run.def_sha[:12]})"])
    lines += simple_table(header, body, right=(7, 8, 9))
    lines += ["", "Each DEF is the one whose digest the run's report lists among its inputs.", ""]

    lines += heading(f"Whole engine, the top and {copies} slices", "-")
    engine_before = engine(top_before, slice_before, copies)
    engine_after = engine(top_after, slice_after, copies)
    lines += power_table(engine_before, engine_after, labels, top_before.engine_mw, top_after.engine_mw)
    named = slice_before.run.bench_instance
    copy = f"the copy its bench names (``{named}``)" if named else "its own bench's copy"
    lines += ["", f"Each slice counts with its own run's power, which is that of {copy} on the",
              f"workload, so the slice rows are taken {copies} times.", ""]

    lines += heading("One slice", "-")
    lines += power_table(slice_before.rows, slice_after.rows, labels, slice_before.total, slice_after.total)
    lines += [""]

    lines += heading("The top's own cells", "-")
    lines += power_table(top_before.rows, top_after.rows, labels, top_before.own_mw(), top_after.own_mw())
    lines += ["", "The top's ``instances.tsv`` gives each slice as one block of 0 W, so the slices are in none of",
              "these rows.", ""]

    if spares:
        lines += heading("Spare cells", "-")
        lines += spare_table(labels, pairs, copies)
        none = [label for label, (slice_level, top_level) in zip(labels, pairs)
                if not (slice_level.spare_parts["cells"][0] or top_level.spare_parts["cells"][0])]
        lines += ["", "The spare cells' own power, split as the row counts it. A spare flop's internal power is",
                  "that of its clock pin, because its data, scan and enable inputs are tied. Each share is of",
                  "the part's total in the tables above."]
        taken = [(label, top_level.used) for label, (_, top_level) in zip(labels, pairs) if top_level.used]
        for label, used in taken:
            lines += [f"The {len(used)} spares that {label}'s metal-only fix put to use at the top are left out",
                      "here and counted as spare cells in use."]
        lines += [f"{' and '.join(none)} {'has' if len(none) == 1 else 'have'} no spare cells.", ""] if none else [""]

    lines += heading("What the rows count", "-")
    lines += [
        "The clock row counts every clock gate, and every buffer and inverter between two clock nets of the",
        "DEF (the tree builder's ``clkbuf_*``, the SRAM clock buffers, the top's H-tree and the ring clock's",
        "bus repeaters). Its switching power charges the clock wires and every clock pin they reach. A",
        "register's own internal power at its clock pin can't be told apart in ``instances.tsv``, which",
        "gives one internal figure per instance, so it stays in the registers' row.",
        "",
        "A memory counts with both of its rows, because sign-off adds the stated power to the Liberty",
        "model's instead of replacing it. The Liberty row is the stock model's clock energy, output",
        "switching and leakage of each SRAM. The stated row is the configuration's ``power.macro_mw`` for",
        "each instance.",
        "",
        "Hold repair counts the cells named ``hold*`` (the ECO's ``eco_hold*`` too). Timing and design repair",
        "counts the buffers and gates that setup and design repair add (``rebuffer*``, ``split*``, ``clone*``,",
        "``remap*``, ``load_slew*``, ``max_length*``, ``wire*``). Cells that repair only resized keep their",
        "synthesis names and stay in the rest. Port buffers are ``input*``, ``output*`` and ``port_buffer_*``, and the far-slice",
        "bus repeaters are the top's ``u_slice*_rx*`` and ``u_slice*_tx*`` cells on the data buses.",
        "",
        "SLVT leakage is the leakage of every cell whose master ends in ``_SL``, whichever row it is in. The",
        "other rows hold those cells' internal and switching power only. The rest is every other cell,",
        "split into registers and latches and all other logic. Fillers, taps and end caps draw no power",
        "and are in no cell count.",
        "",
    ]
    if spares:
        lines += [
            "Spare cells counts every cell of the spare clusters (``spare_NN_*``), whose inputs are tied",
            "low and outputs open, so their power is leakage and the spare flops' internal power at the",
            "clock pin. The clock tree's switching power at those clock pins is in the clock row and",
            "can't be told apart there.",
            "",
        ]
    if any(level.used for pair in pairs for level in pair):
        lines += [
            "Spare cells in use counts the spares that a metal-only fix connected, by the fix's list of used",
            "spares, with the power of the logic that they now carry.",
            "",
        ]

    if unfenced:
        lines += heading("One slice fenced", "-")
        lines += [f"Sign-off's power item took its activity from the run ``{top_after.run.workload}`` of",
                  f"``{top_after.run.name}``. That is the workload's run, which leaves ``slice_control`` at its",
                  "reset value 0xF with every slice enabled, and no other run gives sign-off's power its",
                  "activity. There is therefore no row with one slice fenced.", ""]

    lines += heading("Sign-off's own groups", "-")
    figures_wanted = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]
    header = ["run", "clock row with its SLVT leakage"] + figures_wanted
    body = []
    for slice_level, top_level in pairs:
        for level in (slice_level, top_level):
            figures = level.run.figures
            clock = level.rows["clock"][1] + level.clock_slvt_mw
            body.append([level.run.name, number(clock)] + [number(figures[key]) for key in figures_wanted])
    lines += simple_table(header, body, right=(1, 2, 3, 4, 5, 6))
    lines += ["", "These are the run's own figures from ``report.json``. The timer puts a cell in its clock group",
              "when all it drives is clock nets, and a register's clock pin with the register. Its macro group",
              "holds the memories and, at the top, the slices at their own runs' power.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="slice sign-off outputs")
    parser.add_argument("--top", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="top sign-off outputs")
    parser.add_argument("--slice-def", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--top-def", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--labels", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--project", default=".", help="root that holds signoff/ and designs/")
    parser.add_argument("--spares", action="store_true", help="the spare cells as a row of their own")
    parser.add_argument("--used", metavar="FILE",
                        help="the spare cells that the later release's metal-only fix used at the top, one a line")
    parser.add_argument("--unfenced-run", metavar="RUN",
                        help="the bench run that fences no slice (test=workload,seed=1); the later top's power "
                             "must come from it, and the table says that it has no fenced row")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.used and not args.spares:
        fail("--used goes with --spares")
    used = set()
    if args.used:
        try:
            used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"cannot read the used spares: {error}")
        strays = sorted(name for name in used if not SPARE.match(name))
        if strays:
            fail(f"{args.used}: {strays[0]} is no spare cell's name")
    if args.spares:
        ROWS.insert(ROWS.index(("slvt", "SLVT leakage")), SPARE_ROW)
    if args.used:
        ROWS.insert(ROWS.index(SPARE_ROW) + 1, USED_ROW)
    pairs = []
    copies = None
    for side in (0, 1):
        slice_run = Run(args.slice[side], args.slice_def[side], args.project)
        top_run = Run(args.top[side], args.top_def[side], args.project)
        slice_level = Level(slice_run, read_layout(slice_run.def_path), args.spares)
        layout = read_layout(top_run.def_path)
        if side == 1 and used - set(layout[0]):
            fail(f"{sorted(used - set(layout[0]))[0]} of {args.used} is not in {top_run.def_path}")
        top_level = Level(top_run, layout, args.spares, used if side == 1 else ())
        if slice_level.block_count:
            fail(f"{slice_run.name} holds blocks of its own")
        if top_level.block_count == 0:
            fail(f"{top_run.name} holds no {slice_run.top}")
        if copies not in (None, top_level.block_count):
            fail(f"{top_run.name} holds {top_level.block_count} slices and the other top {copies}")
        copies = top_level.block_count
        slice_level.total = reconcile(slice_level, 0.0)
        reconcile(top_level, block_power(top_level, slice_run))
        pairs.append((slice_level, top_level))

    if args.unfenced_run:
        workload = pairs[1][1].run.workload
        if workload is None:
            fail(f"{pairs[1][1].run.folder}/report.json names no run for its power")
        if workload != args.unfenced_run:
            fail(f"{pairs[1][1].run.name}'s power took the run {workload}, not {args.unfenced_run}; "
                 "a row with a slice fenced is then due")

    command = "python3 scripts/power_table.py " + " ".join(
        arg if re.match(r"^[\w./=-]+$", arg) else f'"{arg}"' for arg in sys.argv[1:])
    write_rst(args.output, command, args.labels, pairs, copies, args.spares, args.unfenced_run)
    print(f"power_table: {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Rysy-PCE: sanity of one level's hand-off views against each other."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
# Warnings that a read-back session may print after its marker: the kit's
# XOR and XNOR cells lack a group in the fast Liberty, and the scan enables
# of the slices are tied by the mode's case analysis.
EXPECTED_WARNINGS = ("STA-1122", "STA-3793")
MACHINE_PATH = re.compile(r"(^|[\s{\"'])/(work|var|opt|tmp|home|root|usr)/")


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{self.level} {name}: {'PASS' if ok else 'FAIL'}{' (' + detail + ')' if detail else ''}")
        self.failed += not ok


def read_text(path, report, name):
    try:
        return Path(path).read_text()
    except OSError as error:
        report.item(name, False, str(error))
        return None


def verilog_ports(text, module):
    """{port: direction} of the module, bits spelled out."""
    match = re.search(rf"module\s+{re.escape(module)}\b.*?;(.*?)endmodule", text, re.S)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_macro(text):
    """Size, pins {name: (direction, use, [(layer, box)])} and obstruction layers."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return (tuple(float(value) for value in size.groups()) if size else None), pins, obstruction_layers


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_netlists(report, views, design):
    text = read_text(views / f"{design}.v", report, "netlist")
    power_text = read_text(views / f"{design}.pg.v", report, "netlist with supplies")
    if text is None or power_text is None:
        return None
    ports = verilog_ports(text, design)
    power_ports = verilog_ports(power_text, design)
    report.item("netlist module", ports is not None and power_ports is not None, design)
    if ports is None or power_ports is None:
        return None
    supplies = set(power_ports) - set(ports)
    report.item("netlist supplies", supplies == {"VDD", "VSS"} and set(ports) <= set(power_ports),
                f"{len(ports)} signal ports, supplies {' '.join(sorted(supplies)) or 'none'}")
    instances = [len(re.findall(r"^[ \t]*(?!module\b)[^\s(]+[ \t]+[^\s(]+[ \t]*\(", body, re.M)) for body in (text, power_text)]
    report.item("netlist instances", instances[0] == instances[1] and instances[0] > 0,
                f"{instances[0]} without supplies, {instances[1]} with")
    return ports


def check_lef(report, views, design, ports, level):
    text = read_text(views / f"{design}.lef", report, "LEF")
    if text is None:
        return None
    size, pins, obstruction_layers = lef_macro(text)
    report.item("LEF macro", f"MACRO {design}" in text and size is not None,
                f"{size[0]} x {size[1]} um" if size else "no SIZE")
    signal_pins = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    if ports is not None:
        missing = sorted(set(ports) - set(signal_pins))
        extra = sorted(set(signal_pins) - set(ports))
        report.item("LEF pins equal the netlist's ports", not missing and not extra,
                    f"{len(signal_pins)} pins" + (f"; missing {' '.join(missing[:5])}" if missing else "")
                    + (f"; not in the netlist {' '.join(extra[:5])}" if extra else ""))
        wrong = [name for name, pin in signal_pins.items()
                 if name in ports and (pin[0] or "").lower() != ports[name]]
        report.item("LEF pin directions", not wrong, f"{len(wrong)} differ" if wrong else "")
    report.item("LEF supply pins", set(supply_pins) == {"VDD", "VSS"} and all(pin[2] for pin in supply_pins.values()),
                " ".join(f"{name} {len(pin[2])} shapes" for name, pin in sorted(supply_pins.items())))
    layers = {metal(layer) for pin in pins.values() for layer, _ in pin[2]} | {metal(layer) for layer in obstruction_layers}
    layers.discard(None)
    used = sorted(layers)
    obstructed = sorted(layer for layer in map(metal, obstruction_layers) if layer)
    if level == "slice":
        report.item("LEF layers M1 to M5", used == [1, 2, 3, 4, 5] and obstructed == [1, 2, 3, 4, 5],
                    f"metal {used}, obstructed {obstructed}")
    else:
        straps = {name: [box for layer, box in pin[2] if layer == "M9"] for name, pin in supply_pins.items()}
        report.item("LEF M9 supply straps", len(straps) == 2 and all(straps.values()),
                    " ".join(f"{name} {len(boxes)}" for name, boxes in sorted(straps.items())))
        report.item("LEF obstructions over every metal used", obstructed == list(range(1, max(used) + 1)),
                    f"obstructed {obstructed}")
        if size:
            width, height = size
            inside = [name for name, pin in signal_pins.items()
                      if not any(box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height
                                 for _, box in pin[2])]
            report.item("LEF signal pins on the edges", not inside and signal_pins,
                        f"{len(inside)} inside, {' '.join(sorted(inside)[:5])}" if inside else f"{len(signal_pins)} pins")
    return size


def check_liberty(report, views, design, ports, logs):
    voltages = {}
    for corner in CORNERS:
        log = read_text(logs / f"readback_{design}_liberty_{corner}.log", report, f"Liberty {corner} read back")
        if log is not None:
            faults = readback(log, design, "liberty", corner)
            cells = re.search(rf"^liberty {corner} cells (\d+)$", log, re.M)
            report.item(f"Liberty {corner} read back", not faults and cells is not None and cells.group(1) == "1",
                        "; ".join(faults[:3]) if faults else f"{cells.group(1) if cells else 'no'} cell {design}")
        text = read_text(views / f"{design}_{corner}.lib", report, f"Liberty {corner}")
        if text is None:
            continue
        cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
        pin_names = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        voltages[corner] = voltage.group(1) if voltage else None
        missing = sorted(set(ports or {}) - pin_names)
        extra = sorted(pin_names - set(ports or {}))
        report.item(f"Liberty {corner} has every port",
                    cell is not None and cell.group(1) == design and ports is not None and not missing and not extra,
                    f"cell {cell.group(1) if cell else 'none'}, {len(pin_names)} pins"
                    + (f"; missing {' '.join(missing[:5])}" if missing else "")
                    + (f"; not in the netlist {' '.join(extra[:5])}" if extra else ""))
        arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
        report.item(f"Liberty {corner} arcs", arcs > 0, f"{arcs} timing groups")
    report.item("Liberty corners differ", len(set(voltages.values())) == len(CORNERS),
                " ".join(f"{corner} {voltage} V" for corner, voltage in voltages.items()))


def check_spef(report, views, design):
    for corner in CORNERS:
        path = views / f"{design}_{corner}.spef"
        try:
            with open(path) as file:
                head = file.read(4096)
        except OSError as error:
            report.item(f"SPEF {corner}", False, str(error))
            continue
        match = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        report.item(f"SPEF {corner} design", match is not None and match.group(1) == design,
                    match.group(1) if match else "no *DESIGN")


def readback(log, design, mode, corner):
    """The faults of one read-back session's log after its marker."""
    start = log.find(f"== readback {design} {mode} {corner}")
    end = log.find("== readback done")
    body = log[start:end] if 0 <= start < end else ""
    faults = [] if body else [f"the session at {corner} stopped early"]
    faults += [line for line in body.splitlines()
               if re.search(r"\[(WARNING|ERROR)", line) and not any(code in line for code in EXPECTED_WARNINGS)]
    faults += [line for line in log.splitlines() if line.startswith("Error")]
    return faults


def check_sdc(report, views, design, logs):
    for mode in MODES:
        text = read_text(views / f"{design}.{mode}.sdc", report, f"SDC {mode}")
        if text is not None:
            sourced = re.findall(r"^\s*source\s", text, re.M)
            paths = [line for line in text.splitlines() if not line.startswith("#") and MACHINE_PATH.search(line)]
            clocks = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
            report.item(f"SDC {mode} self-contained", not sourced and not paths and clocks == {"clk", "ring_clk"},
                        f"{len(sourced)} source, {len(paths)} machine paths, clocks {' '.join(sorted(clocks))}")
        slacks = []
        faults = []
        for corner in CORNERS:
            log = read_text(logs / f"readback_{design}_{mode}_{corner}.log", report, f"SDC {mode} read back at {corner}")
            if log is None:
                faults.append(f"no log at {corner}")
                continue
            faults += readback(log, design, mode, corner)
            slacks += re.findall(rf"^slack {mode} ({corner}) setup (\S+) hold (\S+)$", log, re.M)
        report.item(f"SDC {mode} read back with netlist and SPEF", not faults and len(slacks) == len(CORNERS),
                    "; ".join(faults[:3]) if faults else
                    ", ".join(f"{corner} setup {setup} hold {hold} ps" for corner, setup, hold in slacks))


def check_spare_map(report, map_path, def_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import spare_map
    try:
        layout = spare_map.read_layout(def_path)
        listed, placed, faults = spare_map.compare(map_path, layout)
    except spare_map.Bad as error:
        report.item("spare map against the DEF", False, str(error))
        return
    report.item("spare map against the DEF", not faults and placed > 0,
                "; ".join(faults[:3]) if faults else f"{listed} rows, {placed} spare cells in {def_path}")


def check_gds(report, views, design, size):
    try:
        import klayout.db as db
    except ImportError as error:
        report.item("GDS", False, str(error))
        return
    layout = db.Layout()
    try:
        layout.read(str(views / f"{design}.gds"))
    except RuntimeError as error:
        report.item("GDS", False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.item("GDS top cell", tops == [design], " ".join(tops))
    if tops == [design] and size:
        box = layout.top_cell().dbbox()
        fits = box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= size[0] + 1e-3 and box.top <= size[1] + 1e-3
        report.item("GDS within the LEF outline", fits and box.width() > 0.99 * size[0] and box.height() > 0.99 * size[1],
                    f"{box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=("slice", "top"))
parser.add_argument("--views", required=True, help="the level's hand-off folder")
parser.add_argument("--logs", required=True, help="folder of the read-back sessions' logs")
parser.add_argument("--no-gds", action="store_true")
parser.add_argument("--spare-map", help="the level's spare-cell map, held to --def")
parser.add_argument("--def", dest="def_file", help="the final DEF that the map was written from")
args = parser.parse_args()
if bool(args.spare_map) != bool(args.def_file):
    parser.error("--spare-map and --def go together")

design = f"pce_{args.level}"
views = Path(args.views)
report = Report(design)
ports = check_netlists(report, views, design)
size = check_lef(report, views, design, ports, args.level)
check_liberty(report, views, design, ports, Path(args.logs))
check_spef(report, views, design)
check_sdc(report, views, design, Path(args.logs))
if not args.no_gds:
    check_gds(report, views, design, size)
if args.spare_map:
    check_spare_map(report, args.spare_map, args.def_file)
print(f"{design}: {report.failed} failed")
sys.exit(1 if report.failed else 0)

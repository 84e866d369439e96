#!/usr/bin/env python3
"""Holds the engine's final layouts to the physical targets that sign-off does not measure."""

import argparse
import glob
import gzip
import os
import re
import sys

UTILIZATION_PCT = (53.0, 2.0)
CHANNEL_UM = 12.0
SLVT_PCT = 28.0
HOLD_AREA_PCT = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
SLICE = "pce_slice"
MACRO = re.compile(r"^fake(ram|regfile)")


def kit_lefs():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += [f"{sram}.lef" for sram in ("fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128")]
    return [os.path.join(lef_dir, name) for name in names]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """Components and rows of a DEF."""

    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        self.components = {}
        self.rows = []
        self.units = 1000.0
        section = None
        pending = ""
        with opener(path, "rt") as file:
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append((float(words[3]) / self.units, float(words[4]) / self.units,
                                      int(words[7]), float(words[11]) / self.units))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("END COMPONENTS"):
                    break
                elif section == "components":
                    pending += line
                    if ";" in line:
                        self.add_component(pending)
                        pending = ""

    def add_component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            return
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text)
        location = (float(placed[1]) / self.units, float(placed[2]) / self.units, placed[3]) if placed else None
        self.components[words[1].replace("\\", "")] = (words[2], location)

    def core_area(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[3] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + 0.27
        return (x1 - x0) * (y1 - y0)


class Report:
    def __init__(self):
        self.failed = False

    def line(self, name, value, limit, verdict):
        print(f"{name} {value} {limit} {verdict}")
        if verdict != "PASS":
            self.failed = True

    def check(self, name, value, limit, passed, digits=2):
        self.line(name, f"{value:.{digits}f}", limit, "PASS" if passed else "FAIL")

    def cannot(self, name, reason):
        self.line(name, "-", "-", f"FAIL ({reason})")


def area(sizes, master):
    width, height = sizes[master]
    return width * height


def standard_cells(layout):
    return [(name, master) for name, (master, _) in layout.components.items()
            if not PHYSICAL.match(master) and master != SLICE and not MACRO.match(master)]


def utilization(report, layout, sizes):
    used = sum(area(sizes, master) for master, _ in layout.components.values() if not NOT_COUNTED.match(master))
    value = 100.0 * used / layout.core_area()
    target, band = UTILIZATION_PCT
    report.check("slice_utilization_pct", value, f"{target:.0f}+-{band:.0f}", abs(value - target) <= band)


def channels(report, layout, sizes):
    boxes = []
    for name, (master, location) in layout.components.items():
        if master not in sizes or location is None or not (master == SLICE or master.startswith("fakeram")):
            continue
        width, _ = sizes[master]
        boxes.append((location[0], location[0] + width, name, master))
    slices = sorted(box for box in boxes if box[3] == SLICE)
    if len(slices) < 2:
        report.cannot("slice_channel_um", f"{len(slices)} slices in the top's DEF")
        return
    # A channel is the gap between two neighbouring slices with no other macro in it.
    widest = None
    for left, right in zip(slices, slices[1:]):
        gap = (left[1], right[0])
        if any(box[3] != SLICE and box[0] < gap[1] and box[1] > gap[0] for box in boxes):
            continue
        width = gap[1] - gap[0]
        print(f"  channel {left[2]} to {right[2]}: {width:.2f} um")
        widest = width if widest is None else max(widest, width)
    if widest is None:
        report.cannot("slice_channel_um", "no two slices side by side")
        return
    report.check("slice_channel_um", widest, f"<={CHANNEL_UM:.0f}", widest <= CHANNEL_UM)


def slvt(report, level, layout):
    cells = standard_cells(layout)
    if not cells:
        report.cannot(f"{level}_slvt_pct", "no standard cells")
        return
    value = 100.0 * sum(master.endswith("_SL") for _, master in cells) / len(cells)
    report.check(f"{level}_slvt_pct", value, f"<={SLVT_PCT:.0f}", value <= SLVT_PCT)


def hold_buffers(report, level, layout, sizes, pattern):
    cells = standard_cells(layout)
    total = sum(area(sizes, master) for _, master in cells)
    hold = [(name, master) for name, master in cells if pattern.match(name)]
    value = 100.0 * sum(area(sizes, master) for _, master in hold) / total
    print(f"  {level}: {len(hold)} hold buffers of {len(cells)} cells")
    report.check(f"{level}_hold_buffer_area_pct", value, f"<{HOLD_AREA_PCT:.0f}", value < HOLD_AREA_PCT)


def clock_slew(report, sdc_files, slew_reports):
    limits = []
    for path in sdc_files:
        for line in open(path):
            if re.match(r"^\s*set_max_transition\b", line) and "-clock_path" in line:
                limits.append((path, line.strip()))
    if not limits:
        print("clock_path_slew - - SKIP (no SDC sets set_max_transition -clock_path)")
        return
    limit = min(float(re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)[1]) for _, line in limits)
    rows = []
    for path in slew_reports:
        for line in open(path):
            words = line.split()
            if len(words) == 4 and words[0] == "clock_slew":
                rows.append((words[1], words[2], float(words[3])))
    if not rows:
        report.cannot("clock_path_slew_ps", "the SDC limits clock slew, and no report of it was given")
        return
    for mode, corner, value in sorted(rows):
        report.check(f"clock_path_slew_{mode}_{corner}_ps", value, f"<={limit:g}", value <= limit, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--sdc", nargs="*", default=sorted(glob.glob("constraints/*.sdc")))
    parser.add_argument("--slew-report", nargs="*", default=[],
                        help="clock_slew MODE CORNER PS lines, as the flat timing run writes them")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="names that hold repair gives its buffers")
    args = parser.parse_args()

    report = Report()
    sizes = read_sizes(kit_lefs() + [args.slice_lef])
    layouts = {}
    for level, path in (("slice", args.slice_def), ("top", args.top_def)):
        try:
            layouts[level] = Layout(path)
        except (OSError, ValueError, IndexError) as error:
            report.cannot(f"{level}_def", str(error))
    unknown = {master for layout in layouts.values() for master, _ in layout.components.values()} - set(sizes)
    if unknown:
        report.cannot("cell_sizes", f"no LEF size for {', '.join(sorted(unknown)[:5])}")
        return 1

    if "slice" in layouts:
        utilization(report, layouts["slice"], sizes)
    if "top" in layouts:
        channels(report, layouts["top"], sizes)
    for level, layout in layouts.items():
        slvt(report, level, layout)
    pattern = re.compile(args.hold_pattern)
    for level, layout in layouts.items():
        hold_buffers(report, level, layout, sizes, pattern)
    clock_slew(report, args.sdc, args.slew_report)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

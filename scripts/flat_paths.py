#!/usr/bin/env python3
"""Checks a release's flat path tables (scripts/flat_paths.tcl) at every mode and corner, and
lists the worst setup and hold path of each class with the clock latency at both ends."""
import argparse
import pathlib
import re
import sys

CLASSES = ["top", "ports", "slice_to_top", "top_to_slice", "slice"]
CHECKS = ["setup", "hold"]
HEADER = ["mode", "corner", "class", "check", "slack_ps", "launch_clock", "launch_ps",
          "capture_clock", "capture_ps", "group", "startpoint", "endpoint"]
TIERS = {"slow": "SS", "fast": "FF"}


def read_table(path, problems):
    rows = {}
    if not path.exists():
        problems.append(f"{path}: missing")
        return rows
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        problems.append(f"{path}: unexpected header")
        return rows
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            problems.append(f"{path}:{number}: expected {len(HEADER)} fields")
            continue
        row = dict(zip(HEADER, fields))
        key = (row["class"], row["check"])
        if key in rows:
            problems.append(f"{path}:{number}: {key[0]} {key[1]} listed twice")
            continue
        try:
            row["slack"] = float(row["slack_ps"])
            if row["class"] != "engine":
                row["launch"] = float(row["launch_ps"])
                row["capture"] = float(row["capture_ps"])
        except ValueError:
            problems.append(f"{path}:{number}: a figure is not a number")
            continue
        rows[key] = row
    return rows


def read_log(path, mode, corner, problems):
    """The report sections that hold a path's slack, and the clk flops' mean arrivals."""
    sections, means = set(), {}
    if not path.exists():
        problems.append(f"{path}: missing")
        return sections, means
    current = None
    for line in path.read_text().splitlines():
        heading = re.match(r"^flat_path (\S+) (setup|hold)$", line)
        if heading:
            current = (heading.group(1), heading.group(2))
            continue
        if current and re.search(r"slack \((MET|VIOLATED)\)", line):
            sections.add(current)
            current = None
        mean = re.match(rf"^clock_mean_(top|slices)_{mode}_{corner}_ps ([-0-9.]+) ", line)
        if mean:
            means[mean.group(1)] = float(mean.group(2))
    for part in ("top", "slices"):
        if part not in means:
            problems.append(f"{path}: no mean clock arrival of the {part}")
    return sections, means


def session(folder, mode, corner, problems):
    count = len(problems)
    table = folder / f"{mode}_{corner}.tsv"
    rows = read_table(table, problems)
    sections, means = read_log(folder / f"{mode}_{corner}.log", mode, corner, problems)
    for check in CHECKS:
        engine = rows.get(("engine", check))
        if engine is None:
            problems.append(f"{table}: no worst {check} slack of the engine")
        found = [rows[(name, check)] for name in CLASSES if (name, check) in rows]
        for name in CLASSES:
            if (name, check) not in rows:
                problems.append(f"{table}: no {check} path of class {name}")
            elif (name, check) not in sections:
                problems.append(f"{table}: no report section of the {name} {check} path in the log")
        if engine and found and abs(min(row["slack"] for row in found) - engine["slack"]) > 0.05:
            problems.append(f"{table}: the classes' worst {check} slack is not the engine's")
    return rows, means, len(problems) == count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    args = parser.parse_args()
    problems = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            rows, means, complete = session(args.folder, mode, corner, problems)
            if not complete:
                continue
            tier = TIERS.get(corner, corner)
            print(f"{mode} {tier}: setup {rows[('engine', 'setup')]['slack']:+.1f} ps, "
                  f"hold {rows[('engine', 'hold')]['slack']:+.1f} ps; mean clk flop arrival "
                  f"top {means['top']:.1f} ps, slices {means['slices']:.1f} ps, "
                  f"top late by {means['top'] - means['slices']:.1f} ps")
            print(f"  {'class':<13} {'check':<5} {'slack':>7} {'launch':>7} {'capture':>7}  from -> to")
            for check in CHECKS:
                for name in CLASSES:
                    row = rows[(name, check)]
                    print(f"  {name:<13} {check:<5} {row['slack']:7.1f} {row['launch']:7.1f} {row['capture']:7.1f}  "
                          f"{row['startpoint']} ({row['launch_clock']}) -> {row['endpoint']} ({row['capture_clock']})")
            print()
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"flat paths: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

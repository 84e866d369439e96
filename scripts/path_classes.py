#!/usr/bin/env python3
"""Groups the worst setup paths of a level (flow/path_classes.tcl) by the units they
start and end in, with the count and worst slack of each group."""
import argparse
import re
import sys


def unit(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    if "." not in name and "/" not in pin:
        return "port"
    parts = re.sub(r"\[[^\]]*\]", "", name).split(".")
    if len(parts) == 1 and parts[0].startswith("u_slice"):
        return parts[0] + " pins"
    parts = [p for p in parts[:-1] if not p.startswith("g_")] or ["(top)"]
    if "u_macro" in name:
        return ".".join(parts[:2]) + " SRAM"
    return ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="TSV of slack, startpoint and endpoint")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()
    groups = {}
    with open(args.paths) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"{args.paths}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.paths}:{number}: expected three fields")
            slack = float(fields[0])
            key = (unit(fields[1]), unit(fields[2]))
            count, worst = groups.get(key, (0, slack))
            groups[key] = (count + 1, min(worst, slack))
    if not groups:
        sys.exit(f"{args.paths}: no paths")
    print(f"{'worst ps':>9} {'paths':>6}  from -> to")
    for (start, end), (count, worst) in sorted(groups.items(), key=lambda item: item[1][1])[:args.rows]:
        print(f"{worst:9.1f} {count:6d}  {start} -> {end}")


if __name__ == "__main__":
    main()

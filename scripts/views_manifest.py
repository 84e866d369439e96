#!/usr/bin/env python3
"""Rysy-PCE: the hand-off views with their sizes, digests, release, commit and sign-off verdict."""
import argparse
import hashlib
import json
import os
import subprocess
import sys

KINDS = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".pg.v": "netlist with supplies", ".v": "netlist",
         ".spef": "SPEF", ".sdc": "SDC", ".spares.tsv": "spare-cell map"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--reports", nargs=2, required=True, metavar=("SLICE", "TOP"),
                    help="each level's sign-off report.json")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

commit = git("rev-parse", "--short=12", "HEAD")
changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
if changed:
    commit += "+changes"
verdicts = {}
for design, report in zip(("pce_slice", "pce_top"), args.reports):
    try:
        with open(report) as file:
            verdicts[design] = json.load(file).get("verdict", "none")
    except (OSError, ValueError):
        sys.exit(f"error: no sign-off report of {design} ({report})")

print("\t".join(("level", "view", "file", "bytes", "sha256", "release", "commit", "sign-off")))
for path in args.files:
    design = os.path.basename(os.path.dirname(path))
    kind = next(kind for suffix, kind in KINDS.items() if path.endswith(suffix))
    if kind in ("Liberty", "SPEF", "SDC"):
        kind += " " + os.path.basename(path).split(".")[-2].split("_")[-1]
    print("\t".join((design, kind, os.path.relpath(path, args.views), str(os.path.getsize(path)), digest(path),
                     args.release, commit, verdicts[design])))

#!/usr/bin/env python3
"""Rysy-PCE: fails unless a sign-off report was made from the files given."""
import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("report", help="sign-off's report.json")
parser.add_argument("files", nargs="+", help="files that sign-off read, from the project's root")
parser.add_argument("--stamp", help="file that lists the report and the files with their digests, rewritten only when that list changes")
args = parser.parse_args()

errors = []
try:
    with open(args.report) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"error: no sign-off report to compare with ({error}); run make signoff first")

verdict = report.get("verdict")
if verdict not in ("PASS", "OPEN"):
    errors.append(f"verdict {verdict}, not PASS or OPEN")
inputs = report.get("inputs", {})
stamp = [f"{os.path.relpath(args.report)} {digest(args.report)} {verdict}"]
for path in args.files:
    name = os.path.relpath(path)
    if name not in inputs:
        errors.append(f"{name} is not among sign-off's inputs")
    elif not os.path.isfile(path) or digest(path) != inputs[name]:
        errors.append(f"{name} differs from the file that sign-off read")
    else:
        stamp.append(f"{name} {inputs[name]}")

for error in errors:
    print(f"error: {args.report}: {error}")
if errors:
    print("error: sign-off's netlists and extraction don't belong to this layout; run make signoff first")
    sys.exit(1)
if args.stamp:
    text = "\n".join(stamp) + "\n"
    if not os.path.isfile(args.stamp) or open(args.stamp).read() != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as file:
            file.write(text)
print(f"{args.report}: {verdict}, made from the present {', '.join(os.path.relpath(path) for path in args.files)}")

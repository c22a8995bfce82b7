#!/usr/bin/env python3
"""Timing views of the memories without their power figures"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="the kit's Liberty view of one memory")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(message):
    print(f"macro_views: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(args.lib):
    stop(f"missing {args.lib}")
text = open(args.lib).read()

# Remove every internal_power and leakage_power group, braces balanced.
kept = []
position = 0
groups = 0
for match in re.finditer(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 1
    index = match.end()
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        stop(f"unbalanced braces after {match.group(1)} at offset {match.start()} in {args.lib}")
    kept.append(text[position:match.start()])
    position = index
    groups += 1
kept.append(text[position:])
text = "".join(kept)

# Zero the cell's leakage.
text, leakages = re.subn(r"\bcell_leakage_power\s*:\s*[^;]+;", "cell_leakage_power : 0;", text)
if not groups or leakages != 1:
    stop(f"expected power groups and one cell leakage in {args.lib}, found {groups} and {leakages}")
if re.search(r"\b(internal_power|leakage_power|rise_power|fall_power)\b", text):
    stop(f"power figures are left in {args.out}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write(text)
print(f"macro_views: {os.path.basename(args.out)}: {groups} power groups and the cell leakage removed")

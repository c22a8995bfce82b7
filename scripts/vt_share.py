#!/usr/bin/env python3
"""Threshold-voltage share of a netlist"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram_", "fakeregfile_")
PHYSICAL = ("TAPCELL_", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="ll_port")
parser.add_argument("--max-slvt", type=float, default=35.0, help="percent")
args = parser.parse_args()

# count the instances of the top module by master
print(f"vt_share: reading {args.netlist}")
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")

masters = Counter()
body = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b(.*?)^\s*endmodule\b", text, re.S | re.M)
if not body:
    fail(f"module {args.top} not found")
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body.group(1), flags=re.S)

# The header's port list is the first statement.
for statement in text.split(";")[1:]:
    words = statement.split()
    if not words or words[0] in KEYWORDS:
        continue
    match = INSTANCE.match(statement)
    if not match:
        fail(f"statement is neither a declaration nor an instance: {' '.join(words)[:80]}")
    masters[match.group(1)] += 1

# sort the masters into flavours
counts = Counter()
macros = 0
physical = 0
for master, count in masters.items():
    flavour = CELL.search(master)
    if master.startswith(MACROS):
        macros += count
    elif master.startswith(PHYSICAL):
        physical += count
    elif flavour:
        counts[flavour.group(1)] += count
    else:
        fail(f"master {master} is neither an ASAP7 cell nor a known macro")

total = sum(counts.values())
if total == 0:
    fail("no standard cells found")
print(f"vt_share: {total} standard cells, {macros} macros, {physical} physical cells left out")
for flavour, name in FLAVOURS.items():
    print(f"vt_share: {name:5s} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")

share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= args.max_slvt else "FAIL"
print(f"vt_share: {verdict} SLVT share {share:.1f}% (limit {args.max_slvt:.1f}%)")
sys.exit(0 if verdict == "PASS" else 1)

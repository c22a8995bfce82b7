#!/usr/bin/env python3
"""Outline and starting utilization of ll_port"""

import argparse
import os
import sys

PHYSICAL = ("TAPCELL_", "FILLER", "DECAP")
LEFS = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] + \
    [f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]

failures = []


def stop(message):
    print(f"outline_report: FAIL {message}")
    sys.exit(1)


def check(ok, what, figure, limit):
    verdict = "PASS" if ok else "FAIL"
    print(f"outline_report: {verdict} {what} {figure} (limit {limit})")
    if not ok:
        failures.append(what)


def read_lef_sizes(paths):
    sizes = {}
    macros = set()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                macros.add(master)
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                master = None
    return sizes, macros


def read_def(path, sites):
    """Die, row box and component masters of a DEF, in um."""
    units = None
    die = None
    rows = []
    masters = []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section == "COMPONENTS":
            if words[0] == "END":
                section = None
                continue
            statement += words
            if words[-1] == ";":
                if statement[0] != "-":
                    stop(f"{path}: unreadable component {' '.join(statement)[:80]}")
                masters.append(statement[2])
                statement = []
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            points = [float(w) for w in words if w.lstrip("-").isdigit()]
            if len(points) != 4:
                stop(f"{path}: the die is not a rectangle: {line.strip()}")
            die = points
        elif words[0] == "ROW":
            site, x, y, orient = words[2], float(words[3]), float(words[4]), words[5]
            count_x, count_y = int(words[7]), int(words[9])
            if site not in sites:
                stop(f"{path}: row site {site} is not in the LEF")
            width, height = sites[site]
            rows.append((x, y, x + count_x * width * units, y + count_y * height * units))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
    if units is None or die is None:
        stop(f"{path}: no UNITS or DIEAREA")
    if not rows:
        stop(f"{path}: no rows")
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    return [v / units for v in die], [v / units for v in core], masters


parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="DEF before placement")
parser.add_argument("--final", help="DEF of the finished layout")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
parser.add_argument("--lef", nargs="+", help="LEF files; default the kit's technology, cells and the three macros")
parser.add_argument("--utilization", type=float, default=52.0, help="target, percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
parser.add_argument("--ratio", type=float, default=1.5, help="width over height")
parser.add_argument("--ratio-tolerance", type=float, default=0.01)
args = parser.parse_args()

# read the sites and the sizes of cells and macros
lefs = args.lef or [os.path.join(args.platform, "lef", name) for name in LEFS]
for path in lefs:
    if not os.path.isfile(path):
        stop(f"missing LEF {path}")
sizes, macros = read_lef_sizes(lefs)
sites = {}
for path in lefs:
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "SITE":
            for following in lines[index + 1:index + 12]:
                size = following.split()
                if size[:1] == ["SIZE"]:
                    sites[words[1]] = (float(size[1]), float(size[3]))
                    break
print(f"outline_report: {len(sizes)} masters and {len(sites)} sites from {len(lefs)} LEF files")

# measure the floorplan
for name in [args.floorplan] + ([args.final] if args.final else []):
    if not os.path.isfile(name):
        stop(f"missing DEF {name}")
print(f"outline_report: reading {args.floorplan}")
die, core, masters = read_def(args.floorplan, sites)
die_width, die_height = die[2] - die[0], die[3] - die[1]
core_width, core_height = core[2] - core[0], core[3] - core[1]
print(f"outline_report: die  {die_width:8.3f} x {die_height:8.3f} um")
print(f"outline_report: core {core_width:8.3f} x {core_height:8.3f} um, at ({core[0]:.3f}, {core[1]:.3f})")

# add up the cells and the macros
cell_area = 0.0
macro_area = 0.0
physical_area = 0.0
for master in masters:
    if master not in sizes:
        stop(f"master {master} of the floorplan is not in the LEF files")
    width, height = sizes[master]
    if master in macros:
        macro_area += width * height
    elif master.startswith(PHYSICAL):
        physical_area += width * height
    else:
        cell_area += width * height
core_area = core_width * core_height
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"outline_report: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"physical cells {physical_area:.1f} um2 left out, core {core_area:.1f} um2")

# compare with the targets
ratio = die_width / die_height
check(abs(ratio - args.ratio) <= args.ratio_tolerance, "die width over height", f"{ratio:.3f}",
      f"{args.ratio} +/- {args.ratio_tolerance}")
check(die_width > die_height, "width minus height (long edges north and south)", f"{die_width - die_height:.3f} um", "> 0")
check(abs(utilization - args.utilization) <= args.tolerance, "starting utilization", f"{utilization:.1f}%",
      f"{args.utilization:.0f}% +/- {args.tolerance:.0f}")

# hold the finished layout to the same outline
if args.final:
    print(f"outline_report: reading {args.final}")
    final_die, final_core, final_masters = read_def(args.final, sites)
    print(f"outline_report: final die  {final_die[2] - final_die[0]:8.3f} x {final_die[3] - final_die[1]:8.3f} um")
    print(f"outline_report: final core {final_core[2] - final_core[0]:8.3f} x {final_core[3] - final_core[1]:8.3f} um")
    moved = max(abs(a - b) for a, b in zip(die + core, final_die + final_core))
    check(moved < 0.001, "die and core of the final layout against the floorplan, largest difference", f"{moved:.3f} um",
          "0")

if failures:
    print(f"outline_report: FAIL {len(failures)} of the checks: {', '.join(failures)}")
    sys.exit(1)
print("outline_report: PASS outline and starting utilization")

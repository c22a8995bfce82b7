#!/usr/bin/env python3
"""Bump map

Writes the supply feed points of the block's bump map for sign-off's
static IR-drop check: one point every STEP um along each M9 strap of the
bump's rail, where the strap lies under the bump's square pad.
"""
import argparse
import re
import sys


def m9_straps(def_text, net):
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    start = section.find("- " + net + " ")
    if start < 0:
        sys.exit(f"bump_map: no special net {net}")
    body = section[start:section.index(";", start)]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    straps = []
    for match in re.finditer(r"M9 (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
        width, _, x0, y0, x1, y1 = match.groups()
        if x1 == "*" or x1 == x0:
            x = int(x0) / units
            straps.append((x, int(width) / units, int(y0) / units, int(y1 if y1 != "*" else y0) / units))
    if not straps:
        sys.exit(f"bump_map: no upright M9 strap on {net}")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--size", type=float, required=True)
    parser.add_argument("--origin", type=float, nargs=2, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--first", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--format", choices=["toml", "tcl", "table"], default="toml")
    args = parser.parse_args()

    # Read the straps of both rails.
    text = open(args.def_file).read()
    straps = {net: m9_straps(text, net) for net in ("VDD", "VSS")}
    other = {"VDD": "VSS", "VSS": "VDD"}

    # Place the bumps, the rails alternating as on a checkerboard.
    bumps = []
    for row in range(args.rows):
        for column in range(args.columns):
            rail = args.first if (row + column) % 2 == 0 else other[args.first]
            bumps.append((rail, args.origin[0] + column * args.pitch, args.origin[1] + row * args.pitch))

    # Put feed points on the rail's straps under each pad.
    half = args.size / 2
    points = {"VDD": [], "VSS": []}
    for rail, bx, by in bumps:
        count = 0
        for x, width, y0, y1 in straps[rail]:
            if x < bx - half or x > bx + half:
                continue
            low = max(by - half, y0 + width)
            high = min(by + half, y1 - width)
            steps = int((high - low) // args.step)
            for index in range(steps):
                points[rail].append((x, round(low + args.step / 2 + index * args.step, 3)))
                count += 1
        if count == 0:
            sys.exit(f"bump_map: the {rail} bump at ({bx}, {by}) covers no strap")
        print(f"bump_map: {rail} bump at ({bx:.1f}, {by:.1f}), {count} points", file=sys.stderr)

    # Write them.
    for rail in ("VDD", "VSS"):
        if args.format == "toml":
            items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail])
            print(f"sources.{rail} = [{items}]")
        elif args.format == "tcl":
            items = " ".join(f'{{M9 {{{int(round((x - 0.3) * 1000))} {int(round((y - 0.3) * 1000))} '
                             f'{int(round((x + 0.3) * 1000))} {int(round((y + 0.3) * 1000))}}}}}'
                             for x, y in points[rail])
            print(f"set sources_{rail} [list {items}]")
    if args.format == "table":
        for rail, bx, by in bumps:
            print(f"{rail} {bx:.1f} {by:.1f}")


if __name__ == "__main__":
    main()

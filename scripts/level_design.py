#!/usr/bin/env python3
"""Write a level's design description from the release's.

The sources move to the level's patched copy of the RTL and the bench,
core_clk takes the level's period and the flow's constraints are the
level's. Everything else (the bench runs and their plusargs, resets, clocks
of the lanes and the transmitter) stays as the given description has it.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the release's design description")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--bench-root", help="folder that holds the patched copies of tb/ and tests/cases/")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True, help="period of that clock in ns")
    parser.add_argument("--sdc", action="append", default=[], help="the level's flow constraints, in place of the release's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    moved = 0
    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = args.rtl.rstrip("/") + "/" + name[len("rtl/"):]
            moved += 1
        files.append(name)
    if moved == 0:
        sys.exit("level_design: no source under rtl/ in " + args.design)
    design["files"] = files

    if args.bench_root:
        root = args.bench_root.rstrip("/") + "/"
        bench = []
        for name in design["bench"]["files"]:
            if name.startswith("tb/") or name.startswith("tests/cases/"):
                name = root + name
            bench.append(name)
        design["bench"]["files"] = bench

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit("level_design: clock %s not found once in %s" % (args.clock, args.design))
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    if args.sdc:
        if "flow" not in design or "sdc" not in design["flow"]:
            sys.exit("level_design: no flow constraints in " + args.design)
        design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("level_design: %d sources under %s, %s at %g ns" % (moved, args.rtl, args.clock, args.period))


if __name__ == "__main__":
    main()

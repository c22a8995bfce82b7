#!/usr/bin/env python3
"""Pins of two abstracts of ll_port"""

import argparse
import re
import sys


def stop(message):
    print(f"compare_lef_pins: FAIL {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError:
        stop(f"missing {path}")
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        stop(f"{path}: no MACRO section")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    if not size:
        stop(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
        body = pin.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            stop(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        stop(f"{path}: no pins")
    return (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract that integration holds")
    parser.add_argument("--new", required=True, help="abstract that replaces it")
    parser.add_argument("--break-copy", help="write a copy of --new with one pin moved, and stop")
    args = parser.parse_args()

    # move the first pin shape of a copy by one track, for the check's bad input
    if args.break_copy:
        text = open(args.new).read()
        match = re.search(r"(RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)", text)
        moved = f"{match.group(1)}{float(match.group(2)) + 0.144:.3f}{match.group(3)}{match.group(4)}" \
                f"{match.group(5)}{float(match.group(6)) + 0.144:.3f}"
        open(args.break_copy, "w").write(text[:match.start()] + moved + text[match.end():])
        print(f"compare_lef_pins: wrote {args.break_copy} with one pin shape moved by 0.144 um")
        return

    reference_size, reference = read_abstract(args.reference)
    new_size, new = read_abstract(args.new)
    print(f"compare_lef_pins: {len(reference)} pins in {args.reference}, {len(new)} in {args.new}")
    faults = []
    if reference_size != new_size:
        faults.append(f"size {new_size[0]} x {new_size[1]}, was {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) | set(new)):
        if name not in new:
            faults.append(f"pin {name} is gone")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif reference[name] != new[name]:
            faults.append(f"pin {name} differs: {new[name]}, was {reference[name]}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        stop(f"{len(faults)} differences in size and pins")
    print(f"compare_lef_pins: PASS size and all {len(new)} pins equal, layers and shapes included")


if __name__ == "__main__":
    main()

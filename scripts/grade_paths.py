#!/usr/bin/env python3
"""Worst setup paths by clock group, with stages and a cause for each"""

import argparse
import re
import sys

MACROS = ("fakeram_", "fakeregfile_")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def split_paths(text):
    paths = re.split(r"\n(?=Startpoint: )", text)
    return [path for path in paths if path.startswith("Startpoint: ")]


def parse_line(line):
    """Return (numbers, pin, cell) of a path line, or None"""
    match = re.match(r"^\s*((?:%s\s+)+)[\^v]\s+(\S+)\s+\((.*)\)\s*$" % NUMBER, line)
    if not match:
        return None
    return [float(word) for word in match.group(1).split()], match.group(2), match.group(3)


def parse_path(text, period):
    header = dict(re.findall(r"^(Startpoint|Endpoint|Path Group): (.*)$", text, re.M))
    start_kind = re.search(r"Startpoint: \S+\s*\((.*)\)", text).group(1)
    end_kind = re.search(r"Endpoint: \S+\s*\((.*)\)", text).group(1)
    slack_match = re.search(r"^\s*(%s)\s+slack \((MET|VIOLATED)\)" % NUMBER, text, re.M)
    if not all(key in header for key in ("Startpoint", "Endpoint", "Path Group")) or not slack_match:
        sys.exit("grade_paths: a path without its header or slack:\n%s" % text[:400])
    launch_text, _, capture_text = text.partition("data arrival time")
    if not capture_text:
        sys.exit("grade_paths: no data arrival in the path from %s" % header["Startpoint"])

    # split the launch side into its clock path and its data path
    start = header["Startpoint"].split()[0]
    lines = [parsed for parsed in map(parse_line, launch_text.splitlines()) if parsed]
    clock_end = None
    for index, (numbers, pin, cell) in enumerate(lines):
        if pin.startswith(start + "/") or pin == start:
            clock_end = index
            break
    if clock_end is None:
        sys.exit("grade_paths: startpoint %s not found in its path" % start)
    port_start = "input port" in start_kind
    launch_clock = 0.0 if port_start else lines[clock_end][0][-1]
    data = lines[clock_end:] if port_start else lines[clock_end + 1:]
    external = re.search(r"^\s*(%s)\s+(%s)\s+[\^v]?\s*input external delay" % (NUMBER, NUMBER), launch_text, re.M)

    # stages, cell and wire delay of the data path
    stages = sum(1 for numbers, _, _ in data if len(numbers) == 5)
    cell_delay = sum(numbers[-2] for numbers, _, _ in data if len(numbers) == 5)
    wires = [numbers[-2] for numbers, _, _ in data if len(numbers) == 3]
    cells = [cell for _, _, cell in data]

    # capture clock arrival at the endpoint, less the edge
    end = header["Endpoint"].split()[0]
    capture_lines = [parsed for parsed in map(parse_line, capture_text.partition("data required time")[0].splitlines())
                     if parsed]
    capture_clock = None
    for numbers, pin, cell in capture_lines:
        if pin.startswith(end + "/") or pin == end:
            capture_clock = numbers[-1]
    edge = re.search(r"^\s*(%s)\s+(%s)\s+clock \S+ \((?:rise|fall) edge\)" % (NUMBER, NUMBER), capture_text, re.M)
    bounded = re.search(r"^\s*(%s)\s+(%s)\s+max_delay\s*$" % (NUMBER, NUMBER), capture_text, re.M)
    if edge is None and bounded is None:
        sys.exit("grade_paths: no capture edge or max_delay in the path to %s" % end)
    port_end = "output port" in end_kind
    pessimism = re.search(r"^\s*(%s)\s+(%s)\s+clock reconvergence pessimism" % (NUMBER, NUMBER), capture_text, re.M)
    if edge is None or port_end or capture_clock is None:
        capture_latency = None
    else:
        capture_latency = capture_clock - float(edge.group(2))

    return {
        "group": header["Path Group"].strip(), "start": start, "end": end, "slack": float(slack_match.group(1)),
        "stages": stages, "cell_delay": cell_delay, "wire_delay": sum(wires), "longest_wire": max(wires or [0.0]),
        "skew": launch_clock - capture_latency - (float(pessimism.group(1)) if pessimism else 0.0)
        if not (port_start or capture_latency is None) else 0.0,
        "port": port_start or port_end, "macro": any(cell.startswith(MACROS) for cell in cells)
        or any(word in start_kind + end_kind for word in ("fakeram", "fakeregfile")),
        "check": "clock gating" if "gating" in end_kind else ("max delay" if bounded else
                                                             ("recovery" if "recovery" in end_kind else "setup")),
        "external": float(external.group(2)) if external else 0.0,
    }


def cause(path):
    # first match wins, in this order
    if path["port"]:
        return "port budget"
    if path["macro"]:
        return "macro access"
    if path["skew"] > 30.0:
        return "clock skew"
    data = path["cell_delay"] + path["wire_delay"]
    if path["longest_wire"] > 30.0 or (data > 0 and path["wire_delay"] / data > 0.25):
        return "wire or placement"
    return "logic depth"


def short(name, width=44):
    name = name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_DFF_PN1_", "").replace("\\", "")
    return name if len(name) <= width else name[:width - 3] + "..."


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="PERIOD_NS=FILE")
    parser.add_argument("--trial", help="placement report of the trial at the grade's period")
    parser.add_argument("--trial-floorplan", help="floorplan log of the trial")
    parser.add_argument("--reference-floorplan", help="floorplan log of the release")
    parser.add_argument("--core-area", type=float, default=31221.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["The part of this record from here to its end marker is generated by ``make grade-record`` "
             "(scripts/grade_paths.py) from build/grade_paths and build/grade_trial, and committed as written.", ""]
    summary = {}
    for item in args.report:
        period, _, name = item.partition("=")
        text = open(name).read()
        paths = [parse_path(path, float(period)) for path in split_paths(text)]
        if not paths:
            sys.exit("grade_paths: no path in %s" % name)
        groups = {}
        for path in paths:
            path["cause"] = cause(path)
            groups.setdefault(path["group"], []).append(path)
        title = "Core period %s ns (%s)" % (period, name)
        lines += [title, "-" * len(title), ""]
        counts = {}
        for group, members in sorted(groups.items()):
            members.sort(key=lambda path: path["slack"])
            subtitle = "%s, %d worst endpoints" % (group, len(members))
            lines += [subtitle, "~" * len(subtitle), ""]
            rows = []
            for rank, path in enumerate(members, 1):
                rows.append([rank, "%.1f" % path["slack"], path["stages"], "%.0f" % path["cell_delay"],
                             "%.0f" % path["wire_delay"], "%.0f" % path["skew"], short(path["start"]),
                             short(path["end"]), path["check"], path["cause"]])
                counts.setdefault(group, {}).setdefault(path["cause"], 0)
                counts[group][path["cause"]] += 1
            lines += rst_table(["#", "slack ps", "stages", "cells ps", "wires ps", "skew ps", "start", "end",
                                "check", "cause"], rows)
        summary[period] = {group: (members[0]["slack"], sum(1 for p in members if p["slack"] < 0), counts[group])
                           for group, members in groups.items()}

    # worst slack and causes by group at each period
    lines += ["Summary by group", "----------------", ""]
    rows = []
    for period, groups in summary.items():
        for group, (worst, failing, counts) in sorted(groups.items()):
            rows.append([period, group, "%.1f" % worst, failing,
                         ", ".join("%s %d" % item for item in sorted(counts.items(), key=lambda item: -item[1]))])
    lines += rst_table(["period ns", "group", "worst ps", "negative of 20", "causes of the 20"], rows)

    # the trial placement at the grade's period
    if args.trial:
        text = open(args.trial).read()
        lines += ["Trial placement", "---------------", ""]
        table = re.findall(r"^(\S+)\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s*$" % ((NUMBER,) * 4), text, re.M)
        if not table:
            sys.exit("grade_paths: no clock table in %s" % args.trial)
        lines += rst_table(["clock", "setup WS ps", "setup TNS ps", "hold WS ps", "hold TNS ps"], [list(row) for row in table])
        cells = re.search(r"^Cells (\d+) \(LVT (\d+), RVT (\d+), SLVT (\d+) = ([0-9.]+)%\), utilization ([0-9.]+)%", text, re.M)
        if not cells:
            sys.exit("grade_paths: no cell line in %s" % args.trial)
        lines += ["Placed: %s cells (LVT %s, RVT %s, SLVT %s, %s%% SLVT), %s%% utilization." % cells.groups(), ""]
        for label, name in (("trial", args.trial_floorplan), ("release", args.reference_floorplan)):
            if not name:
                continue
            found = re.search(r"^Cells ([0-9.]+) um2, macros ([0-9.]+) um2", open(name).read(), re.M)
            if not found:
                sys.exit("grade_paths: no area line in %s" % name)
            cell_area, macro_area = map(float, found.groups())
            lines += ["Floorplan of the %s: cells %.1f um2, memories %.1f um2, starting utilization %.1f%% of the "
                      "core's %.0f um2." % (label, cell_area, macro_area, 100 * (cell_area + macro_area) / args.core_area,
                                            args.core_area), ""]
    # replace the generated part of the record, between its markers
    record = open(args.out).read()
    begin, end = ".. begin generated\n", ".. end generated\n"
    if record.count(begin) != 1 or record.count(end) != 1 or record.index(begin) > record.index(end):
        sys.exit("grade_paths: %s needs one pair of generated-part markers" % args.out)
    head, rest = record.split(begin)
    tail = rest.split(end)[1]
    with open(args.out, "w") as handle:
        handle.write(head + begin + "\n" + "\n".join(lines) + "\n" + end + tail)
    print("grade_paths: %s" % args.out)


if __name__ == "__main__":
    main()

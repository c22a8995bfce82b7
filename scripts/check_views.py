#!/usr/bin/env python3
"""Hand-off views of ll_port against the routed block"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# Slacks through a model may differ from flat timing by the pin load that
# the model lumps and by interpolation in its tables, a few ps at most.
TOLERANCE_PS = 5.0

# Differences whose cause is known. They still fail, and are listed with it.
LISTED = {}

result_path = None
view_label = "views"


def write_result(status, count, listed, message):
    if result_path:
        with open(result_path, "w") as file:
            json.dump({"view": view_label, "status": status, "count": count, "listed": listed, "message": message}, file)


def stop(message, count=1, listed=None):
    print(f"check_views: FAIL {message}")
    write_result("FAIL", count, listed or {}, message)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    with open(path) as file:
        return file.read()


# pins of the routed layout
def def_pins(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                stop(f"{path}: pin {name} is not placed")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient != "N":
                stop(f"{path}: pin {name} has orientation {orient}, which this check does not read")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                               (x + int(x2)) / scale, (y + int(y2)) / scale))
        if not shapes:
            stop(f"{path}: pin {name} has no shape")
        pins[name] = sorted(shapes)
    if len(pins) != int(section.group(1)):
        stop(f"{path}: PINS gives {section.group(1)} pins and lists {len(pins)}")
    return die, pins


# pins of the abstract
def lef_pins(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        stop(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not size:
        stop(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    stop(f"{path}: pin {name}: unparsed line '{line.strip()}'")
                shapes.append((layer, *(float(value) for value in words[1:5])))
            elif words and words[0] not in ("DIRECTION", "USE", "SHAPE", "PORT", "END"):
                stop(f"{path}: pin {name}: unparsed line '{line.strip()}'")
        if not shapes:
            stop(f"{path}: pin {name} has no shape")
        pins[name] = sorted(shapes)
    return (0.0, 0.0, float(size.group(1)), float(size.group(2))), pins


def edges(shape, die):
    _, x1, y1, x2, y2 = shape
    found = []
    for edge, touches in (("west", x1 <= die[0]), ("south", y1 <= die[1]), ("east", x2 >= die[2]), ("north", y2 >= die[3])):
        if touches:
            found.append(edge)
    return "+".join(found) or "inside"


def check_lef(args):
    print(f"check_views: pins of {args.lef} against {args.def_file}")
    die, placed = def_pins(args.def_file)
    size, abstract = lef_pins(args.lef, args.macro)
    faults = []
    if abs(size[2] - (die[2] - die[0])) > 1e-3 or abs(size[3] - (die[3] - die[1])) > 1e-3:
        faults.append(f"size {size[2]} x {size[3]} against the die {die[2] - die[0]} x {die[3] - die[1]}")
    origin = (die[0], die[1])
    for name, shapes in sorted(placed.items()):
        if name not in abstract:
            faults.append(f"{name}: missing from the abstract")
            continue
        moved = sorted((layer, x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1])
                       for layer, x1, y1, x2, y2 in shapes)
        wanted = [(shape[0], edges(shape, size), *(round(value, 3) for value in shape[1:])) for shape in moved]
        got = [(shape[0], edges(shape, size), *(round(value, 3) for value in shape[1:])) for shape in abstract[name]]
        for shape in wanted:
            if shape not in got:
                near = [other for other in got if other[0] == shape[0]]
                faults.append(f"{name}: {shape[0]} {shape[1]} {shape[2:]} of the layout is not in the abstract"
                              + (f" (it has {near[0][1]} {near[0][2:]})" if near else
                                 f" (it has {got[0][0]} {got[0][1]} {got[0][2:]})"))
        for shape in got:
            if shape not in wanted:
                faults.append(f"{name}: {shape[0]} {shape[1]} {shape[2:]} of the abstract is not in the layout")
    for name in sorted(set(abstract) - set(placed)):
        faults.append(f"{name}: in the abstract only")
    sides = defaultdict(int)
    for name, shapes in placed.items():
        for shape in shapes:
            sides[(shape[0], edges(shape, die))] += 1
    print("check_views: layout pin shapes by layer and edge: "
          + ", ".join(f"{layer} {edge} {count}" for (layer, edge), count in sorted(sides.items())))
    for fault in faults[:40]:
        print(f"check_views: {fault}")
    if faults:
        stop(f"{len(faults)} pin faults in {args.lef}", len(faults))
    print(f"check_views: PASS {len(placed)} pins of the layout in the abstract, same layer, edge and rectangle")
    write_result("PASS", 0, {}, f"{len(placed)} pins")


def run_timer(label, script, environment, log):
    print(f"check_views: {label}, log {log}")
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_splash", "-threads", "4", script]
    with open(log, "w") as out:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    text = read_text(log)
    if status or "timing done" not in text:
        print(text[-2000:])
        stop(f"{label} did not finish (exit {status})")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if errors:
        stop(f"{label}: {errors[0]}")


def read_slacks(path):
    ports = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["port"] and len(words) == 5:
            ports[words[1]] = (words[2], *(None if value == "none" else float(value) for value in words[3:5]))
        else:
            stop(f"{path}: unparsed line '{line}'")
    if not ports:
        stop(f"{path}: no ports")
    return ports


# a wrapper of one ll_port, its buses whole
def write_wrapper(ports, path):
    buses = defaultdict(list)
    directions = {}
    for name, (direction, _, _) in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if not re.fullmatch(r"\w+", base):
            stop(f"port name {name} is not read by the wrapper")
        buses[base].append(index)
        directions[base] = direction
    lines = [f"module ll_port_wrapper ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        indices = buses[base]
        width = "" if indices == [None] else f"[{max(indices)}:0] "
        if indices != [None] and sorted(indices) != list(range(max(indices) + 1)):
            stop(f"bus {base} has gaps")
        lines.append(f"  {directions[base]} {width}{base};")
    lines.append("  ll_port block (" + ", ".join(f".{base}({base})" for base in sorted(buses)) + ");")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# The wrapper's constraints: the block's as read, without the inner cells
# and pins and the clocks defined on them, which the model hides.
def write_wrapper_sdc(flat_sdc, path):
    kept = []
    dropped = defaultdict(int)
    dropped_clocks = set()
    for line in read_text(flat_sdc).replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "current_design":
            continue
        command = words[0]
        if command == "create_generated_clock":
            name = re.search(r"-name (\S+)", line)
            if not name:
                stop(f"{flat_sdc}: unparsed line '{line[:120]}'")
            dropped_clocks.add(name.group(1))
            dropped[command] += 1
            continue
        if any(re.search(rf"(\{{| |^){re.escape(clock)}(\}}| |$)", line) for clock in dropped_clocks):
            dropped[command] += 1
            continue
        if command in ("set_input_delay", "set_output_delay"):
            if "-reference_pin" in line:
                stop(f"{flat_sdc}: a port delay counts from an inner pin: '{line[:120]}'")
            kept.append(line)
            continue
        if command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                       "set_case_analysis", "set_max_delay", "set_false_path", "set_input_transition",
                       "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_groups",
                       "set_timing_derate", "set_clock_latency"):
            if any(query in line for query in ("get_cells", "get_pins", "get_nets", "get_lib_cells")):
                dropped[command] += 1
                continue
            kept.append(line)
            continue
        stop(f"{flat_sdc}: unparsed line '{line[:120]}'")
    with open(path, "w") as file:
        file.write("\n".join(kept) + "\n")
    print(f"check_views: wrapper constraints kept {len(kept)} lines and left out inner ones: "
          + ", ".join(f"{command} {count}" for command, count in sorted(dropped.items())))


def check_timing(args):
    os.makedirs(args.work, exist_ok=True)
    label = f"{args.mode} {args.corner}"
    for path in (args.model, args.netlist, args.spef, args.sdc, args.reader, args.abstract, *args.lef, *args.liberty):
        if not os.path.isfile(path):
            stop(f"missing {path}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    flat_slacks = os.path.join(args.work, "flat.txt")
    flat_sdc = os.path.join(args.work, "flat.sdc")
    run_timer(f"flat timing, {label}", script,
              {"ROLE": "flat", "LEFS": " ".join(args.lef), "LIBERTY": " ".join(args.liberty), "NETLIST": args.netlist,
               "SPEF": args.spef, "SDC": args.reader, "HANDOFF_SDC": args.sdc, "SLACKS": flat_slacks,
               "FLAT_SDC": flat_sdc}, os.path.join(args.work, "flat.log"))
    flat = read_slacks(flat_slacks)

    wrapper = os.path.join(args.work, "wrapper.v")
    wrapper_sdc = os.path.join(args.work, "wrapper.sdc")
    wrapper_slacks = os.path.join(args.work, "wrapper.txt")
    write_wrapper(flat, wrapper)
    write_wrapper_sdc(flat_sdc, wrapper_sdc)
    run_timer(f"model timing, {label}", script,
              {"ROLE": "model", "LEFS": " ".join([args.lef[0], args.abstract]), "MODEL": args.model,
               "WRAPPER": wrapper, "SDC": wrapper_sdc, "HANDOFF_SDC": args.sdc, "SLACKS": wrapper_slacks},
              os.path.join(args.work, "wrapper.log"))
    model = read_slacks(wrapper_slacks)

    constraints = read_text(flat_sdc).replace("\\\n", " ")
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", constraints, re.M))

    # A bound that ignores clock latency (the resets' 500 ps) cannot be
    # read through a model, whose arcs count from the clock pin with the
    # tree folded in. Such ports are listed with both figures, not judged.
    bounded = set()
    held = set()
    for line in constraints.splitlines():
        if line.startswith("set_case_analysis"):
            held.update(re.findall(r"\[get_ports \{(\S+)\}\]", line))
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and " -to " not in line:
            bounded.update(re.findall(r"\[get_ports \{(\S+)\}\]", line))
    faults = []
    for name in sorted(set(flat) - set(model)):
        faults.append((name, f"{name}: in the layout only"))
    for name in sorted(set(model) - set(flat)):
        faults.append((name, f"{name}: in the model only"))
    rows = []
    untimed = 0
    for name in sorted(set(flat) & set(model)):
        if name in clocks or name in held:
            continue
        if name in bounded:
            print(f"check_views: {name} bounded without clock latency, not judged: setup {flat[name][1]} ps flat, "
                  f"{model[name][1]} through the model")
            continue
        for index, side in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[name][index], model[name][index]
            if flat_slack is None and model_slack is None:
                untimed += 1
                continue
            if flat_slack is None or model_slack is None:
                faults.append((name, f"{name}: {side} slack {flat_slack} flat, {model_slack} through the model"))
                continue
            rows.append((abs(model_slack - flat_slack), name, side, flat_slack, model_slack))
            if abs(model_slack - flat_slack) > TOLERANCE_PS:
                faults.append((name, f"{name}: {side} slack {flat_slack:.2f} ps flat, {model_slack:.2f} through the model"))
    rows.sort(reverse=True)
    print(f"check_views: {label}, {len(rows)} port slacks compared, {untimed} untimed on both sides, "
          f"clock ports {' '.join(sorted(clocks))} left to the arcs, {' '.join(sorted(held))} held constant")
    print(f"check_views: {'port':<24} {'check':<6} {'flat ps':>9} {'model ps':>9} {'diff ps':>8}")
    for difference, name, side, flat_slack, model_slack in rows[:8]:
        print(f"check_views: {name:<24} {side:<6} {flat_slack:9.2f} {model_slack:9.2f} {model_slack - flat_slack:8.2f}")
    for side in ("setup", "hold"):
        worst = [row for row in rows if row[2] == side]
        if worst:
            print(f"check_views: {side} worst flat {min(row[3] for row in worst):.2f} ps, "
                  f"through the model {min(row[4] for row in worst):.2f} ps")
    # Sort the faults into those of a known cause and the rest.
    listed = defaultdict(list)
    unlisted = []
    for name, fault in faults:
        key = next((key for key, (pattern, _) in LISTED.items() if re.fullmatch(pattern, name)), None)
        if key:
            listed[key].append(fault)
        else:
            unlisted.append(fault)
    for key, found in sorted(listed.items()):
        print(f"check_views: listed failure, {len(found)} results of {key}: {LISTED[key][1]}")
        for fault in found:
            print(f"check_views:   {fault}")
    for fault in unlisted[:40]:
        print(f"check_views: {fault}")
    if len(unlisted) > 40:
        print(f"check_views: and {len(unlisted) - 40} more")
    if faults:
        summary = ", ".join([f"{len(found)} listed ({key})" for key, found in sorted(listed.items())]
                            + [f"{len(unlisted)} unlisted"])
        stop(f"{label}, {len(faults)} port results outside {TOLERANCE_PS} ps or one-sided: {summary}", len(faults),
             {key: len(found) for key, found in listed.items()})
    print(f"check_views: PASS {label}, every port slack within {TOLERANCE_PS} ps")
    write_result("PASS", 0, {}, f"{len(rows)} port slacks within {TOLERANCE_PS} ps")


# Gather the results of every view into one verdict.
def summarize(args):
    results = []
    for path in args.results:
        try:
            with open(path) as file:
                results.append(json.load(file))
        except (OSError, ValueError) as error:
            stop(f"no result in {path}: {error}")
    failed = [result for result in results if result["status"] != "PASS"]
    for result in results:
        print(f"handoff-check: {result['view']:<14} {result['status']:<4} {result['message']}")
    if not failed:
        print(f"handoff-check: PASS, {len(results)} views, the abstract and every timing model agree with the layout")
        return
    causes = defaultdict(int)
    for result in failed:
        for key, count in result["listed"].items():
            causes[key] += count
    unlisted = sum(result["count"] for result in failed) - sum(causes.values())
    total = sum(result["count"] for result in failed)
    print(f"handoff-check: FAIL, {len(failed)} of {len(results)} views with {total} results: "
          + ", ".join([f"{count} listed ({key}: {LISTED[key][1]})" for key, count in sorted(causes.items())]
                      + [f"{unlisted} unlisted"]))
    sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
pins = commands.add_parser("pins", help="abstract pins against the layout's")
pins.add_argument("--lef", required=True)
pins.add_argument("--def", dest="def_file", required=True)
pins.add_argument("--macro", default="ll_port")
timing = commands.add_parser("timing", help="port slacks through the model against flat timing")
timing.add_argument("--model", required=True)
timing.add_argument("--mode", required=True)
timing.add_argument("--corner", required=True)
timing.add_argument("--netlist", required=True)
timing.add_argument("--spef", required=True)
timing.add_argument("--sdc", required=True, help="the hand-off constraints")
timing.add_argument("--reader", required=True, help="constraints that read the hand-off ones without port drivers")
timing.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and memories")
timing.add_argument("--abstract", required=True)
timing.add_argument("--liberty", nargs="+", required=True)
timing.add_argument("--work", required=True)
summary = commands.add_parser("summary", help="one verdict from the results of every view")
summary.add_argument("results", nargs="+")
for command in (pins, timing):
    command.add_argument("--result", help="file for the view's verdict")
args = parser.parse_args()
if args.command == "pins":
    result_path = args.result
    view_label = "pins"
    check_lef(args)
elif args.command == "timing":
    result_path = args.result
    view_label = f"{args.mode} {args.corner}"
    check_timing(args)
else:
    summarize(args)

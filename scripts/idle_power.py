#!/usr/bin/env python3
"""Idle and full-load standard-cell power of ll_port"""

import argparse
import json
import os
import re
import subprocess
import sys

STATEMENT_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)")
SCOPE = "idle_power_dump/bench/dut"
CLOCK_PORTS = ["core_clk", "rx_lclk0", "rx_lclk1", "rx_lclk2", "rx_lclk3", "tx_clk"]


def stop(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def read_pins(path, top, buses=False):
    """Pins of every instance of the top module as (instance, pin, net).

    With buses, the nets of concatenated connections (the memories' buses)
    are listed too, under their bus pin's name.
    """
    text = open(path).read()
    body = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not body:
        stop(f"module {top} not found in {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body.group(1), flags=re.S)
    pins = []
    for statement in text.split(";")[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = STATEMENT_INSTANCE.match(statement)
        if not match:
            stop(f"unreadable statement in {path}: {' '.join(words)[:80]}")
        instance = match.group(2).strip().lstrip("\\")
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            if net:
                pins.append((instance, pin, net))
        if buses:
            for pin, nets in BUS_CONNECTION.findall(match.group(3)):
                for net in nets.split(","):
                    net = net.strip().lstrip("\\")
                    if net and "'" not in net:
                        pins.append((instance, pin, net))
    return pins


def spread_to_pins(source, target, pins):
    """Copy a VCD of the port's nets, adding every cell pin under its net's code.

    The power tool maps VCD names onto pins only, so each pin is declared in
    its instance's scope with the code of the net that it sits on. The value
    changes stay as they are, once for each net.
    """
    codes = {}
    changes = {}
    depth = 0
    port_depth = len(SCOPE.split("/"))
    written = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$scope"]:
                depth += 1
            elif words[:1] == ["$var"] and depth == port_depth and words[2] == "1":
                codes[words[4]] = words[3]
            elif words[:1] == ["$upscope"]:
                if depth == port_depth:
                    for instance, pin, net in pins:
                        if net in codes:
                            out.write(f"$scope module {instance} $end\n$var wire 1 {codes[net]} {pin} $end\n$upscope $end\n")
                            written += 1
                depth -= 1
            out.write(line)
            if words[:1] == ["$enddefinitions"]:
                break
        clocks = {codes[name]: name for name in CLOCK_PORTS if name in codes}
        for line in vcd:
            out.write(line)
            if line[:1] in "01xzXZ" and line[1:].strip() in clocks:
                name = clocks[line[1:].strip()]
                changes[name] = changes.get(name, 0) + 1
    if not codes:
        stop(f"{source} holds no nets of {SCOPE}")
    missing = [name for name in CLOCK_PORTS if name not in codes]
    if missing:
        stop(f"{source} holds no clock port {', '.join(missing)}")
    # A running clock changes thousands of times in a window; a stopped one
    # shows its value at the window's start and an edge or two at its ends.
    stopped = [name for name in CLOCK_PORTS if changes.get(name, 0) < 10]
    return len(codes), written, stopped


def read_instances(path):
    """Rows of the instance file that the power script writes."""
    if not os.path.isfile(path):
        stop(f"no instance file {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "kind"]:
            stop(f"{path} has no instance header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                stop(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["total_w"] = float(row["total_w"])
            except ValueError:
                stop(f"{path} line {number}: no power figure in {row['total_w']!r}")
            row["clocks"] = [name for name in row["clocks"].split(",") if name]
            row["outputs"] = row["outputs"].split()
            row["drives_memory"] = row["drives_memory"] == "1"
            rows[row["instance"]] = row
    if not rows:
        stop(f"{path} lists no instances")
    return rows


def attribute(instances, pins):
    """Unit and clock domain of every instance.

    Registers, memories and clock cells take their clock, and the unit in
    their name (u_*). Logic that synthesis left at the top level is counted
    with the registers that it feeds, or failing those, with its drivers.
    """
    driver = {}
    for name, row in instances.items():
        for net in row["outputs"]:
            driver[net] = name
    loads = {}
    fanin = {}
    for instance, pin, net in pins:
        if driver.get(net) == instance:
            continue
        loads.setdefault(net, []).append(instance)
        fanin.setdefault(instance, []).append(net)

    def own_unit(name):
        return name.split(".")[0] if name.startswith("u_") else None

    labels = {}
    for name, row in instances.items():
        unit = own_unit(name)
        domain = "+".join(row["clocks"]) if row["clocks"] else None
        if row["kind"] in ("register", "memory"):
            labels[name] = (unit or "top level", domain or "no clock")
        elif row["kind"] == "clock" and unit:
            labels[name] = (unit, domain or "no clock")

    def majority(found):
        units = {}
        domains = {}
        for unit, domain in found:
            units[unit] = units.get(unit, 0) + 1
            domains[domain] = domains.get(domain, 0) + 1
        pick = lambda counts: sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return pick(units), pick(domains)

    forward = {}

    def ahead(name):
        if name in labels:
            return labels[name]
        if name in forward:
            return forward[name]
        forward[name] = None
        found = []
        for net in instances[name]["outputs"]:
            for load in loads.get(net, []):
                if load in instances:
                    label = ahead(load)
                    if label:
                        found.append(label)
        forward[name] = majority(found) if found else None
        return forward[name]

    backward = {}

    def behind(name):
        if name in labels:
            return labels[name]
        if name in backward:
            return backward[name]
        backward[name] = None
        found = []
        for net in fanin.get(name, []):
            source = driver.get(net)
            if source:
                label = ahead(source) or behind(source)
                if label:
                    found.append(label)
        backward[name] = majority(found) if found else None
        return backward[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    result = {}
    for name, row in instances.items():
        label = labels.get(name) or ahead(name) or behind(name) or ("top level", "no clock")
        unit, domain = label
        if row["kind"] == "clock" and not own_unit(name):
            unit = "clock tree"
            domain = "+".join(row["clocks"])
        elif own_unit(name):
            unit = own_unit(name)
        result[name] = (unit, domain)
    return result


def breakdown(phase_rows, pins):
    """Standard-cell power of each window by clock domain and by unit, in mW."""
    workload = phase_rows["workload"]
    if set(workload) != set(phase_rows["l1"]):
        stop("the L1 and workload instance files list different instances")
    labels = attribute(workload, pins)
    domains = {}
    units = {}
    for name, row in workload.items():
        unit, domain = labels[name]
        unit_entry = units.setdefault(unit, {"name": unit, "cells": 0, "memories": []})
        if row["kind"] == "memory":
            unit_entry["memories"].append(name)
            continue
        unit_entry["cells"] += 1
        domain_entry = domains.setdefault(domain, {"name": domain, "cells": 0})
        domain_entry["cells"] += 1
        kind = {"clock": "clock", "register": "register"}.get(row["kind"], "logic")
        for phase, rows in phase_rows.items():
            power = rows[name]["total_w"] * 1e3
            for entry, part in ((domain_entry, kind), (unit_entry, "total")):
                figures = entry.setdefault(phase, {"clock": 0.0, "register": 0.0, "logic": 0.0, "total": 0.0,
                                                   "estimate": 0.0})
                figures[part] += power
                if part != "total":
                    figures["total"] += power
                if row["drives_memory"]:
                    figures["estimate"] += power
    for entry in units.values():
        for phase in phase_rows:
            figures = entry.setdefault(phase, {"total": 0.0, "estimate": 0.0})
            for part in ("clock", "register", "logic"):
                figures.pop(part, None)
    order = lambda entry: -entry["workload"]["total"] if "workload" in entry else 0.0
    return sorted(domains.values(), key=order), sorted(units.values(), key=order)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
parser.add_argument("--bench-files", nargs="+", default=[], help="the port testbench and its packages, in order")
parser.add_argument("--l1-vcd", help="the port's nets in the L1 window, from an earlier run, instead of simulating")
parser.add_argument("--workload-vcd", help="the port's nets in the workload window, from an earlier run")
parser.add_argument("--work", required=True, help="folder for the runs' files")
parser.add_argument("--wrapper", default="scripts/idle_power.sv")
parser.add_argument("--power-script", default="scripts/idle_power.tcl")
parser.add_argument("--simulator", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--period-ns", type=float, help="core clock period for the bench, as its +period_ns; the bench's own default if absent")
parser.add_argument("--workload-settle-ns", type=float, default=500.0)
parser.add_argument("--workload-ns", type=float, default=1000.0)
parser.add_argument("--max-ratio", type=float, default=15.0, help="percent")
parser.add_argument("--breakdown", help="JSON file for the breakdown by clock domain and unit, in the work folder "
                    "unless given")
args = parser.parse_args()

given = {"l1": args.l1_vcd, "workload": args.workload_vcd}
if bool(args.l1_vcd) != bool(args.workload_vcd):
    stop("give both --l1-vcd and --workload-vcd, or neither")
if not args.l1_vcd and not (args.models and args.bench_files):
    stop("the simulation needs --models and --bench-files")
inputs = [args.netlist, args.spef, args.sdc, args.power_script] + [path for path in given.values() if path]
if not args.l1_vcd:
    inputs += [args.wrapper] + args.models + args.bench_files
for path in inputs:
    if not os.path.isfile(path):
        stop(f"missing {path}")
os.makedirs(args.work, exist_ok=True)
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as out:
    for path in args.models + [args.netlist] + args.bench_files + [args.wrapper]:
        out.write(os.path.abspath(path) + "\n")
print(f"idle_power: reading {args.netlist}")
pins = read_pins(args.netlist, "ll_port")
print(f"idle_power: {len(pins)} connected cell pins")

windows = {}
sources = {}
for phase in ("l1", "workload"):
    pins_vcd = os.path.join(args.work, f"{phase}_pins.vcd")
    if given[phase]:
        nets, declared, stopped = spread_to_pins(given[phase], pins_vcd, pins)
        print(f"idle_power: {phase}: {nets} nets and {declared} pins from {given[phase]}")
        windows[phase] = (pins_vcd, stopped)
        sources[phase] = {"vcd": given[phase]}
        continue

    # simulate the bench's run and dump the phase's window
    nets_vcd = os.path.join(args.work, f"{phase}_nets.vcd")
    log = os.path.join(args.work, f"{phase}_simulation.log")
    for stale in (nets_vcd, pins_vcd):
        if os.path.exists(stale):
            os.remove(stale)
    plusargs = [f"+test={phase}", f"+window={phase}", f"+vcd={os.path.abspath(nets_vcd)}"]
    if args.period_ns:
        plusargs += [f"+period_ns={args.period_ns}"]
    if phase == "workload":
        plusargs += [f"+settle_ns={args.workload_settle_ns}", f"+window_ns={args.workload_ns}"]
    print(f"idle_power: simulating +test={phase} with {args.simulator}")
    with open(log, "w") as out:
        result = subprocess.run([args.simulator, file_list, "idle_power_dump", str(args.seed)] + plusargs,
                                stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    window = [line for line in lines if line.startswith(f"idle_power: window {phase} ")]
    for line in window:
        print(line)
    faults = [line for line in lines if "BENCH FAIL" in line or re.match(r"\s*(ERROR|FATAL)", line)]
    closed = [re.search(r"closed at ([\d.]+) ns, ([\d.]+) ns long", line) for line in window]
    closed = [match for match in closed if match]
    if result.returncode != 0 or faults or not closed or not os.path.isfile(nets_vcd):
        for line in (faults or lines)[-6:]:
            print(f"  {line}")
        stop(f"+test={phase}: the bench did not reach and close its {phase} window, simulator exit "
             f"{result.returncode}, log {log}")
    length = float(closed[0].group(2))
    sources[phase] = {"test": phase, "seed": args.seed, "bench": args.bench_files, "length_ns": length,
                      "close_ns": float(closed[0].group(1)), "open_ns": float(closed[0].group(1)) - length,
                      "events": [line for line in lines if re.match(r"\[\s*[\d.]+ ns\]", line)]}
    if phase == "workload":
        sources[phase]["settle_ns"] = args.workload_settle_ns

    # hold the L1 window to the stretch that the bench reports
    if phase == "l1":
        marks = {}
        for line in lines:
            match = re.match(r"FIGURE (l1_start_ns|l1_end_ns) ([\d.]+)", line)
            if match:
                marks[match.group(1)] = float(match.group(2))
        if len(marks) != 2:
            stop("+test=l1 printed no FIGURE l1_start_ns and l1_end_ns")
        stretch = marks["l1_end_ns"] - marks["l1_start_ns"]
        if abs(stretch - length) > 2.0:
            stop(f"the L1 window is {length:.1f} ns long, the bench's L1 stretch {stretch:.1f} ns")

    # spread the net activity onto the pins
    nets, declared, stopped = spread_to_pins(nets_vcd, pins_vcd, pins)
    print(f"idle_power: {phase}: {nets} nets and {declared} pins in {pins_vcd}, {length:.1f} ns")
    windows[phase] = (pins_vcd, stopped)

# Measure both windows at once, two threads each, since the power report
# itself runs on one thread and takes minutes.
runs = {}
for phase, (pins_vcd, stopped) in windows.items():
    power_log = os.path.join(args.work, f"{phase}_power.log")
    for name in stopped:
        print(f"idle_power: {phase}: {name} has no edge in the window and is taken as stopped")
    sources[phase]["stopped_clocks"] = stopped
    instance_file = os.path.join(args.work, f"{phase}_instances.tsv")
    if os.path.exists(instance_file):
        os.remove(instance_file)
    environment = dict(os.environ, NETLIST=args.netlist, SPEF=args.spef, SDC=args.sdc, VCD=pins_vcd, SCOPE=SCOPE,
                       STOPPED_CLOCKS=" ".join(stopped), INSTANCE_FILE=instance_file)
    print(f"idle_power: measuring {phase} power at the typical corner, log {power_log}")
    out = open(power_log, "w")
    runs[phase] = (power_log, out, subprocess.Popen([args.openroad, "-exit", "-no_splash", "-threads", "2", args.power_script],
                                                    env=environment, stdout=out, stderr=subprocess.STDOUT))
power = {}
memories = {}
annotated = {}
for phase, (power_log, out, process) in runs.items():
    returncode = process.wait()
    out.close()
    text = open(power_log).read()
    for line in text.splitlines():
        if line.startswith("idle_power:"):
            print(f"idle_power: {phase}: {line[len('idle_power: '):]}")
    figure = re.search(r"^idle_power: standard-cell power ([\d.eE+-]+) mW", text, re.M)
    if returncode != 0 or not figure:
        stop(f"no {phase} power, exit {returncode}, log {power_log}")
    power[phase] = float(figure.group(1))
    left_out = re.search(r"\(macros ([\d.eE+-]+) mW left out\)", text)
    share = re.search(r"^idle_power: ([\d.]+)% of \d+ pins annotated", text, re.M)
    if not left_out or not share:
        stop(f"no memory power or annotation share in {power_log}")
    memories[phase] = float(left_out.group(1))
    annotated[phase] = float(share.group(1))

# compare idle with full load
if power["workload"] <= 0.0:
    stop(f"full-load power is {power['workload']} mW")
ratio = 100.0 * power["l1"] / power["workload"]
print(f"idle_power: L1 {power['l1']:.3f} mW, workload {power['workload']:.3f} mW")
verdict = "PASS" if ratio <= args.max_ratio else "FAIL"

# Split both windows by clock domain and unit. The instances must add up
# to the power report's own standard-cell figure.
phase_rows = {phase: read_instances(os.path.join(args.work, f"{phase}_instances.tsv")) for phase in runs}
for phase, rows in phase_rows.items():
    summed = sum(row["total_w"] for row in rows.values() if row["kind"] != "memory") * 1e3
    if abs(summed - power[phase]) > 0.005 * power[phase] + 1e-6:
        stop(f"the {phase} instances add up to {summed:.3f} mW, the report gives {power[phase]:.3f} mW")
domains, units = breakdown(phase_rows, read_pins(args.netlist, "ll_port", buses=True))
breakdown_file = args.breakdown or os.path.join(args.work, "breakdown.json")
with open(breakdown_file, "w") as out:
    json.dump({"netlist": args.netlist, "spef": args.spef, "sdc": args.sdc, "corner": "TT",
               "limit_percent": args.max_ratio, "ratio_percent": ratio, "verdict": verdict,
               "standard_cell_mw": power, "memories_left_out_mw": memories, "annotated_percent": annotated,
               "windows": sources, "domains": domains, "units": units}, out, indent=1)
print(f"idle_power: breakdown by {len(domains)} clock domains and {len(units)} units in {breakdown_file}")
print(f"idle_power: {verdict} idle over full-load standard-cell power {ratio:.1f}% (limit {args.max_ratio:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)

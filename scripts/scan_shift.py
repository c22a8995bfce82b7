#!/usr/bin/env python3
"""Scan shift simulation of ll_port"""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 16
STATEMENT_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")


def stop(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_outputs(model_files):
    """Output pins of every cell model."""
    outputs = {}
    for path in model_files:
        module = None
        for line in open(path):
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                outputs[module] = set()
            elif words[0] == "endmodule":
                module = None
            elif words[0] == "output" and module:
                outputs[module].update(word for word in words[1:] if not word.startswith("["))
    return outputs


def read_netlist(path, top):
    """Instances of the top module as name -> (master, {pin: net})."""
    text = open(path).read()
    body = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not body:
        stop(f"module {top} not found in {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body.group(1), flags=re.S)
    instances = {}
    for statement in text.split(";")[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = STATEMENT_INSTANCE.match(statement)
        if not match:
            stop(f"unreadable statement in {path}: {' '.join(words)[:80]}")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances


def trace_chains(instances, outputs):
    """Follow each chain from scan_in to scan_out: length and inversion, or the place it breaks."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin not in outputs.get(master, ()):
                loads.setdefault(net, []).append((name, pin))

    def next_stages(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, parity))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append(("stage", name, parity))
                elif PASS_THROUGH.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity ^ master.startswith("INV")))
        return found

    traced = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        broken = None
        visited = set()
        stages = []
        while True:
            found = next_stages(net)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                broken = f"net {net} after {length} stages reaches {kinds}"
                break
            kind, name, step = found[0]
            parity ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    broken = f"ends at {name} after {length} stages"
                break
            if name in visited:
                broken = f"loops back to {name}"
                break
            visited.add(name)
            stages.append(name)
            master, pins = instances[name]
            length += 1
            if "Q" in pins and pins["Q"]:
                net = pins["Q"]
            elif "QN" in pins and pins["QN"]:
                net = pins["QN"]
                parity ^= 1
            else:
                broken = f"{name} drives nothing"
                break
        traced[chain] = (length, parity, broken, stages)
    return traced


def read_chain_list(path):
    """Chain lengths from the layout's chain list: chain, clock, position, flip-flop."""
    lengths = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
            stop(f"{path} line {number} is not 'chain clock position flip-flop': {line.strip()}")
        chain, position = int(words[0]), int(words[2])
        if position != lengths.get(chain, 0):
            stop(f"{path} line {number}: chain {chain} position {position} out of order")
        lengths[chain] = position + 1
    if sorted(lengths) != list(range(CHAINS)):
        stop(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def break_chain(netlist, instances, stages, output):
    """Write a copy of the netlist with the scan inputs of two flip-flops of one chain swapped."""
    if len(stages) < 21:
        stop("chain 0 is too short to break")
    first, second = stages[10], stages[20]
    nets = {first: instances[first][1]["SI"], second: instances[second][1]["SI"]}
    text = open(netlist).read()
    for name, other in ((first, second), (second, first)):
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\.SI\s*\(\s*)" + re.escape(nets[name]) + r"(\s*\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + nets[other] + match.group(2), text, count=1)
        if count != 1:
            stop(f"cannot rewire {name}")
    open(output, "w").write(text)
    print(f"scan_shift: wrote {output} with the scan inputs of {first} and {second} swapped")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the layout's chain list")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--work", required=True, help="folder for the bench's files")
parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
parser.add_argument("--simulator", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--break-copy", metavar="NETLIST", help="only write a copy with chain 0 broken")
args = parser.parse_args()

for path in [args.netlist, args.chains, args.bench] + args.models:
    if not os.path.isfile(path):
        stop(f"missing {path}")
os.makedirs(args.work, exist_ok=True)

# read the netlist and the cells' pins
print(f"scan_shift: reading {args.netlist}")
outputs = read_outputs(args.models)
instances = read_netlist(args.netlist, "ll_port")
print(f"scan_shift: {len(instances)} instances, {len(outputs)} cell models")
traced = trace_chains(instances, outputs)
if args.break_copy:
    break_chain(args.netlist, instances, traced[0][3], args.break_copy)
    sys.exit(0)

# compare the traced chains with the layout's list
lengths = read_chain_list(args.chains)
inversions = []
for chain in range(CHAINS):
    length, parity, broken, stages = traced[chain]
    if broken:
        print(f"scan_shift: chain {chain:2d} listed with {lengths[chain]} flip-flops, broken in the netlist: {broken}")
        parity = lengths[chain] % 2
    elif length != lengths[chain]:
        print(f"scan_shift: chain {chain:2d} listed with {lengths[chain]} flip-flops, traced with {length}")
    else:
        print(f"scan_shift: chain {chain:2d} traced with {length} flip-flops, inversion {parity}")
    inversions.append(parity)

# write the chain table for the bench
header = os.path.join(args.work, "scan_chains.svh")
with open(header, "w") as out:
    out.write(f"localparam int CHAINS = {CHAINS};\n")
    out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[c]) for c in range(CHAINS)) + "};\n")
    out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(i) for i in inversions) + "};\n")
files = os.path.join(args.work, "files.f")
with open(files, "w") as out:
    out.write(f"+incdir+{os.path.abspath(args.work)}\n")
    for path in args.models + [args.netlist, args.bench]:
        out.write(os.path.abspath(path) + "\n")

# shift every chain in the simulator
print(f"scan_shift: simulating with {args.simulator}")
log = os.path.join(args.work, "simulation.log")
with open(log, "w") as out:
    result = subprocess.run([args.simulator, files, "scan_shift_tb", str(args.seed)], stdout=out, stderr=subprocess.STDOUT)
lines = open(log).read().splitlines()
for line in lines:
    if line.startswith("scan_shift:"):
        print(line)
passed = [line for line in lines if re.search(r"chain +\d+ .*: pass$", line)]
failed = [line for line in lines if re.search(r"chain +\d+ .*: FAIL", line)]
if result.returncode != 0 or len(passed) != CHAINS or failed:
    for line in lines[-10:]:
        print(f"  {line}")
    stop(f"{len(passed)} of {CHAINS} chains shift (limit {CHAINS}), simulator exit {result.returncode}, log {log}")
print(f"scan_shift: PASS {len(passed)} of {CHAINS} chains shift their pattern after exactly their length (limit {CHAINS})")

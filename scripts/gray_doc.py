#!/usr/bin/env python3
"""Gray-bus report page from the Gray-bus report's log"""

import argparse
import re
import sys
import textwrap

MAX_ARRIVAL = 500.0
MAX_SPREAD = 100.0
TITLE = "Longitude-LL port Gray-bus report"


def stop(message):
    print(f"gray_doc: FAIL {message}")
    sys.exit(1)


def read_log(path):
    """Buses, bits and verdict from the report's log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    buses = []
    verdict = None
    corner = None
    notes = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or re.match(r"\[(INFO|WARNING) ", line):
            continue
        match = re.match(r"gray_report: (\w+) corner, \d+ Liberty files$", line)
        if match:
            corner = match.group(1)
            continue
        if re.match(r"gray_report: reading ", line):
            continue
        match = re.match(r"gray_report: (\S+), (\d+) bits into (\S+)$", line)
        if match:
            buses.append({"name": match.group(1), "width": int(match.group(2)), "capture": match.group(3),
                          "bits": [], "spread": None})
            continue
        if re.match(r"\s+bit\s+delay ps\s+launched by$", line):
            continue
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+) \((\S+)\)$", line)
        if match and buses:
            buses[-1]["bits"].append({"bit": int(match.group(1)), "arrival": float(match.group(2)),
                                      "launcher": match.group(3), "launch": match.group(4)})
            continue
        match = re.match(r"\s+spread ([\d.]+) ps$", line)
        if match and buses:
            buses[-1]["spread"] = float(match.group(1))
            continue
        match = re.match(r"gray_report: (PASS|FAIL) (.*)$", line)
        if match:
            verdict = (match.group(1), match.group(2))
            continue
        match = re.match(r"gray_report: (.*)$", line)
        if match:
            notes.append(match.group(1))
            continue
        stop(f"{path} line {number} is not a line of the Gray-bus report: {line.strip()[:80]}")
    if verdict is None:
        stop(f"{path} holds no verdict, so the report did not finish")
    if not buses:
        stop(f"{path} lists no bus")
    for bus in buses:
        if len(bus["bits"]) != bus["width"] or bus["spread"] is None:
            stop(f"{path}: {bus['name']} lists {len(bus['bits'])} of {bus['width']} bits")
        launches = {bit["launch"] for bit in bus["bits"]}
        if len(launches) != 1:
            stop(f"{path}: {bus['name']} is launched by {sorted(launches)}")
        bus["launch"] = launches.pop()
    return corner, buses, verdict, notes


def table(header, rows):
    """A list-table."""
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(("   * -" if index == 0 else "     -") + (f" {cell}" if str(cell) else ""))
    return out


def pointer(bus):
    """The pointer register that a synchronizer takes, as unit.register."""
    unit, synchronizer = bus["name"].split(".", 1)
    return f"{unit}.{re.sub(r'^u_|_sync$', '', synchronizer)}"


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the Gray-bus report's log")
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

print(f"gray_doc: reading {args.log}")
corner, buses, verdict, notes = read_log(args.log)
if corner != "slow":
    stop(f"{args.log} was measured at the {corner} corner, not the slow one")
print(f"gray_doc: {len(buses)} buses, {sum(len(bus['bits']) for bus in buses)} bits, {verdict[0]}")

# summary of every bus
rows = []
misses = 0
for bus in buses:
    arrivals = [bit["arrival"] for bit in bus["bits"]]
    within = max(arrivals) <= MAX_ARRIVAL and bus["spread"] <= MAX_SPREAD
    misses += not within
    rows.append([f"``{pointer(bus)}``", f"``{bus['launch']}``", f"``{bus['capture']}``", bus["width"],
                 f"{min(arrivals):.1f}", f"{max(arrivals):.1f}", f"{bus['spread']:.1f}",
                 "within" if within else "**over**"])
if verdict[0] == "PASS" and misses:
    stop(f"the report says PASS, but {misses} buses are over the limits")

# every bit
width = max(bus["width"] for bus in buses)
bit_rows = []
for bus in buses:
    arrivals = {bit["bit"]: f"{bit['arrival']:.1f}" for bit in bus["bits"]}
    bit_rows.append([f"``{pointer(bus)}``"] + [arrivals.get(bit, "") for bit in range(width)])

run = re.sub(r"^run(\d+)$", r"run \1", args.run)
if not run.startswith("run "):
    run = f"run {run}"
worst_arrival = max(bit["arrival"] for bus in buses for bit in bus["bits"])
worst_spread = max(bus["spread"] for bus in buses)
if verdict[0] == "PASS":
    outcome = "Every bus is within both limits."
else:
    outcome = f"{misses} of the {len(buses)} buses are over a limit, and the target is missed."
paragraphs = [
    "Every FIFO between two clocks passes its Gray-coded pointers through two-flop synchronizers. Each elastic "
    "buffer sends its write pointer to ``core_clk`` and its read pointer back to its lane clock, and the transmit "
    "FIFO does the same between ``core_clk`` and ``tx_clk``. The specification limits each bit's arrival at its "
    f"first synchronizer flip-flop to {MAX_ARRIVAL:.0f} ps, and the spread across the bits of one bus to "
    f"{MAX_SPREAD:.0f} ps. Static timing has no bus-skew check, so the Gray-bus report (``make gray-report``) "
    "measures both.",
    f"These figures are from {run}, at commit {args.commit}, on the routed netlist and its extracted parasitics at "
    "the slow corner (SS, 0.63 V, 100 C) with the functional constraints, 5% on-chip variation included. Each bit "
    "is measured from the clock pin of the register that launches it to the data pin of the first synchronizer "
    "stage. Clock insertion on both sides is left out, as the constraints' maximum delay on each crossing leaves "
    "it out.",
    f"Result: **{verdict[0]}**, {verdict[1]}. {outcome}",
]
lines = [
    f".. Generated by scripts/gray_doc.py (make gray-doc) from the Gray-bus report of {run}. Do not edit.",
    "",
    TITLE,
    "=" * len(TITLE),
    "",
]
for paragraph in paragraphs:
    lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
lines += ["Buses", "-----", "", "Arrival and spread are in ps.", ""]
lines += table(["pointer", "launched on", "captured on", "bits", "earliest", "latest", "spread", "limits"], rows)
lines += ["", "Bits", "----", "", "The arrival of each bit at its first synchronizer stage, in ps.", ""]
lines += table(["pointer"] + [f"bit {bit}" for bit in range(width)], bit_rows)
if notes:
    lines += ["", "The report gave these faults:", ""]
    lines += [f"- {note}" for note in notes]
lines.append("")

with open(args.out, "w") as out:
    out.write("\n".join(lines))
print(f"gray_doc: worst arrival {worst_arrival:.1f} ps, worst spread {worst_spread:.1f} ps, wrote {args.out}")

#!/usr/bin/env python3
"""Four-state reset check of ll_port"""

import argparse
import os
import re
import subprocess
import sys


def stop(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="what is simulated, such as rtl or netlist")
parser.add_argument("--work", required=True, help="folder for the simulation's files")
parser.add_argument("--bench", default="tests/xcheck_tb.sv")
parser.add_argument("--simulator", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("files", nargs="+", help="design, cell and macro files")
args = parser.parse_args()

for path in args.files + [args.bench]:
    if not os.path.isfile(path):
        stop(f"missing {path}")
os.makedirs(args.work, exist_ok=True)

# list the sources, the bench last
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as out:
    for path in args.files + [args.bench]:
        out.write(os.path.abspath(path) + "\n")
print(f"xcheck: {args.label}, {len(args.files)} files, seed {args.seed}")

# run the bench in four states
log = os.path.join(args.work, "simulation.log")
print(f"xcheck: simulating with {args.simulator}")
with open(log, "w") as out:
    result = subprocess.run([args.simulator, file_list, "xcheck_tb", str(args.seed)], stdout=out, stderr=subprocess.STDOUT)
lines = open(log).read().splitlines()
for line in lines:
    if line.startswith("xcheck:"):
        print(line)

# judge by the bench's own verdict and the simulator's exit
unknown = [line for line in lines if re.match(r"xcheck: \S+ +unknown (in \d+ of|outside|with) ", line)]
known = [line for line in lines if re.match(r"xcheck: \S+ +known$", line)]
clean = any(line.startswith("xcheck: every control output known after reset") for line in lines)
if result.returncode != 0 or not clean or unknown:
    for line in lines[-8:]:
        if not line.startswith("xcheck:"):
            print(f"  {line}")
    stop(f"{args.label}: {len(unknown)} outputs unknown after reset (limit 0), simulator exit {result.returncode}, log {log}")
print(f"xcheck: PASS {args.label}: {len(known)} control outputs known after reset, 0 unknown (limit 0)")

#!/usr/bin/env python3
"""Floorplan and scan check of a placed ll_port."""

import argparse
import glob
import os
import re
import sys

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
LANE_CLOCKS = ["rx_lclk0", "rx_lclk1", "rx_lclk2", "rx_lclk3", "tx_clk"] + ["core_clk"] * 11
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}

failures = []


def check(ok, what):
    print(("pass  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (.*)$", line)
        if match:
            value = match.group(2).strip()
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW" and section is None:
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.split())
            statement = ""
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        where = words.index("PLACED") if "PLACED" in words else words.index("FIXED") if "FIXED" in words else None
        location = (float(words[where + 2]), float(words[where + 3]), words[where + 5]) if where else None
        design["components"][name] = (words[2], location)
    elif section == "PINS":
        if "PLACED" in words or "FIXED" in words:
            where = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design["pins"][name] = (float(words[where + 2]), float(words[where + 3]))
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
        design["blockages"].append(("+ SOFT" in " ".join(words), numbers[:4]))
    elif section == "NETS":
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][name] = pins
    elif section == "SPECIALNETS":
        # Count straps and rails; the fill of via stacks is no wiring.
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", " ".join(words)):
            if int(width) > 0 and shape != "DRCFILL":
                design["special_layers"].add(layer)


def check_outline(design, settings, sizes, floorplan):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    check(abs(ratio - float(settings["aspect_ratio"])) < 0.01 * float(settings["aspect_ratio"]),
          f"outline {width / design['dbu']:.2f} x {height / design['dbu']:.2f} um, ratio {ratio:.3f}, long edges north and south")

    margin = float(settings["core_margin"]) * design["dbu"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, _) in floorplan["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            check(False, f"size of {master} is known")
            return core
        size = sizes[master]
        used += size[0] * size[1] * floorplan["dbu"] ** 2
    utilization = used / core_area
    target = float(settings["utilization"])
    check(abs(utilization - target) < 0.01, f"utilization at the floorplan {100 * utilization:.1f}%, target {100 * target:.0f}%")
    return core


def check_macros(design, settings, sizes, core):
    dbu = design["dbu"]
    found = {macro: [] for macro in MACROS}
    for name, (master, location) in design["components"].items():
        if master in found:
            found[master].append((name, location))
    check(len(found["fakeram_256x128"]) == 1 and len(found["fakeram_256x64"]) == 4 and len(found["fakeregfile_128x64"]) == 4,
          "nine macros: one route table, four replay macros, four ingress register files")
    halo = float(settings["macro_halo"]) * dbu
    strip = float(settings["south_strip_height"]) * dbu
    hard = [box for soft, box in design["blockages"] if not soft]
    soft = [box for soft, box in design["blockages"] if soft]
    for master, entries in found.items():
        width, height = (value * dbu for value in sizes[master])
        for name, location in entries:
            x, y, orient = location
            orientation = DEF_ORIENT.get(orient, orient)
            check(orientation in ("R0", "MY"), f"{name} is R0 or MY ({orientation})")
            if master == "fakeram_256x128":
                # The floorplan moves a macro by up to 14 steps of 0.144 um to clear the supply straps.
                check(orientation == "MY" and 0 <= x - core[0] < 2.1 * dbu and y >= core[1] + strip - 1,
                      f"{name} on the west edge above the south strip, pins east")
            elif master == "fakeregfile_128x64":
                check(abs(y + height - core[3]) < dbu / 2, f"{name} flush with the north edge")
            else:
                check(orientation == "R0" and x + width > core[2] - 2 * width - 20 * dbu and y >= core[1] + strip - 1,
                      f"{name} on the east edge above the south strip, pins west")
            box = (x - halo, y - halo, x + width + halo, y + height + halo)
            check(any(b[0] <= box[0] + 1 and b[1] <= box[1] + 1 and b[2] >= box[2] - 1 and b[3] >= box[3] - 1 for b in hard),
                  f"{name} has a halo of {settings['macro_halo']} um")
            side = (x + width, x + width + 1) if orientation == "MY" else (x - 1, x)
            check(any(b[0] <= side[0] and b[2] >= side[1] and b[1] <= y + 1 and b[3] >= y + height - 1 for b in soft),
                  f"{name} has a soft blockage over its pin channel")


def pin_edge(design, x, y):
    x0, y0, x1, y1 = design["die"]
    distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get)


def check_pins(design, core):
    x0, _, x1, _ = core
    width = x1 - x0
    wrong = []
    for name, (x, y) in design["pins"].items():
        edge = pin_edge(design, x, y)
        lane = re.match(r"(?:rx_lclk|rst_rx|rx|tx)(\d)(?:_|$|\b)", name.replace("rx_lclk", "rx_lclk"))
        if name.startswith(("rx_lclk", "rst_rx", "rx", "tx")) and name not in ("tx_clk", "rst_tx_n") and lane:
            quarter = int(lane.group(1))
            ok = edge == "south" and x0 + quarter * width / 4 <= x <= x0 + (quarter + 1) * width / 4
        elif name in ("tx_clk", "rst_tx_n"):
            ok = edge == "south" and abs(x - (x0 + width / 2)) < width / 16
        elif name.startswith("ig_"):
            ok = edge == "north" and x < x0 + width / 2
        elif name.startswith("eg_"):
            ok = edge == "north" and x > x0 + width / 2
        elif name.startswith(("xb_", "pm_", "cfg_")) or name in ("core_clk", "rst_core_n"):
            ok = edge == "north" and abs(x - (x0 + width / 2)) < width / 8
        elif name.startswith("scan_"):
            ok = edge == "west"
        elif name in ("VDD", "VSS"):
            continue
        else:
            ok = False
        if not ok:
            wrong.append(f"{name} ({edge})")
    check(not wrong, f"{len(design['pins'])} pins on their edges" + (f"; misplaced: {', '.join(wrong[:8])}" if wrong else ""))


def check_chains(design, settings, chains_path):
    masters = {name: master for name, (master, _) in design["components"].items()}
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                drivers.setdefault(net, ("PIN", pin))
            elif pin in ("Y", "QN", "GCLK", "H", "L"):
                drivers[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            owner, pin = drivers.get(net, (None, None))
            if owner == "PIN":
                return pin
            if owner is None or pin not in PASS_THROUGH.values():
                return None
            into = "CLK" if pin == "GCLK" else "A"
            net = net_of.get((owner, into))
        return None

    # Follow a net through buffers and inverter pairs, which repair may share
    # with the functional loads, to the scan inputs that it reaches upright.
    def next_scan_pins(net, inverted=False, depth=0):
        found = []
        for owner, pin in loads.get(net, []) if depth < 16 else []:
            master = masters.get(owner, "")
            if owner == "PIN" and not inverted:
                found.append(("PIN", pin))
            elif pin == "SI" and not inverted:
                found.append((owner, "SI"))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                flips = "INV" in master
                found += next_scan_pins(net_of.get((owner, "Y")), inverted != flips, depth + 1)
        return found

    synchronizers = [pattern.replace("*", ".*").replace("[", r"\[") for pattern in settings["synchronizer_patterns"].split()]
    chains = []
    for chain in range(int(settings["scan_chain_count"])):
        start = next((net for net, pins in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in pins), None)
        cells = []
        net = start
        ending = None
        while net is not None and len(cells) <= len(masters):
            following = [entry for entry in next_scan_pins(net) if entry[1] == "SI" or entry[1].startswith("scan_out")]
            if len(following) != 1:
                ending = following
                break
            owner, pin = following[0]
            if owner == "PIN":
                ending = pin
                break
            cells.append(owner)
            net = net_of.get((owner, "QN"))
        chains.append((chain, cells, ending))

    check(len(chains) == 16 and all(cells for _, cells, _ in chains), f"{len(chains)} chains, each with flip-flops")
    for chain, cells, ending in chains:
        clocks = {clock_of(cell) for cell in cells}
        expected = LANE_CLOCKS[chain]
        synced = [cell for cell in cells if any(re.match(pattern, cell.replace("\\", "")) for pattern in synchronizers)]
        check(ending == f"scan_out[{chain}]" and clocks == {expected} and not synced,
              f"chain {chain}: {len(cells)} flip-flops on {', '.join(sorted(str(c) for c in clocks))}, "
              f"expected {expected}, ends at {ending}" + (f", synchronizers {synced[:3]}" if synced else ""))
    # scan_en must reach every scan flip-flop upright through a buffer tree
    enable = next((net for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins), None)
    widest = 0
    reached = 0
    pending = [(enable, False)] if enable else []
    while pending:
        net, inverted = pending.pop()
        widest = max(widest, len(loads.get(net, [])))
        for owner, pin in loads.get(net, []):
            master = masters.get(owner, "")
            if pin == "SE" and master.startswith("SDFH") and not inverted:
                reached += 1
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                pending.append((net_of.get((owner, "Y")), inverted != ("INV" in master)))
    flops = sum(1 for master in masters.values() if master.startswith("SDFH"))
    check(enable is not None and reached == flops and widest <= 64,
          f"scan_en reaches {reached} of {flops} scan flip-flops through buffers, largest fan-out {widest}")

    if chains_path:
        listed = {}
        for line in open(chains_path):
            chain, _, _, name = line.split()
            listed.setdefault(int(chain), []).append(name)
        check(all(listed.get(chain) == cells for chain, cells, _ in chains), f"chains match their list {chains_path}")


def check_layers(design, settings):
    low, high = settings["signal_layers"].split("-")
    number = lambda layer: int(layer[1:])
    check(number(low) >= 1 and number(high) <= 7, f"signal routing on {settings['signal_layers']}, within M1 to M7")
    supply = sorted(design["special_layers"])
    check(bool(supply) and set(supply) <= {"M1", "M2", "M8", "M9"} and {"M8", "M9"} <= set(supply),
          f"supply wires on {', '.join(supply) or 'nothing'}: rails on M1 and M2, straps on M8 and M9")


def check_flavours(design):
    cells = [master for master, _ in design["components"].values()
             if re.search(r"_ASAP7_75t_(L|R|SL)$", master) and not master.startswith(("TAPCELL", "FILLER"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    check(bool(cells) and share <= 35.0, f"SLVT {slvt} of {len(cells)} cells ({share:.1f}%), at most 35%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan, for its utilization; default: --def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.platform)
    print(f"reading {arguments.placed}")
    design = read_def(arguments.placed)
    floorplan = read_def(arguments.floorplan) if arguments.floorplan else design
    core = check_outline(design, settings, sizes, floorplan)
    check_macros(design, settings, sizes, core)
    check_pins(design, core)
    check_chains(design, settings, arguments.chains)
    check_layers(design, settings)
    check_flavours(design)
    print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    # A check that cannot run fails apart from a check that finds a fault.
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"error: the check could not run: {error}")
        sys.exit(2)

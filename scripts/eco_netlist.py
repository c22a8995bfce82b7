#!/usr/bin/env python3
"""ECO netlist for a functional change

Writes the routed layout's netlist with the new fan-in cones of the named
registers, taken from the netlist of the changed RTL, and with the
registers that only the changed RTL has, as scan flip-flops on the clock
net, enable and chain of a neighbour of the same unit. The router's netlist
update then takes the layout to this netlist and keeps every cell that
still serves.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "fakeregfile")
BUFFERS = ("BUF", "HB")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        first = INSTANCE.search(text, text.index(";") + 1)
        self.head = text[:first.start()]
        self.cells = {}
        self.order = []
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text, first.start()):
            master, name = match.group(1), plain(match.group(2))
            if master in ("module", "endmodule", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            if master not in directions:
                sys.exit(f"eco_netlist: no LEF pins for {master}")
            self.cells[name] = [master, pins]
            self.order.append(name)
        for name, (master, pins) in self.cells.items():
            for pin, connection in pins.items():
                for index, net in enumerate(bits(connection)):
                    if directions[master].get(pin) == "OUTPUT":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))


def bits(connection):
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",")]
    return [connection]


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file of patterns of the registers whose cones change")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plain", action="store_true",
                        help="the base is a netlist without scan: new registers keep the changed netlist's cells")
    parser.add_argument("--chains", help="scan chain list of the layout, rewritten to --chains-out")
    parser.add_argument("--chains-out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    directions = read_directions(args.lef)
    layout = Netlist(args.layout, directions)
    changed = Netlist(args.changed, directions)
    print(f"eco_netlist: layout {len(layout.cells)} cells, changed RTL {len(changed.cells)} cells")

    # registers of the changed RTL that the layout lacks
    new_registers = [name for name in changed.order
                     if is_sequential(changed.cells[name][0]) and name not in layout.cells]
    targets = [name for name in changed.order if is_sequential(changed.cells[name][0])
               and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    gone = [name for name in layout.order if is_sequential(layout.cells[name][0])
            and name not in changed.cells and not layout.cells[name][0].startswith("ICG")]
    unmatched = [pattern for pattern in patterns
                 if not any(fnmatch.fnmatchcase(name, pattern) for name in targets)]
    if unmatched:
        sys.exit(f"eco_netlist: patterns that match no register: {unmatched}")
    missing = [name for name in new_registers if name not in targets]
    if missing:
        sys.exit(f"eco_netlist: new registers outside the patterns: {missing}")
    print(f"eco_netlist: {len(targets)} registers get new cones, {len(new_registers)} are new, {len(gone)} go")

    serial = [0]

    def fresh(kind):
        serial[0] += 1
        return f"{args.prefix}{kind}{serial[0]}"

    added = {}
    copied = {}
    new_wires = []

    # map a net of the changed netlist to one of the layout
    def cone_net(net):
        if net not in changed.driver:
            if net in layout.driver or net in layout.loads:
                return net
            sys.exit(f"eco_netlist: undriven net {net} in the changed netlist")
        name, pin, index = changed.driver[net]
        master, pins = changed.cells[name]
        if is_sequential(master):
            if name in new_registers:
                return added_register_output(name, pin)
            return bits(layout.cells[name][1][pin])[index]
        if name not in copied:
            copied[name] = {}
            new_name = fresh("g")
            new_pins = {}
            for cell_pin, cell_net in pins.items():
                if directions[master].get(cell_pin) == "OUTPUT":
                    out = fresh("n")
                    new_wires.append(out)
                    copied[name][cell_pin] = out
                    new_pins[cell_pin] = out
            for cell_pin, cell_net in pins.items():
                if directions[master].get(cell_pin) != "OUTPUT":
                    new_pins[cell_pin] = cone_net(cell_net)
            added[new_name] = [master, new_pins]
        return copied[name][pin]

    # new registers as scan flip-flops beside a neighbour of their unit
    register_nets = {}

    def added_register_output(name, pin):
        if name not in register_nets:
            out = fresh("q")
            new_wires.append(out)
            register_nets[name] = out
        return register_nets[name]

    def neighbour(name):
        unit = name.split(".")[0]
        clock = changed.cells[name][1]["CLK"]
        for other in sorted(layout.cells):
            master, pins = layout.cells[other]
            if other.startswith(unit + ".") and master.startswith("SDF") and other in changed.cells \
                    and changed.cells[other][1].get("CLK") == clock:
                return other
        sys.exit(f"eco_netlist: no neighbour on {clock} for {name}")

    # follow a scan path from a flip-flop's output through buffers to the next SI
    def next_in_chain(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, load_pin in layout.loads.get(current, []):
                master = layout.cells[load][0]
                if load_pin == "SI":
                    return load, current
                if master.startswith(BUFFERS):
                    stack.extend(n for p, n in layout.cells[load][1].items() if directions[master].get(p) == "OUTPUT")
        return None, None

    # Give each register its own copy of the gate that drives its data pin,
    # so that registers far apart, such as the four transmit lanes, get no
    # long shared net. The rest of the cone is shared.
    data_pin = {}
    for name in targets:
        master, pins = changed.cells[name]
        net = pins["D"]
        driver = changed.driver.get(net)
        if driver is None or is_sequential(changed.cells[driver[0]][0]):
            data_pin[name] = cone_net(net)
            continue
        gate, gate_pin, index = driver
        gate_master, gate_pins = changed.cells[gate]
        own = fresh("g")
        own_pins = {}
        for cell_pin, cell_net in gate_pins.items():
            if directions[gate_master].get(cell_pin) == "OUTPUT":
                own_pins[cell_pin] = fresh("n")
                new_wires.append(own_pins[cell_pin])
            else:
                own_pins[cell_pin] = cone_net(cell_net)
        added[own] = [gate_master, own_pins]
        data_pin[name] = own_pins[gate_pin]

    chain_inserts = []
    chain_ends = {}
    for name in new_registers if args.plain else []:
        master, pins = changed.cells[name]
        own = {pin: (register_nets.get(name) if directions[master].get(pin) == "OUTPUT" else net)
               for pin, net in pins.items()}
        own["D"] = data_pin[name]
        for pin, net in own.items():
            if net is None:
                own[pin] = added_register_output(name, pin)
        added[name] = [master, own]
        print(f"eco_netlist: {name} comes as {master}")
    for name in [] if args.plain else new_registers:
        side = neighbour(name)
        side_pins = layout.cells[side][1]
        out = register_nets.get(name) or added_register_output(name, "QN")
        pins = {"CLK": side_pins["CLK"], "D": data_pin[name], "QN": out, "SE": side_pins["SE"]}
        if side in chain_ends:
            previous, following = chain_ends[side]
            pins["SI"] = added[previous][1]["QN"]
        else:
            following, feed = next_in_chain(side_pins["QN"])
            if following is None:
                sys.exit(f"eco_netlist: no scan path after {side}")
            previous = side
            pins["SI"] = feed
        layout.cells[following][1]["SI"] = out
        added[name] = [args.scan_cell, pins]
        chain_inserts.append((previous, name))
        chain_ends[side] = (name, following)
        print(f"eco_netlist: {name} joins the chain after {previous}, before {following}, on {pins['CLK']}")

    for name in targets:
        if name in layout.cells:
            layout.cells[name][1]["D"] = data_pin[name]

    # In a netlist without scan, drop the gates that nothing reads any more,
    # as the router's update does in the layout.
    swept = 0
    if args.plain:
        cells = dict(layout.cells)
        cells.update(added)
        ports = set(re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", layout.head, re.M))
        outputs = set()
        for high, low, name in ports:
            if high:
                outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                outputs.add(name)
        while True:
            readers = {}
            for cell, (master, pins) in cells.items():
                for pin, connection in pins.items():
                    if directions[master].get(pin) != "OUTPUT":
                        for net in bits(connection):
                            readers[net] = readers.get(net, 0) + 1
            dead = [cell for cell, (master, pins) in cells.items()
                    if not is_sequential(master) and not master.startswith("TAP")
                    and all(net not in outputs and readers.get(net, 0) == 0
                            for pin, connection in pins.items() if directions[master].get(pin) == "OUTPUT"
                            for net in bits(connection))]
            if not dead:
                break
            for cell in dead:
                del cells[cell]
            swept += len(dead)
        layout.order = [name for name in layout.order if name in cells]
        added = {name: value for name, value in added.items() if name in cells}
        print(f"eco_netlist: {swept} gates that nothing reads are dropped")

    # write the netlist
    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][\w]*", name) else f"\\{name} "

    with open(args.out, "w") as out:
        out.write(layout.head)
        for wire in new_wires:
            out.write(f"  wire {wire};\n")
        for name in layout.order + list(added):
            master, pins = layout.cells.get(name) or added[name]
            connections = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
            out.write(f" {master} {escaped(name)} ({connections});\n")
        out.write("endmodule\n")

    # rewrite the chain list with the new flip-flops after their neighbours
    if args.chains:
        lines = open(args.chains).read().splitlines()
        result = []
        for chain_line in lines:
            result.append(chain_line)
            chain, clock, index, cell = chain_line.split()
            inserted = cell.replace("\\", "")
            for previous, name in chain_inserts:
                if inserted == previous:
                    result.append(f"{chain} {clock} {index}+ {name}")
                    inserted = name
        renumbered = []
        counters = {}
        for chain_line in result:
            chain, clock, index, cell = chain_line.split()
            counters[chain] = counters.get(chain, -1) + 1
            renumbered.append(f"{chain} {clock} {counters[chain]} {cell}")
        open(args.chains_out, "w").write("\n".join(renumbered) + "\n")

    with open(args.summary, "w") as summary:
        summary.write(f"registers with new cones\t{len(targets)}\n")
        summary.write(f"new registers\t{len(new_registers)}\n")
        summary.write(f"registers gone\t{len(gone)}\n")
        summary.write(f"gates copied\t{len(copied)}\n")
        summary.write(f"gates dropped\t{swept}\n")
        for name in targets:
            summary.write(f"cone\t{name}\n")
        for name in new_registers:
            summary.write(f"new\t{name}\n")
        for name in gone:
            summary.write(f"gone\t{name}\n")
    print(f"eco_netlist: {len(copied)} gates copied into the cones, netlist {args.out}")
    if gone:
        sys.exit(f"eco_netlist: registers of the layout that the changed RTL lacks: {gone[:5]}")


if __name__ == "__main__":
    main()

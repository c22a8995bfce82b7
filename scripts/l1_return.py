#!/usr/bin/env python3
"""Core cycles from xb_port_ready rising to pm_l1_ack rising, after a core
reset in L1 with pm_l1_req held high.

The way back into L1 crosses from core_clk to tx_clk and back twice. The
flip-flops on it, from the RTL of releases 1.1.2 and 1.2.2 (ECO 2 and ECO 3), with the
FIFO empty and nothing granted, as in L1:

  core edge -1   core_reset falls (the edge before xb_port_ready rises,
                 edge 0)
  crossing 1     u_txfifo.u_wr_reset_sync takes it at tx edge A; its second
                 stage at A+1, writer_ready at A+2, rd_flushing falls at A+3
  crossing 2     u_txfifo.u_rd_flush_sync takes it at core edge B; its second
                 stage at B+1, free_beats reads 32 at B+2, tx_drained at B+3,
                 u_link raises elecidle_req at B+4
  crossing 3     u_txfifo.u_elecidle_sync takes it at tx edge C; its second
                 stage at C+1, idle_state and lane_idle at C+2, elecidle_level
                 and txN_elecidle at C+3
  crossing 4     u_txfifo.u_elecidle_ack_sync takes it at core edge D; its
                 second stage at D+1, ack_level at D+2, pm_l1_ack at D+3

Each first stage takes the change at the first edge of its clock after the
change has reached it. The reach is a window per crossing (flow/l1_return.tcl
measures it on a routed layout at a corner; zero for the RTL alone). The
phase between the two asynchronous clocks is swept in steps of 1 ps over one
tx_clk period. The two clocks keep their phase over the few nanoseconds of
the way back, apart from jitter: crossings 2 to 4 each get a further shift of
-J, 0 or +J against crossing 1.

Writes the record (reStructuredText) and prints one line per level.
"""

import argparse
import itertools
import math
import sys

TX_PERIOD_PS = 1000.0
CROSSINGS = ("reset_to_tx", "flush_to_core", "request_to_tx", "level_to_core")
CORNERS = ("slow", "typical", "fast")


def first_edge(time, period, phase):
    """time of the first edge of a clock (edges at phase + k * period) at or
    after time"""
    k = math.ceil((time - phase) / period - 1e-9)
    return phase + k * period


def count(core_ps, phase, reach):
    """core edges from xb_port_ready rising to pm_l1_ack rising"""
    edge_a = first_edge(-core_ps + reach[0], TX_PERIOD_PS, phase)
    edge_b = first_edge(edge_a + 3 * TX_PERIOD_PS + reach[1], core_ps, 0.0)
    edge_c = first_edge(edge_b + 4 * core_ps + reach[2], TX_PERIOD_PS, phase)
    edge_d = first_edge(edge_c + 3 * TX_PERIOD_PS + reach[3], core_ps, 0.0)
    cycles = edge_d / core_ps
    if abs(cycles - round(cycles)) > 1e-6:
        raise SystemExit("l1_return: a core edge off the grid")
    return round(cycles) + 3


def counts(core_ps, windows, jitter_ps):
    """every count that the windows, any phase and the jitter allow"""
    seen = {}
    ends = [sorted(set(window)) for window in windows]
    shifts = sorted({-jitter_ps, 0.0, jitter_ps})
    for reach in itertools.product(*ends):
        for jitter in itertools.product(shifts, repeat=3):
            shifted = (reach[0], reach[1] + jitter[0], reach[2] + jitter[1], reach[3] + jitter[2])
            for step in range(int(TX_PERIOD_PS)):
                n = count(core_ps, step + 0.5, shifted)
                seen[n] = seen.get(n, 0) + 1
    return seen


def read_windows(path):
    windows = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5 or fields[0] not in CROSSINGS:
                    raise SystemExit(f"l1_return: unparsed line in {path}: {line.rstrip()}")
                try:
                    early, late = float(fields[3]), float(fields[4])
                except ValueError:
                    raise SystemExit(f"l1_return: unparsed line in {path}: {line.rstrip()}")
                if early > late:
                    raise SystemExit(f"l1_return: early end after late end in {path}: {line.rstrip()}")
                windows[fields[0]] = (early, late)
    except OSError as error:
        raise SystemExit(f"l1_return: {error}")
    missing = [name for name in CROSSINGS if name not in windows]
    if missing:
        raise SystemExit(f"l1_return: {path} lacks {', '.join(missing)}")
    return [windows[name] for name in CROSSINGS]


def span(seen):
    low, high = min(seen), max(seen)
    return f"{low}" if low == high else f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, help="NAME:CORE_PERIOD_PS")
    parser.add_argument("--windows", required=True,
                        help="folder of the windows, NAME_CORNER.txt for each level and corner")
    parser.add_argument("--jitter", type=float, default=50.0, help="ps between crossings")
    parser.add_argument("--run", required=True, help="the run whose layouts were read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for spec in args.level:
        parts = spec.split(":")
        if len(parts) != 2:
            raise SystemExit(f"l1_return: bad --level {spec}")
        name, core_ps = parts[0], float(parts[1])
        rtl = counts(core_ps, [(0.0, 0.0)] * 4, 0.0)
        per_corner = {}
        union = {}
        for corner in CORNERS:
            windows = read_windows(f"{args.windows}/{name}_{corner}.txt")
            seen = counts(core_ps, windows, args.jitter)
            per_corner[corner] = (windows, seen)
            for n, k in seen.items():
                union[n] = union.get(n, 0) + k
        rows.append((name, core_ps, rtl, per_corner, union))
        print(f"l1_return: {name} at {core_ps / 1000:.4f} ns: RTL {span(rtl)}, "
              + ", ".join(f"{c} {span(per_corner[c][1])}" for c in CORNERS)
              + f", layout {span(union)}")

    lines = []
    add = lines.append
    add(".. Generated by scripts/l1_return.py (make l1-return); do not edit.")
    add("")
    add("Return to L1 after a core reset")
    add("===============================")
    add("")
    add(f"The count of ``core_clk`` edges from the one at which ``xb_port_ready``")
    add(f"rises to the one at which ``pm_l1_ack`` rises, after a core reset in L1")
    add(f"with ``pm_l1_req`` held high, derived from the flip-flops on the way")
    add(f"back (specification, L1 after a core reset) and from the crossing delays")
    add(f"of {args.run}'s signed-off layouts, read by the static timer at each")
    add(f"corner without derating. The phase between ``core_clk`` and ``tx_clk``")
    add(f"(1 ns) is swept in 1 ps steps over a ``tx_clk`` period, each crossing")
    add(f"reaches its first stage anywhere in its window, and crossings 2 to 4")
    add(f"are shifted by -{args.jitter:.0f}, 0 or +{args.jitter:.0f} ps against the first for")
    add(f"jitter. The RTL row has no crossing delay and no jitter.")
    add("")
    add(".. list-table:: Count per level")
    add("   :header-rows: 1")
    add("")
    add("   * - level")
    add("     - core period")
    add("     - RTL")
    for corner in CORNERS:
        add(f"     - layout, {corner}")
    add("     - layout, all corners")
    for name, core_ps, rtl, per_corner, union in rows:
        add(f"   * - ``{name}``")
        add(f"     - {core_ps / 1000:.4f} ns")
        add(f"     - {span(rtl)}")
        for corner in CORNERS:
            add(f"     - {span(per_corner[corner][1])}")
        add(f"     - {span(union)}")
    add("")
    add(".. list-table:: Crossing windows, ps from the launching edge to the capturing clock's edge (early end to late end)")
    add("   :header-rows: 1")
    add("")
    add("   * - level")
    add("     - corner")
    for crossing in CROSSINGS:
        add(f"     - ``{crossing}``")
    for name, core_ps, rtl, per_corner, union in rows:
        for corner in CORNERS:
            windows, seen = per_corner[corner]
            add(f"   * - ``{name}``")
            add(f"     - {corner}")
            for early, late in windows:
                add(f"     - {early:.1f} to {late:.1f}")
    add("")
    add("Share of the swept cases that gave each count (phase steps, window ends and")
    add("jitter shifts, every case weighted alike, so a share is no probability):")
    add("")
    for name, core_ps, rtl, per_corner, union in rows:
        total = sum(union.values())
        shares = ", ".join(f"{n}: {100.0 * k / total:.1f}%" for n, k in sorted(union.items()))
        rtl_total = sum(rtl.values())
        rtl_shares = ", ".join(f"{n}: {100.0 * k / rtl_total:.1f}%" for n, k in sorted(rtl.items()))
        add(f"- ``{name}``: RTL {rtl_shares}; layout {shares}.")
    add("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

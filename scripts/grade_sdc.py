#!/usr/bin/env python3
"""Functional constraints at another core period"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, required=True, help="core_clk period, ps")
    parser.add_argument("--setup-uncertainty", type=float, required=True, help="ps")
    parser.add_argument("--input-delay", type=float, required=True, help="crossbar input budget, ps")
    parser.add_argument("--output-delay", type=float, required=True, help="crossbar output budget, ps")
    args = parser.parse_args()
    text = open(args.sdc).read()

    # Each edit must match exactly as often as the release's file has the
    # line, so that a changed source file stops the derivation.
    edits = [
        (r"(create_clock -name core_clk -period )943\.3( )", r"\g<1>%.1f\2" % args.period, 1),
        (r"(set_clock_uncertainty -setup )28\.3( \[get_clocks core_clk\])", r"\g<1>%.1f\2" % args.setup_uncertainty, 1),
        (r"(set_input_delay \{\*\}\$outside -max )510\.0( \$core_inputs)", r"\g<1>%.1f\2" % args.input_delay, 1),
        (r"(set_output_delay \{\*\}\$outside -max )470\.0( \$core_outputs)", r"\g<1>%.1f\2" % args.output_delay, 1),
        (r"(set_max_delay )943\.3( -ignore_clock_latency -from \[get_cells u_eb\$lane\.entry\*\] -to \[get_clocks core_clk\])",
         r"\g<1>%.1f\2" % args.period, 1),
    ]
    for pattern, replacement, count in edits:
        text, found = re.subn(pattern, replacement, text)
        if found != count:
            sys.exit("grade_sdc: %d matches of %s in %s, expected %d" % (found, pattern, args.sdc, count))

    # no other mention of the release's core period may stay
    left = [line for line in text.splitlines() if re.search(r"\b943\.3\b", line)]
    if left:
        sys.exit("grade_sdc: the release's core period is still in: %s" % left[0])

    with open(args.out, "w") as handle:
        handle.write("# Derived by scripts/grade_sdc.py from %s: core_clk %.1f ps\n\n" % (args.sdc, args.period))
        handle.write(text)
    print("grade_sdc: %s at core_clk %.1f ps, setup uncertainty %.1f ps, crossbar budgets %.1f/%.1f ps"
          % (args.out, args.period, args.setup_uncertainty, args.input_delay, args.output_delay))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Final netlist with two output flops crossed."""

import argparse
import re
import sys

FLOPS = ["rc_data[47]_reg", "rc_data[31]_reg"]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\%s " % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops", nargs=2, default=FLOPS, help="two flop instances of the output formatter")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # Find the data input of each flop
    spans = []
    for flop in args.flops:
        pattern = re.compile(r"^\s*\w*DF\w+ %s\s*\((?:(?!\);).)*?\.D\((?P<net>[^()]*?)\)" % re.escape(
            verilog_name(flop)), re.M | re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit("rtl_lockstep_broken: no flop %s with a D pin in %s" % (flop, args.netlist))
        spans.append((match.start("net"), match.end("net"), match.group("net")))
        print("rtl_lockstep_broken: %s, D on %s" % (flop, match.group("net").strip()))

    # Swap the two nets
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("rtl_lockstep_broken: wrote %s with the D inputs of %s and %s swapped" % (args.out, *args.flops))


if __name__ == "__main__":
    main()

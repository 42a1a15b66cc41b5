#!/usr/bin/env python3
"""Stitched netlist with a broken chain."""

import argparse
import re
import sys


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\%s " % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 400])
    args = parser.parse_args()

    # Find the two flops in the chain list
    flops = {}
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == str(args.chain) and int(fields[1]) in args.positions:
                flops[int(fields[1])] = fields[2]
    if len(flops) != 2:
        sys.exit("scan_broken: chain %d has no flops at positions %s" % (args.chain, args.positions))
    with open(args.netlist) as handle:
        text = handle.read()

    # Swap their scan inputs
    spans = []
    for position in args.positions:
        pattern = re.compile(r"^\s*SDFH\w+ %s\s*\((?:(?!\);).)*?\.SI\((?P<net>[^()]*?)\)" % re.escape(
            verilog_name(flops[position])), re.M | re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit("scan_broken: no scan input of %s in %s" % (flops[position], args.netlist))
        spans.append((match.start("net"), match.end("net"), match.group("net")))
        print("scan_broken: chain %d position %d, %s, SI on %s" % (args.chain, position, flops[position],
                                                                    match.group("net")))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print("scan_broken: wrote %s with the two scan inputs swapped" % args.out)


if __name__ == "__main__":
    main()

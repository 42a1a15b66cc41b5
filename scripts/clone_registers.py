#!/usr/bin/env python3
"""Register clone plan from placed timing."""

import argparse
import csv
import math
import re
import sys


def read_dump(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                name, master, kind, x, y, slack, inputs = fields[1:8]
                registers[name] = {"master": master, "kind": kind, "x": float(x), "y": float(y),
                                   "slack": float(slack), "inputs": int(inputs), "leaves": []}
            elif fields[0] == "leaf":
                name, kind, leaf, x, y, parity = fields[1:7]
                registers[name]["leaves"].append({"kind": kind, "name": leaf, "x": float(x),
                                                  "y": float(y), "parity": int(parity)})
            else:
                sys.exit("clone_registers: unreadable line in %s: %s" % (path, line.strip()))
    return registers


def centroid(group):
    return (sum(leaf["x"] for leaf in group) / len(group), sum(leaf["y"] for leaf in group) / len(group))


def split_by_location(leaves, groups):
    """Split leaves into the given number of groups of near-equal weight by recursive bisection."""
    if groups == 1:
        return [leaves]
    xs = [leaf["x"] for leaf in leaves]
    ys = [leaf["y"] for leaf in leaves]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(leaves, key=lambda leaf: (leaf[axis], leaf["name"]))
    west_groups = groups // 2
    total = sum(leaf["weight"] for leaf in ordered)
    target = total * west_groups / groups
    running = 0
    cut = 0
    while cut < len(ordered) - 1 and running + ordered[cut]["weight"] <= target:
        running += ordered[cut]["weight"]
        cut += 1
    cut = max(cut, 1)
    return split_by_location(ordered[:cut], west_groups) + \
        split_by_location(ordered[cut:], groups - west_groups)


def plan(registers, limit):
    """Copies of every datapath register, with leaves weighted by the copies of their own register."""
    copies = {name: 1 for name in registers}
    for _ in range(10):
        changed = False
        for name, register in registers.items():
            if register["kind"] != "datapath":
                continue
            for leaf in register["leaves"]:
                owner, _, pin = leaf["name"].rpartition("/")
                leaf["weight"] = copies.get(owner, 1) if pin == "D" else 1
                if leaf["kind"] == "port":
                    leaf["weight"] = 0
            weight = sum(leaf["weight"] for leaf in register["leaves"])
            needed = max(1, math.ceil(weight / limit))
            if needed != copies[name]:
                copies[name] = needed
                changed = True
        if not changed:
            return copies
    sys.exit("clone_registers: clone counts did not settle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--taken", help="file of instance names already in use; clones of a clone are "
                        "then named after the first register, at the next free number")
    args = parser.parse_args()
    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            taken = set(handle.read().split())
        if not taken:
            sys.exit("clone_registers: no instance names in %s" % args.taken)

    def clone_name(name, number):
        if not args.taken:
            return "%s_clone%d" % (name, number)
        base = re.sub(r"_clone\d+$", "", name)
        number = 1
        while "%s_clone%d" % (base, number) in taken:
            number += 1
        taken.add("%s_clone%d" % (base, number))
        return "%s_clone%d" % (base, number)

    registers = read_dump(args.dump)
    copies = plan(registers, args.limit)
    print("clone_registers: %d registers above %d inputs, %d of them reset registers"
          % (len(registers), args.limit, sum(r["kind"] == "reset" for r in registers.values())))

    with open(args.plan, "w") as plan_file, open(args.list, "w", newline="") as list_file:
        writer = csv.writer(list_file)
        writer.writerow(["register", "master", "kind", "slack_ps", "inputs", "copies", "clones",
                         "inputs_per_copy"])
        for name in sorted(registers):
            register = registers[name]
            if register["kind"] != "datapath":
                writer.writerow([name, register["master"], register["kind"], register["slack"],
                                 register["inputs"], 1, "", register["inputs"]])
                continue
            groups = split_by_location(register["leaves"], copies[name])
            while max(sum(leaf["weight"] for leaf in group) for group in groups) > args.limit:
                copies[name] += 1
                groups = split_by_location(register["leaves"], copies[name])

            # Keep the group nearest the original with the original
            centres = [centroid(group) for group in groups]
            home = min(range(len(groups)), key=lambda index: math.hypot(
                centres[index][0] - register["x"], centres[index][1] - register["y"]))

            drivers = []
            clone_number = 0
            for index, group in enumerate(groups):
                if index == home:
                    driver = name
                else:
                    clone_number += 1
                    driver = clone_name(name, clone_number)
                drivers.append(driver)

                # Place a copy halfway between the original and its group
                # At the centre of its loads, a copy's data input wire grew to
                # the whole distance and set the worst path after repair.
                x = (centres[index][0] + register["x"]) / 2
                y = (centres[index][1] + register["y"]) / 2
                plan_file.write("group\t%s\t%d\t%s\t%.0f\t%.0f\n" % (name, index, driver, x, y))
                for leaf in group:
                    plan_file.write("member\t%s\t%d\t%s\t%s\t%d\n"
                                    % (name, index, leaf["kind"], leaf["name"], leaf["parity"]))
            sizes = [sum(leaf["weight"] for leaf in group) for group in groups]
            writer.writerow([name, register["master"], "datapath", register["slack"], register["inputs"],
                             len(groups), " ".join(d for d in drivers if d != name),
                             " ".join(str(size) for size in sizes)])
            print("clone_registers: %s: %d inputs, %d copies of %s inputs, slack %.1f ps"
                  % (name, register["inputs"], len(groups), "/".join(str(s) for s in sizes),
                     register["slack"]))


if __name__ == "__main__":
    main()

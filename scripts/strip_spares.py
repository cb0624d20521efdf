#!/usr/bin/env python3
"""Write a copy of a netlist without its spare cells and their tie nets.

A spare connects to nothing but its group's tie nets, so the copy holds every
other instance and net unchanged. The script stops when a remaining instance
is on a spare's net, or when the netlist holds no spare. The spares that a
roles file names as in use stay in the copy, and every spare left out must
then be on its own group's tie nets alone.
"""
import argparse
import re
import sys

import spare_roles

SPARE = re.compile(r"spare_\d{3}_\w+")
GROUP = re.compile(r"spare_(\d{3})_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", metavar="ROLES", help="roles file of the spares in use, which stay in the copy")
    args = parser.parse_args()

    used = spare_roles.read_used(args.used, "strip_spares") if args.used else {}
    text = open(args.netlist).read()
    statements = text.split(";")
    kept, removed_cells, removed_nets, spare_nets = [], 0, 0, set()
    found, off_ties = set(), []
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and words[0] == "wire" and SPARE.fullmatch(words[-1]):
            spare_nets.add(words[-1])
            removed_nets += 1
            continue
        if len(words) >= 2 and SPARE.fullmatch(words[1]) and "(" in statement:
            if words[1] in used:
                found.add(words[1])
                if words[0] != used[words[1]][0]:
                    sys.exit(f"strip_spares: {words[1]} in use is {words[0]}, not {used[words[1]][0]}")
                kept.append(statement)
                continue
            if args.used:
                ties = {f"spare_{GROUP.match(words[1]).group(1)}_tie_{level}" for level in ("lo", "hi")}
                nets = re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", statement)
                off_ties += [f"{words[1]} on {net}" for net in nets if net and net not in ties]
            removed_cells += 1
            continue
        kept.append(statement)
    if not removed_cells:
        sys.exit(f"strip_spares: no spare cell in {args.netlist}")
    missing = sorted(set(used) - found)
    if missing:
        sys.exit(f"strip_spares: {len(missing)} spares in use are not in {args.netlist}, such as {missing[0]}")
    if off_ties:
        sys.exit(f"strip_spares: {len(off_ties)} pins of spares left out are off their group's tie nets, such as {off_ties[0]}")
    result = ";".join(kept)
    used = [net for net in spare_nets if re.search(rf"\(\s*{net}\s*\)", result)]
    if used:
        sys.exit(f"strip_spares: {len(used)} spare nets reach other instances, such as {sorted(used)[0]}")
    with open(args.out, "w") as file:
        file.write(result)
    print(f"strip_spares: {removed_cells} spare cells and {removed_nets} tie nets left out of {args.out}"
          + (f", {len(found)} spares in use kept" if args.used else ""))


if __name__ == "__main__":
    main()

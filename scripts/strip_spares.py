#!/usr/bin/env python3
"""Write a copy of a netlist without its spare cells and their tie nets.

A spare connects to nothing but its group's tie nets, so the copy holds every
other instance and net unchanged. The script stops when a remaining instance
is on a spare's net, or when the netlist holds no spare.
"""
import argparse
import re
import sys

SPARE = re.compile(r"spare_\d{3}_\w+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = text.split(";")
    kept, removed_cells, removed_nets, spare_nets = [], 0, 0, set()
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and words[0] == "wire" and SPARE.fullmatch(words[-1]):
            spare_nets.add(words[-1])
            removed_nets += 1
            continue
        if len(words) >= 2 and SPARE.fullmatch(words[1]) and "(" in statement:
            removed_cells += 1
            continue
        kept.append(statement)
    if not removed_cells:
        sys.exit(f"strip_spares: no spare cell in {args.netlist}")
    result = ";".join(kept)
    used = [net for net in spare_nets if re.search(rf"\(\s*{net}\s*\)", result)]
    if used:
        sys.exit(f"strip_spares: {len(used)} spare nets reach other instances, such as {sorted(used)[0]}")
    with open(args.out, "w") as file:
        file.write(result)
    print(f"strip_spares: {removed_cells} spare cells and {removed_nets} tie nets left out of {args.out}")


if __name__ == "__main__":
    main()

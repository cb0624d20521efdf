#!/usr/bin/env python3
"""Take the spare flops' clock pins out of a constraint-check report.

The report's block of unclocked register pins is dropped only when it lists the
clock pin of every spare flop in the netlist and nothing else; any other line
is copied unchanged for the flow check to judge. The flops that a roles file
names as in use are design flops, whose clock pins the block must not list.
"""
import argparse
import re
import sys

import spare_roles

HEADER = re.compile(r"Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.")
SPARE_CLOCK = re.compile(r"spare_\d{3}_\w+/CLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", metavar="ROLES", help="roles file of the spares in use, whose clock pins stay in the report")
    args = parser.parse_args()

    flops = set(re.findall(r"^\s*SDFH\w+\s+(spare_\d{3}_\w+)\s*\(", open(args.netlist).read(), re.M))
    if not flops:
        sys.exit(f"spare_setup_filter: no spare flop in {args.netlist}")
    used = set()
    if args.used:
        roles = spare_roles.read_used(args.used, "spare_setup_filter")
        used = {name for name, (master, _) in roles.items() if master.startswith("SDFH")}
        missing = sorted(used - flops)
        if missing:
            sys.exit(f"spare_setup_filter: {len(missing)} flops in use are no spare flop of {args.netlist}, such as {missing[0]}")
        flops -= used
    lines = open(args.report).read().splitlines()
    kept, listed, block = [], None, []
    for line in lines:
        header = HEADER.fullmatch(line.strip())
        if header:
            listed = int(header.group(1))
            continue
        if listed is not None and line.startswith("  ") and len(block) < listed:
            block.append(line.strip())
            continue
        kept.append(line)
    if listed is None:
        sys.exit(f"spare_setup_filter: {args.report} lists no unclocked pin, but the netlist has {len(flops)} spare flops")
    pins = {f"{flop}/CLK" for flop in flops}
    # a flop in use must be clocked, so its pin is never dropped
    unclocked = sorted(pin for pin in block if pin.split("/")[0] in used)
    if unclocked:
        sys.exit(f"spare_setup_filter: {args.report} lists {len(unclocked)} clock pins of spare flops in use as unclocked, "
                 f"such as {unclocked[0]}")
    others = [pin for pin in block if not SPARE_CLOCK.fullmatch(pin) or pin not in pins]
    if len(block) != listed or others or set(block) != pins:
        sys.exit(f"spare_setup_filter: {args.report} lists {listed} unclocked pins ({len(block)} read), "
                 f"{len(others)} not a spare flop's clock, against {len(pins)} spare flops")
    with open(args.out, "w") as file:
        file.write("\n".join(kept) + ("\n" if kept else ""))
    print(f"spare_setup_filter: {listed} spare flop clock pins taken out of {args.report}"
          + (f", {len(used)} flops in use kept" if args.used else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write a copy of a netlist with broken scan chains, and what the shift must report.

Each line of the breaks file is one edit, with positions counted from scan_in,
the first cell of a chain being 1:

    reconnect CHAIN POSITION FROM   SI of the cell takes the output of cell FROM
    swap CHAIN POSITION CHAIN POSITION   the two cells exchange their SI nets
    float CHAIN POSITION            SI of the cell is left open
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import CHAINS, read_chains  # noqa: E402

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()

    def span(self, name):
        head = re.compile(r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(verilog_name(name)) + r"(?![\w$])\s*\(", re.M)
        match = head.search(self.text)
        if not match:
            sys.exit(f"scan_break: {name} is not in the netlist")
        end = self.text.index(");", match.end())
        return match.end(), end

    def pin(self, name, pin):
        start, end = self.span(name)
        match = re.compile(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]*)\s*\)").search(self.text, start, end)
        if not match:
            sys.exit(f"scan_break: {name} has no {pin} pin")
        return match

    def net(self, name, pin):
        return self.pin(name, pin).group(1)

    def connect(self, name, pin, net):
        match = self.pin(name, pin)
        self.text = self.text[:match.start()] + f".{pin}({net})" + self.text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--expect", required=True, help="scan expectations of the intact netlist")
    parser.add_argument("--breaks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="patterns that the shift log must match")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    stages, inversions = {}, {}
    for line in open(args.expect):
        words = line.split()
        if words and not words[0].startswith("#"):
            stages[int(words[0])], inversions[int(words[0])] = int(words[1]), int(words[2])
    netlist = Netlist(args.netlist)

    def cell(chain, position):
        if not 1 <= position <= len(chains[chain]):
            sys.exit(f"scan_break: chain {chain} has no position {position}")
        return chains[chain][position - 1]

    def line_start(chain):
        return f"^chain {chain:2d}: expected {stages[chain]}"

    patterns = {}
    for number, line in enumerate(open(args.breaks), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind, values = words[0], [int(word) for word in words[1:]]
        if kind == "reconnect" and len(values) == 3 and values[2] < values[1]:
            chain, position, source = values
            netlist.connect(cell(chain, position), "SI", netlist.net(cell(chain, source), "QN"))
            found = stages[chain] - (position - source - 1)
            polarity = " inverted" if (inversions[chain] + position - source - 1) % 2 else ""
            patterns[chain] = f"{line_start(chain)}.*, found {found}{polarity}: FAIL"
        elif kind == "swap" and len(values) == 4 and values[0] != values[2]:
            first, second = cell(values[0], values[1]), cell(values[2], values[3])
            first_net, second_net = netlist.net(first, "SI"), netlist.net(second, "SI")
            netlist.connect(first, "SI", second_net)
            netlist.connect(second, "SI", first_net)
            for chain in (values[0], values[2]):
                patterns[chain] = f"{line_start(chain)}.*, found none: FAIL"
        elif kind == "float" and len(values) == 2:
            chain, position = values
            netlist.connect(cell(chain, position), "SI", "")
            patterns[chain] = f"{line_start(chain)}.*, found none: FAIL \\([0-9]+ mismatches, [1-9][0-9]* unknown\\)"
        else:
            sys.exit(f"scan_break: {args.breaks}:{number}: cannot read: {line.strip()}")
    if not patterns:
        sys.exit(f"scan_break: {args.breaks} breaks no chain")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(netlist.text)
    with open(args.report, "w") as out:
        for chain in range(CHAINS):
            out.write(patterns.get(chain, f"{line_start(chain)}.*: pass$") + "\n")
        out.write(f"^scan shift: FAIL, {len(patterns)} of {CHAINS} chains\n")
    print(f"scan_break: chains {' '.join(str(chain) for chain in sorted(patterns))} broken in {args.out}")


if __name__ == "__main__":
    main()

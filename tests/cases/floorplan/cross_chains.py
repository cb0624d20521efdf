#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cross", type=int, nargs=2, default=[13, 14])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # middle flop of each chain
    # Both chains must have the same odd length, so that the crossed pair keeps
    # its lengths whichever way a later stage turned either chain.
    members = {}
    with open(args.chains) as file:
        for line in file:
            words = line.split()
            if len(words) > 3 and words[0] == "chain":
                members[int(words[1])] = words[3:]
    picked = []
    for index in args.cross:
        chain = members.get(index)
        if not chain:
            sys.exit(f"cross chains: no chain {index} in {args.chains}")
        if len(chain) % 2 == 0:
            sys.exit(f"cross chains: chain {index} has {len(chain)} cells, not an odd number")
        picked.append(chain[len(chain) // 2])
    if len(members[args.cross[0]]) != len(members[args.cross[1]]):
        sys.exit(f"cross chains: chains {args.cross[0]} and {args.cross[1]} differ in length")

    # swap the two scan inputs in the nets
    first, second = (f"( {name} SI )" for name in picked)
    swaps = {first: 0, second: 0}
    in_nets = False
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and (first in line or second in line):
                for token in swaps:
                    swaps[token] += line.count(token)
                line = line.replace(first, "\0").replace(second, first).replace("\0", second)
            out.write(line)
            if line.startswith("DESIGN "):
                out.write(f"# chains {args.cross[0]} and {args.cross[1]} crossed by tests/cases/floorplan/cross_chains.py: "
                          f"the SI pins of {picked[0]} and {picked[1]} swap nets\n")
    for token, count in swaps.items():
        if count != 1:
            sys.exit(f"cross chains: {token} found {count} times in the nets of {args.def_file}, not once")
    print(f"cross chains: chains {args.cross[0]} and {args.cross[1]} crossed at {picked[0]} and {picked[1]}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds a LEF abstract's pins to a reference abstract's: the same pins in the
same order, each with the same direction, use and port shapes, supply pins
included. Exit status 1, with one line per difference, where any differs or
either file has no pin.
"""
import argparse
import re
import sys


def pins(path):
    text = open(path).read()
    found = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if not found:
        print(f"compare_lef_pins: no pin in {path}")
        sys.exit(1)
    return [(name, " ".join(body.split())) for name, body in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()
    new, reference = pins(args.lef), pins(args.reference)
    differences = []
    if [name for name, _ in new] != [name for name, _ in reference]:
        differences.append(f"pin names or order differ: {len(new)} pins against {len(reference)}")
    reference_by_name = dict(reference)
    for name, body in new:
        if name in reference_by_name and body != reference_by_name[name]:
            differences.append(f"pin {name} differs")
    for line in differences[:20]:
        print(f"compare_lef_pins: {line}")
    if differences:
        print(f"compare_lef_pins: {len(differences)} differences")
        sys.exit(1)
    print(f"compare_lef_pins: {len(new)} pins equal those of {args.reference}")


if __name__ == "__main__":
    main()

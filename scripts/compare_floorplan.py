#!/usr/bin/env python3
"""Holds a new layout's DEF to a reference DEF on what a drop-in keeps: the die
area, the signal pins (name, direction, layer, shape, place, orientation and
their order, not the name of the net on each), the SRAM macros' places and orientations, and the special wires on
the named supply layers (the M8 and M9 mesh under the subsystem's bumps).

Exit status 1, with one line per difference, where any differs or a section is
missing from either DEF.
"""
import argparse
import re
import sys


class Fault(Exception):
    pass


def sections(text, path):
    found = {}
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise Fault(f"{path}: no {name} section")
        found[name] = match.group(1)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        raise Fault(f"{path}: no DIEAREA")
    found["DIEAREA"] = " ".join(die.group(1).split())
    return found


def pins(block):
    result = []
    for entry in block.split(";\n"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Fault(f"unread pin entry: {entry.strip()[:80]}")
        name = words[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        # the net on a port is renamed when the port gets its buffer, so it is left out
        body = re.sub(r"\+ NET \S+ ", "", " ".join(entry.split()[2:]))
        result.append((name, body))
    return result


def macros(block, pattern):
    result = {}
    for entry in block.split(";\n"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-" and re.fullmatch(pattern, words[2]):
            place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not place:
                raise Fault(f"macro {words[1]} has no place")
            result[words[1].replace("\\", "")] = (words[2], place.group(2), place.group(3), place.group(4))
    return result


def supply_wires(block, layers):
    wires = []
    for net_match in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", block, re.S | re.M):
        net, body = net_match.group(1), net_match.group(2)
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+ \+ SHAPE \S+ [^\n]*?)(?=\n|NEW|;)", body):
            if layer in layers:
                wires.append((net, layer, " ".join(rest.split())))
    return sorted(wires)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="new", required=True, help="the new layout's DEF")
    parser.add_argument("--reference", required=True, help="the reference layout's DEF")
    parser.add_argument("--macros", default=r"fakeram_\S+", help="masters of the macros that keep their places")
    parser.add_argument("--supply-layers", default="M8 M9")
    parser.add_argument("--show", type=int, default=40, help="differences printed at most")
    args = parser.parse_args()
    differences = []
    try:
        new_text, reference_text = open(args.new).read(), open(args.reference).read()
        new, reference = sections(new_text, args.new), sections(reference_text, args.reference)
        if new["DIEAREA"] != reference["DIEAREA"]:
            differences.append(f"die area {new['DIEAREA']} against {reference['DIEAREA']}")
        new_pins, reference_pins = pins(new["PINS"]), pins(reference["PINS"])
        if [name for name, _ in new_pins] != [name for name, _ in reference_pins]:
            differences.append("signal pins differ in name or order")
        reference_by_name = dict(reference_pins)
        for name, body in new_pins:
            if name in reference_by_name and reference_by_name[name] != body:
                differences.append(f"pin {name}: {body} against {reference_by_name[name]}")
        new_macros, reference_macros = macros(new["COMPONENTS"], args.macros), macros(reference["COMPONENTS"], args.macros)
        if not reference_macros:
            raise Fault(f"{args.reference}: no macro of {args.macros}")
        if new_macros != reference_macros:
            for name in sorted(set(new_macros) | set(reference_macros)):
                if new_macros.get(name) != reference_macros.get(name):
                    differences.append(f"macro {name}: {new_macros.get(name)} against {reference_macros.get(name)}")
        layers = args.supply_layers.split()
        new_wires, reference_wires = supply_wires(new["SPECIALNETS"], layers), supply_wires(reference["SPECIALNETS"], layers)
        if not reference_wires:
            raise Fault(f"{args.reference}: no special wire on {args.supply_layers}")
        if new_wires != reference_wires:
            differences.append(f"special wires on {args.supply_layers}: {len(new_wires)} against {len(reference_wires)}, "
                               f"{len(set(new_wires) ^ set(reference_wires))} differ")
    except (Fault, OSError) as fault:
        print(f"compare_floorplan: {fault}")
        sys.exit(1)
    for line in differences[:args.show]:
        print(f"compare_floorplan: {line}")
    if differences:
        print(f"compare_floorplan: {len(differences)} differences")
        sys.exit(1)
    print(f"compare_floorplan: die area, {len(new_pins)} signal pins in order, {len(new_macros)} macros and "
          f"{len(new_wires)} special wires on {args.supply_layers} equal the reference")


if __name__ == "__main__":
    main()

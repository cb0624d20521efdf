#!/usr/bin/env python3
"""Metal and via layers whose shapes differ between two routed DEFs of one die.

A metal-only change may touch only routing layers: those listed are the masks
that a respin of the change needs. Cells are compared as well, and any cell
that is added, removed, moved, flipped or resized is a fault.
"""
import argparse
import collections
import re
import sys


def read(path):
    text = open(path).read()
    cells = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in block.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = (words[2], " ".join(words[3:]))
    nets = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in block.group(1).split(";\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head or "+ ROUTED" not in entry:
            if head:
                nets[head.group(1)] = collections.Counter()
            continue
        shapes = collections.Counter()
        routing = entry.split("+ ROUTED", 1)[1]
        routing = re.split(r"\+ (?:SHAPE|USE|WEIGHT|SOURCE|PROPERTY)\b(?![^\n]*\()", routing)[0]
        for piece in re.split(r"\bNEW\b", routing):
            words = piece.split()
            if words:
                shapes[(words[0], " ".join(words[1:]))] += 1
        nets[head.group(1)] = shapes
    return cells, nets


def layers_of(shape):
    """Mask layers of one routing shape: a wire or patch on its metal, a via on its cut and both metals."""
    layer, rest = shape
    found = set()
    if rest.count("(") > 1 or "RECT" in rest:
        found.add(layer)
    for via in re.findall(r"\b(?:VIA|via)(\d)_?\d", rest):
        low = int(via)
        found |= {f"M{low}", f"V{low}", f"M{low + 1}"}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells_before, nets_before = read(args.before)
    cells_after, nets_after = read(args.after)
    faults = []
    for name in sorted(set(cells_before) | set(cells_after)):
        if cells_before.get(name) != cells_after.get(name):
            faults.append(f"cell {name}: {cells_before.get(name)} became {cells_after.get(name)}")

    touched = collections.Counter()
    changed = []
    for net in sorted(set(nets_before) | set(nets_after)):
        old, new = nets_before.get(net, collections.Counter()), nets_after.get(net, collections.Counter())
        if old == new:
            continue
        changed.append(net)
        for shape in (old - new) + (new - old):
            for layer in layers_of(shape):
                touched[layer] += 1
    if not changed:
        faults.append("no net's routing differs, so the layouts are the same")

    order = lambda layer: (int(layer[1:]), layer[0] == "V")
    lines = [f"nets rerouted: {len(changed)}",
             "layers touched (shapes added or removed): " + ", ".join(f"{layer} {touched[layer]}" for layer in sorted(touched, key=order)),
             "layers untouched: " + ", ".join(layer for layer in [f"M{i}" for i in range(1, 10)] + [f"V{i}" for i in range(1, 9)]
                                              if layer not in touched)]
    lines += [f"FAIL {fault}" for fault in faults[:20]]
    if len(faults) > 20:
        lines.append(f"FAIL and {len(faults) - 20} more")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(f"masks: {line}" for line in lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def read_outline(path):
    outline = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words:
                outline[words[0]] = [float(word) for word in words[1:]]
    try:
        width, height = outline["die"]
        notch_x, notch_y = outline["notch"]
    except (KeyError, ValueError):
        sys.exit(f"abstract: {path} lacks the die or the notch")
    return width, height, notch_x, notch_y


def in_notch(box, notch_x, notch_y):
    x0, y0, x1, y1 = box
    return x1 > notch_x and y1 > notch_y


def inside_notch(box, notch_x, notch_y):
    x0, y0, x1, y1 = box
    return x0 >= notch_x and y0 >= notch_y


def split_macro(lines):
    """Header lines, then the macro's own lines, pins and obstructions."""
    start = next((i for i, line in enumerate(lines) if line.startswith("MACRO ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END ") and i > (start or 0)
                and line.split()[1] == lines[start].split()[1]), None) if start is not None else None
    if start is None or end is None:
        sys.exit("abstract: no MACRO in the written abstract")
    return lines[:start], lines[start:end + 1]


def header_lines(head):
    kept = []
    skipping = None
    for line in head:
        words = line.split()
        if skipping:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        if words[:1] == ["VIA"]:
            skipping = words[1]
            continue
        if words[:1] == ["#"] or line.startswith("#"):
            continue
        kept.append(line)
    while kept and not kept[-1].strip():
        kept.pop()
    return kept


def parse_macro(body):
    """Own statements, pins as lists of lines, and obstruction rectangles by layer."""
    own = []
    pins = []
    obstructions = {}
    index = 1
    while index < len(body) - 1:
        line = body[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            stop = next(i for i in range(index, len(body)) if body[i].split()[:2] == ["END", name])
            pins.append((name, body[index:stop + 1]))
            index = stop + 1
            continue
        if words[:1] == ["OBS"]:
            layer = None
            index += 1
            while body[index].split()[:1] != ["END"]:
                words = body[index].split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                    obstructions.setdefault(layer, [])
                else:
                    match = RECT.match(body[index])
                    if not match or layer is None:
                        sys.exit(f"abstract: unread obstruction line: {body[index].strip()}")
                    obstructions[layer].append(tuple(float(value) for value in match.groups()))
                index += 1
            index += 1
            continue
        if words:
            own.append(line)
        index += 1
    return own, pins, obstructions


def pin_shapes(lines):
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match:
            yield layer, tuple(float(value) for value in match.groups())


def supply_pin(name, lines, layers):
    """The supply pin with its shapes on the given layers alone."""
    kept = []
    shapes = 0
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in layers:
                kept.append(line)
            continue
        if words[:1] == ["VIA"]:
            continue
        if RECT.match(line):
            if layer in layers:
                kept.append(line)
                shapes += 1
            continue
        if words[:1] in (["PORT"], ["END"], ["PIN"], ["USE"], ["DIRECTION"], ["SHAPE"]):
            kept.append(line)
            continue
        sys.exit(f"abstract: unread line in pin {name}: {line.strip()}")
    if not shapes:
        sys.exit(f"abstract: supply pin {name} has no shape on {' '.join(layers)}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--supply-layers", default="M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, notch_x, notch_y = read_outline(args.outline)
    with open(args.raw) as file:
        lines = file.read().splitlines()
    head, body = split_macro(lines)
    own, pins, obstructions = parse_macro(body)
    supply_layers = args.supply_layers.split()

    # pins
    faults = []
    out_pins = []
    for name, pin in pins:
        use = next((line.split()[1] for line in pin if line.split()[:1] == ["USE"]), "SIGNAL")
        if use in ("POWER", "GROUND"):
            pin = supply_pin(name, pin, supply_layers)
        shapes = list(pin_shapes(pin))
        if not shapes:
            faults.append(f"pin {name} has no shape")
        for layer, box in shapes:
            if in_notch(box, notch_x, notch_y):
                faults.append(f"pin {name} on {layer} enters the notch at {box}")
        out_pins.append(pin)

    # obstructions over the L
    # A layer counts as in use when a shape of the block lies outside the
    # notch. The notch's own routing blockages appear as shapes inside it, on
    # every layer up to Pad, and are left out.
    used = [layer for layer, boxes in obstructions.items()
            if any(not inside_notch(box, notch_x, notch_y) for box in boxes)]
    if not used:
        faults.append("no obstruction layer found")
    arms = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]

    if faults:
        for fault in faults:
            print(f"abstract: {fault}", file=sys.stderr)
        sys.exit(1)

    text = ["# generated by scripts/abstract_lef.py from the final database's abstract"]
    text += header_lines(head)
    text.append("")
    text += body[:1]
    text += own
    for pin in out_pins:
        text += pin
    text.append("  OBS")
    for layer in used:
        text.append(f"    LAYER {layer} ;")
        for box in arms:
            text.append("      RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;")
    text.append("  END")
    text += body[-1:]
    text.append("")
    text.append("END LIBRARY")
    with open(args.out, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"abstract: {len(out_pins)} pins, obstructions on {' '.join(used)}")


if __name__ == "__main__":
    main()

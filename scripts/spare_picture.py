#!/usr/bin/env python3
"""Draw the final layout as scripts/picture.py does, with every spare group marked
by a magenta square over its bounding box and each place of a places file by a
black ring of the place radius, as a PNG. The spares that a roles file names
as in use can be marked as well, and the wires of the nets that a pattern
names drawn over the cells."""
import argparse
import re
import sys

import numpy as np

import check_spares
import picture
import spare_roles

SPARE = (255, 0, 255)
OUTLINE = (0, 0, 0)
PLACE = (0, 0, 0)
SMALLEST_MARK = 7
USED = (0, 230, 0)
ROUTE = (0, 0, 0)
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def draw_layout(def_file, lefs, notch, width, out):
    """The layout as picture.py draws it, kept in memory."""
    # picture.py draws and writes in one call, so its writer is swapped for one that keeps the image
    images = []
    writer = picture.write_png
    argv = sys.argv
    picture.write_png = lambda path, image: images.append(image)
    sys.argv = [argv[0], "--def", def_file, "--lefs", lefs, "--notch", str(notch[0]), str(notch[1]), "--width", str(width), "--out", out]
    try:
        picture.main()
    finally:
        picture.write_png = writer
        sys.argv = argv
    return images[0].copy()


def read_routes(def_file, pattern):
    """Wire segments of the nets whose names match, in microns, by net."""
    units, section, name, routes = 1000.0, False, None, {}
    with open(def_file) as lines:
        for line in lines:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                name = name if pattern.search(name) else None
            if name is None:
                continue
            for _, x0, y0, x1, y1 in WIRE.findall(line):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                routes.setdefault(name, []).append(tuple(int(v) / units for v in (x0, y0, x1, y1)))
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, blank-separated")
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--places", help="TSV of place, x_um and y_um, as for check_spares.py")
    parser.add_argument("--place-radius", type=float, default=15.0)
    parser.add_argument("--used", metavar="ROLES", help="roles file of the spares in use, each marked in green")
    parser.add_argument("--routes", metavar="PATTERN", help="regular expression of the nets whose wires are drawn")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    image = draw_layout(args.def_file, args.lefs, args.notch, args.width, args.out)
    height = image.shape[0]
    layout = check_spares.read_def(args.def_file)
    sizes, _, _ = check_spares.read_lefs(args.lefs.split())
    die = layout["die"]
    scale = args.width / (die[2] - die[0])

    # group boxes
    groups = {}
    for name, (master, status, x, y, orient) in layout["components"].items():
        match = check_spares.SPARE_NAME.match(name)
        if not match or status == "UNPLACED":
            continue
        box = check_spares.cell_box(master, x, y, orient, sizes)
        old = groups.get(match.group(1), box)
        groups[match.group(1)] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    if not groups:
        sys.exit(f"spare_picture: no spare group in {args.def_file}")

    for x0, y0, x1, y1 in groups.values():
        column = ((x0 + x1) / 2 - die[0]) * scale
        row = (die[3] - (y0 + y1) / 2) * scale
        half_width = max((x1 - x0) * scale, SMALLEST_MARK) / 2
        half_height = max((y1 - y0) * scale, SMALLEST_MARK) / 2
        c0, c1 = max(int(column - half_width), 0), min(int(column + half_width) + 1, args.width)
        r0, r1 = max(int(row - half_height), 0), min(int(row + half_height) + 1, height)
        image[r0:r1, c0:c1] = OUTLINE
        image[r0 + 1:r1 - 1, c0 + 1:c1 - 1] = SPARE

    # places, as a ring of the radius the spares are counted in
    places = 0
    if args.places:
        rows, columns = np.mgrid[0:height, 0:args.width]
        for place in check_spares.place_rows(args.places):
            x, y = float(place["x_um"]), float(place["y_um"])
            distance = np.hypot(columns - (x - die[0]) * scale, rows - (die[3] - y) * scale)
            image[np.abs(distance - args.place_radius * scale) < 1.2] = PLACE
            image[distance < 2.5] = PLACE
            places += 1

    # wires of the named nets, a pixel wide
    extra = ""
    if args.routes:
        routes = read_routes(args.def_file, re.compile(args.routes))
        wires = sum(len(segments) for segments in routes.values())
        if not wires:
            sys.exit(f"spare_picture: no wire of a net matching {args.routes} in {args.def_file}")
        for segments in routes.values():
            for x0, y0, x1, y1 in segments:
                c0, c1 = sorted(int((x - die[0]) * scale) for x in (x0, x1))
                r0, r1 = sorted(int((die[3] - y) * scale) for y in (y0, y1))
                image[max(r0, 0):min(r1 + 1, height), max(c0, 0):min(c1 + 1, args.width)] = ROUTE
        extra += f", {len(routes)} nets of {wires} wires"

    # spares in use, drawn last so that no wire hides them
    if args.used:
        used = spare_roles.read_used(args.used, "spare_picture")
        missing = sorted(name for name in used if name not in layout["components"])
        if missing:
            sys.exit(f"spare_picture: {len(missing)} spares in use are not in {args.def_file}, such as {missing[0]}")
        for name in used:
            master, _, x, y, orient = layout["components"][name]
            x0, y0, x1, y1 = check_spares.cell_box(master, x, y, orient, sizes)
            column = int(((x0 + x1) / 2 - die[0]) * scale)
            row = int((die[3] - (y0 + y1) / 2) * scale)
            image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = OUTLINE
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = USED
        extra += f", {len(used)} spares in use"

    picture.write_png(args.out, np.clip(image, 0, 255).astype(np.uint8))
    print(f"spare picture: {len(groups)} groups, {places} places{extra}, {args.out}")


if __name__ == "__main__":
    main()

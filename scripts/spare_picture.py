#!/usr/bin/env python3
"""Draw the final layout as scripts/picture.py does, with every spare group marked
by a magenta square over its bounding box and each place of a places file by a
black ring of the place radius, as a PNG."""
import argparse
import sys

import numpy as np

import check_spares
import picture

SPARE = (255, 0, 255)
OUTLINE = (0, 0, 0)
PLACE = (0, 0, 0)
SMALLEST_MARK = 7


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, blank-separated")
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--places", help="TSV of place, x_um and y_um, as for check_spares.py")
    parser.add_argument("--place-radius", type=float, default=15.0)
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

    picture.write_png(args.out, np.clip(image, 0, 255).astype(np.uint8))
    print(f"spare picture: {len(groups)} groups, {places} places, {args.out}")


if __name__ == "__main__":
    main()

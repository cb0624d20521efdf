#!/usr/bin/env python3
"""Draw the placed cells of a DEF, coloured by unit, with macros and pins, as a PNG."""
import argparse
import gzip
import re
import struct
import sys
import zlib

import numpy as np

# unit colours, first match wins
UNITS = [
    ("cluster 0", r"g_cluster\[0\]", (31, 92, 196)),
    ("cluster 1", r"g_cluster\[1\]", (64, 182, 214)),
    ("accumulator and band manager", r"u_spot_accumulator", (236, 128, 28)),
    ("sampler", r"u_spot_sampler", (48, 160, 64)),
    ("stream front", r"u_(pixel_front|flood_skid|spot_skid)", (226, 196, 30)),
    ("apply lane and correction store", r"u_(apply_lane|correction_store|depth_slice)", (170, 60, 170)),
    ("register port", r"u_reg_", (214, 40, 40)),
    ("buffers and clock tree", r".", (150, 150, 150)),
]
PIN_GROUPS = [
    (r"^(flood_|spot_)", (226, 196, 30)),
    (r"^depth_", (170, 60, 170)),
    (r"^reg_", (214, 40, 40)),
    (r"^scan_", (0, 0, 0)),
    (r".", (0, 0, 0)),
]
SKIP = re.compile(r"^(FILLER|TAP|PHY_)")
OUTSIDE = (40, 40, 40)
MACRO = (90, 90, 90)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, blank-separated")
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lefs.split())
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    area = np.zeros((len(UNITS), height, args.width))

    # cells by unit, as area per pixel
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    macros = []
    placed = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        name = name.replace("\\", "")
        if SKIP.match(name):
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0, y0 = int(x) / units - die[0], int(y) / units - die[1]
        if master.startswith("fakeram"):
            macros.append((x0, y0, width, tall))
            continue
        unit = next(i for i, pattern in enumerate(patterns) if pattern.match(name))
        column = min(int(x0 * scale), args.width - 1)
        row = min(int((die[3] - die[1] - y0 - tall / 2) * scale), height - 1)
        area[unit, row, column] += width * tall
        placed += 1
    if placed == 0:
        sys.exit(f"picture: no placed cell in {args.def_file}")

    # spread each cell over its neighbourhood, since a cell is smaller than a pixel
    radius = 2
    padded = np.pad(area, ((0, 0), (radius, radius), (radius, radius)))
    area = sum(padded[:, dy:dy + height, dx:dx + args.width]
               for dy in range(2 * radius + 1) for dx in range(2 * radius + 1)) / (2 * radius + 1) ** 2

    # colour of each pixel: units mixed by area, white where empty
    colours = np.array([colour for _, _, colour in UNITS], dtype=float)
    total = area.sum(axis=0)
    pixel_area = (1 / scale) ** 2
    coverage = np.clip(total / (0.6 * pixel_area), 0, 1)[..., None]
    mix = np.einsum("uhw,uc->hwc", area, colours) / np.maximum(total, 1e-12)[..., None]
    image = coverage * mix + (1 - coverage) * 255

    # outside the L
    notch_column = int(round((args.notch[0] - die[0]) * scale))
    notch_row = int(round((die[3] - args.notch[1]) * scale))
    image[:notch_row, notch_column:] = OUTSIDE

    # macros
    for x0, y0, width, tall in macros:
        c0, c1 = int(x0 * scale), int((x0 + width) * scale)
        r0, r1 = int((die[3] - die[1] - y0 - tall) * scale), int((die[3] - die[1] - y0) * scale)
        image[r0:r1, c0:c1] = MACRO
        image[r0:r1, [c0, c1 - 1]] = 30
        image[[r0, r1 - 1], c0:c1] = 30

    # pins
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in pins.split(";\n"):
        name = re.search(r"- (\S+)", entry)
        where = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", entry)
        if not name or not where or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        colour = next(c for pattern, c in PIN_GROUPS if re.match(pattern, name.group(1)))
        column = min(max(int((int(where.group(1)) / units - die[0]) * scale), 0), args.width - 1)
        row = min(max(int((die[3] - int(where.group(2)) / units) * scale), 0), height - 1)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = colour

    write_png(args.out, np.clip(image, 0, 255).astype(np.uint8))
    print(f"picture: {placed} cells, {len(macros)} macros, {args.width} x {height} px, {args.out}")


if __name__ == "__main__":
    main()

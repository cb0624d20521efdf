#!/usr/bin/env python3
"""Plan the spare-cell groups of release 1.2 on release 1.1's final DEF, and of
release 2.0 on its DEF after the clock tree.

Groups stand on a grid over the standard-cell area. A grid point with no placed
cell within reach is dropped, and a group is added wherever a cell is still out
of reach. Each place that release 1.3 changes then gets groups of its own until
the spares within reach of it hold the required count of each master, and at
least two beyond the grid. Every spare goes into the filler space nearest to
its group's point, so no start cell moves. With --space sites, for a layout
that has no fillers yet, the free sites of the rows take the filler space's
place, and --place-at puts a place of the needs at the centre of the cells of
an instance of the new layout.
"""
import argparse
import csv
import gzip
import re
import sys

import numpy as np

SITE = 54
ROW = 270
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FILLER = re.compile(r"^FILLER")

# group members, widest first, with the tie net of their inputs
GROUP = [
    ("flop0", "SDFHx1_ASAP7_75t_R", "lo"),
    ("flop1", "SDFHx1_ASAP7_75t_R", "lo"),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", "lo"),
    ("aoi22", "AOI22x1_ASAP7_75t_R", "hi"),
    ("oai22", "OAI22x1_ASAP7_75t_R", "hi"),
    ("buffer", "BUFx4_ASAP7_75t_R", "lo"),
    ("nand2_0", "NAND2x1_ASAP7_75t_R", "hi"),
    ("nand2_1", "NAND2x1_ASAP7_75t_R", "hi"),
    ("nor2_0", "NOR2x1_ASAP7_75t_R", "hi"),
    ("nor2_1", "NOR2x1_ASAP7_75t_R", "hi"),
    ("hold0", "BUFx2_ASAP7_75t_R", "lo"),
    ("hold1", "BUFx2_ASAP7_75t_R", "lo"),
    ("inv0", "INVx1_ASAP7_75t_R", "lo"),
    ("inv1", "INVx1_ASAP7_75t_R", "lo"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "-"),
    ("tielo", "TIELOx1_ASAP7_75t_R", "-"),
]

# Groups beside a place that release 1.3 changes hold more gates, in about the
# proportion of its needs there, which are mostly NAND2, NOR2 and OAI22.
def numbered(role, master, tie, count):
    return [(f"{role}_{index}", master, tie) for index in range(count)]


PLACE_GROUP = (GROUP[:2] + GROUP[2:3] + numbered("aoi22", "AOI22x1_ASAP7_75t_R", "hi", 4)
               + numbered("oai22", "OAI22x1_ASAP7_75t_R", "hi", 6) + GROUP[5:6]
               + numbered("nand2", "NAND2x1_ASAP7_75t_R", "hi", 8) + numbered("nor2", "NOR2x1_ASAP7_75t_R", "hi", 6)
               + GROUP[10:12] + numbered("inv", "INVx1_ASAP7_75t_R", "lo", 6) + GROUP[14:])

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def read_def(path):
    rows = {}
    cells = []
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or units.group(1) != "1000":
        sys.exit(f"spare_plan: {path} is not in 1000 units a micron")
    for orient, y in ((m.group(2), int(m.group(1))) for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+)", text, re.M)):
        rows[y] = orient
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, _, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if not rows or not cells:
        sys.exit(f"spare_plan: no row or placed cell in {path}")
    return rows, cells


def free_sites(path, cells, sizes):
    """Spans of each row that no placed cell covers, as filler spans."""
    text = open(path).read()
    rows = {}
    for x, y, count, step in ((int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
                              for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)):
        if step != SITE:
            sys.exit(f"spare_plan: a row of {path} steps {step}, not {SITE}")
        rows.setdefault(y, []).append([x, x + count * SITE])
    taken = {}
    for _, master, x, y, _ in cells:
        width, height = sizes[master]
        for row_y in range(y - (y % ROW), y + height, ROW):
            if row_y + ROW > y and row_y < y + height:
                taken.setdefault(row_y, []).append((x, x + width))
    spans = []
    for y, segments in rows.items():
        blocks = sorted(taken.get(y, []))
        for start, end in sorted(segments):
            cursor = start
            for left, right in blocks:
                if right <= cursor or left >= end:
                    continue
                if left > cursor:
                    spans.append((None, None, cursor, y, left - cursor))
                cursor = max(cursor, right)
            if cursor < end:
                spans.append((None, None, cursor, y, end - cursor))
    return spans


class FreeSpace:
    """Filler spans of each row, merged, as the space that spares may take."""

    def __init__(self, fillers, sizes):
        spans = {}
        for item in fillers:
            if item[0] is None:
                _, _, x, y, width = item
            else:
                _, master, x, y, _ = item
                width = sizes[master][0]
            spans.setdefault(y, []).append((x, x + width))
        self.runs = {}
        for y, items in spans.items():
            items.sort()
            merged = [list(items[0])]
            for start, end in items[1:]:
                if start == merged[-1][1]:
                    merged[-1][1] = end
                else:
                    merged.append([start, end])
            self.runs[y] = merged
        self.ys = np.array(sorted(self.runs))

    def take(self, width, x, y, search=12000):
        best = None
        near = self.ys[np.abs(self.ys + ROW // 2 - y) <= search]
        for row_y in near[np.argsort(np.abs(near + ROW // 2 - y), kind="stable")]:
            row_y = int(row_y)
            dy = abs(row_y + ROW // 2 - y)
            if best and dy >= best[0]:
                break
            for index, (start, end) in enumerate(self.runs[row_y]):
                if end - start < width:
                    continue
                left = min(max(x - width // 2, start), end - width)
                left = start + ((left - start) // SITE) * SITE
                cost = abs(left + width // 2 - x) + dy
                if not best or cost < best[0]:
                    best = (cost, row_y, index, left)
        if not best:
            return None
        _, row_y, index, left = best
        start, end = self.runs[row_y][index]
        pieces = [piece for piece in ([start, left], [left + width, end]) if piece[1] > piece[0]]
        self.runs[row_y][index:index + 1] = pieces
        return left, row_y


def place_group(space, sizes, rows, number, x, y, kind, mix=GROUP):
    members = []
    for role, master, tie in mix:
        spot = space.take(sizes[master][0], x, y)
        if spot is None:
            sys.exit(f"spare_plan: no free space left for spare_{number:03d}_{role}")
        members.append((f"spare_{number:03d}_{role}", master, spot[0], spot[1], rows[spot[1]], tie, kind, number))
    return members


def group_centre(members, sizes):
    left = min(m[2] for m in members)
    right = max(m[2] + sizes[m[1]][0] for m in members)
    bottom = min(m[3] for m in members)
    top = max(m[3] + ROW for m in members)
    return ((left + right) / 2, (bottom + top) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, blank-separated")
    parser.add_argument("--needs", required=True, help="places and required spares (TSV)")
    parser.add_argument("--pitch", type=float, default=23.0, help="spacing of the grid's points along a line, um")
    parser.add_argument("--keep", type=float, default=8.0, help="a grid point with no cell this near is dropped, um")
    parser.add_argument("--reach", type=float, default=15.0, help="um")
    parser.add_argument("--extra", type=int, default=2, help="groups beyond the grid at each place")
    parser.add_argument("--space", choices=("fillers", "sites"), default="fillers",
                        help="where spares go: filler space, or free sites where there are no fillers yet")
    parser.add_argument("--place-at", action="append", default=[], metavar="PLACE=INSTANCE",
                        help="the place of the needs stands at the centre of the cells under this instance")
    parser.add_argument("--places-out", help="the needs as planned, with the places that --place-at set (TSV)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs.split())
    rows, cells = read_def(args.def_file)
    unknown = sorted({c[1] for c in cells if c[1] not in sizes})
    if unknown:
        sys.exit(f"spare_plan: no LEF size for {', '.join(unknown[:5])}")
    fillers = [c for c in cells if FILLER.match(c[1])] if args.space == "fillers" else free_sites(args.def_file, cells, sizes)
    logic = [c for c in cells if not SKIP.match(c[1]) and sizes[c[1]][1] == ROW]
    if not fillers or not logic:
        sys.exit(f"spare_plan: no {'filler' if args.space == 'fillers' else 'free site'} or no standard cell in the DEF")
    centres = np.array([(x + sizes[m][0] / 2, y + ROW / 2) for _, m, x, y, _ in logic])
    reach = args.reach * 1000
    space = FreeSpace(fillers, sizes)

    # grid
    pitch = args.pitch * 1000
    row_ys = sorted(rows)
    core_x0 = min(c[0] for c in centres)
    core_x1 = max(c[0] for c in centres)
    core_y0, core_y1 = row_ys[0], row_ys[-1] + ROW
    plan = []
    groups = []
    row_pitch = pitch * np.sqrt(3) / 2
    for line, y in enumerate(np.arange(core_y0 + row_pitch / 2, core_y1, row_pitch)):
        for x in np.arange(core_x0 + pitch / (2 if line % 2 else 4), core_x1, pitch):
            if np.min(np.hypot(centres[:, 0] - x, centres[:, 1] - y)) > args.keep * 1000:
                continue
            members = place_group(space, sizes, rows, len(groups), int(x), int(y), "grid")
            groups.append(group_centre(members, sizes))
            plan += members
    grid_count = len(groups)

    # cells still out of reach
    while True:
        points = np.array(groups)
        distance = np.min(np.hypot(centres[:, None, 0] - points[None, :, 0], centres[:, None, 1] - points[None, :, 1]), axis=1)
        outside = np.flatnonzero(distance > reach - 500)
        if len(outside) == 0:
            break
        x, y = centres[outside[0]]
        members = place_group(space, sizes, rows, len(groups), int(x), int(y), "reach")
        groups.append(group_centre(members, sizes))
        plan += members
    reach_count = len(groups) - grid_count

    # places of release 1.3's change
    with open(args.needs) as file:
        needs = [row for row in csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t")]
    if not needs:
        sys.exit(f"spare_plan: no place in {args.needs}")
    for item in args.place_at:
        place, _, prefix = item.partition("=")
        members = [c for c in logic if c[0].startswith(prefix + ".")]
        matching = [need for need in needs if need["place"] == place]
        if not members or len(matching) != 1:
            sys.exit(f"spare_plan: --place-at {item}: {len(members)} cells, {len(matching)} places")
        matching[0]["x_um"] = f"{np.mean([c[2] + sizes[c[1]][0] / 2 for c in members]) / 1000:.3f}"
        matching[0]["y_um"] = f"{np.mean([c[3] + ROW / 2 for c in members]) / 1000:.3f}"
    if args.places_out:
        with open(args.places_out, "w") as file:
            file.write("# generated by scripts/spare_plan.py: the places of the needs as planned\n")
            writer = csv.DictWriter(file, fieldnames=list(needs[0].keys()), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(needs)
    offsets = [(0, 0), (6000, 0), (-6000, 0), (0, 6000), (0, -6000), (6000, 6000), (-6000, -6000), (6000, -6000), (-6000, 6000),
               (10000, 0), (-10000, 0), (0, 10000), (0, -10000)]
    summary = []
    for need in needs:
        name = need["place"]
        px, py = float(need["x_um"]) * 1000, float(need["y_um"]) * 1000
        required = {key: int(value) for key, value in need.items() if key.endswith("_ASAP7_75t_R")}
        added = 0
        while True:
            near = {}
            for member in plan:
                cx = member[2] + sizes[member[1]][0] / 2
                cy = member[3] + ROW / 2
                if np.hypot(cx - px, cy - py) <= reach - 500:
                    near[member[1]] = near.get(member[1], 0) + 1
            short = {master: count for master, count in required.items() if near.get(master, 0) < count}
            if added >= args.extra and not short:
                break
            if added >= len(offsets):
                sys.exit(f"spare_plan: {name} still short of {short} after {added} groups")
            dx, dy = offsets[added]
            members = place_group(space, sizes, rows, len(groups), int(px + dx), int(py + dy), name, PLACE_GROUP)
            groups.append(group_centre(members, sizes))
            plan += members
            added += 1
        summary.append((name, added, near))

    with open(args.out, "w") as file:
        file.write("# generated by scripts/spare_plan.py\n")
        file.write("instance\tmaster\tx\ty\torient\ttie\tkind\tgroup\n")
        for name, master, x, y, orient, tie, kind, number in plan:
            file.write(f"{name}\t{master}\t{x}\t{y}\t{orient}\t{tie}\t{kind}\t{number:03d}\n")

    print(f"spare plan: {len(groups)} groups ({grid_count} on the {args.pitch:g} um grid, {reach_count} for reach, "
          f"{len(groups) - grid_count - reach_count} at places), {len(plan)} cells")
    for name, added, near in summary:
        print(f"spare plan: {name}: {added} groups added; within {args.reach:g} um: "
              + ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(near.items())))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Places the window clips of sampled DRC runs on the die's window grid, and
reports the windows judged by each run and by all of them together.

Exit status 1 on a folder without clips, an unreadable clip, or a clip that
fits no window, or several windows that hold layout.
"""
import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

# windows split the die evenly, ceil(size / 10 um) to a side; a clip holds
# every shape touching its window grown by the margin, kept whole
WINDOW_UM = 10.0
MARGIN_UM = 0.6

# each clip also holds a copy of the tap cell nearest its window, which may lie
# well outside it, so the shapes of one tap footprint are let off the test
TAP_UM = (0.3, 0.5)
TAP_SHAPES = 200
TAP_CELLS = "TAPCELL*"
DRAWN = 0
NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")


class Unplaced(Exception):
    pass


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round(die.width() / WINDOW_UM, 6))
        self.rows = math.ceil(round(die.height() / WINDOW_UM, 6))
        self.xs = np.linspace(die.left, die.right, self.columns + 1)
        self.ys = np.linspace(die.bottom, die.top, self.rows + 1)

    @property
    def total(self):
        return self.columns * self.rows

    def window(self, column, row):
        return db.DBox(self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def zone(self, column, row, dbu):
        return self.window(column, row).enlarged(MARGIN_UM).to_itype(dbu)

    def spans(self, boxes, dbu):
        """first and last column and row whose zone each box touches"""
        lefts = np.array([self.zone(i, 0, dbu).left for i in range(self.columns)])
        rights = np.array([self.zone(i, 0, dbu).right for i in range(self.columns)])
        bottoms = np.array([self.zone(0, j, dbu).bottom for j in range(self.rows)])
        tops = np.array([self.zone(0, j, dbu).top for j in range(self.rows)])
        first_column = np.searchsorted(rights, boxes[:, 0], side="left")
        last_column = np.searchsorted(lefts, boxes[:, 2], side="right") - 1
        first_row = np.searchsorted(tops, boxes[:, 1], side="left")
        last_row = np.searchsorted(bottoms, boxes[:, 3], side="right") - 1
        return first_column, last_column, first_row, last_row


class Clip:
    def __init__(self, path):
        self.path = path
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            raise Unplaced(f"{path}: unreadable ({error})")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unplaced(f"{path}: {len(tops)} top cells, one expected")
        self.dbu = layout.dbu
        self.die = tops[0].dbbox()
        if tops[0].child_cells():
            raise Unplaced(f"{path}: cell {tops[0].name} has child cells, a flat clip expected")
        corners, layers = [], []
        for index in layout.layer_indexes():
            before = len(corners)
            for shape in tops[0].shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
                box = shape.bbox()
                corners += (box.left, box.bottom, box.right, box.top)
            layers += [layout.get_info(index).layer] * ((len(corners) - before) // 4)
        if not corners:
            raise Unplaced(f"{path}: no shapes")
        self.boxes = np.array(corners, dtype=np.int64).reshape(-1, 4)
        self.layers = np.array(layers)
        self._keys = None

    @property
    def keys(self):
        if self._keys is None:
            self._keys = set(zip(self.layers.tolist(), map(tuple, self.boxes.tolist())))
        return self._keys

    def fits(self, grid):
        """windows whose zone every shape touches, but for one tap footprint"""
        first_column, last_column, first_row, last_row = grid.spans(self.boxes, self.dbu)
        inside = (first_column <= last_column) & (first_row <= last_row)
        touched = np.zeros((grid.columns + 1, grid.rows + 1), dtype=np.int64)
        np.add.at(touched, (first_column[inside], first_row[inside]), 1)
        np.add.at(touched, (last_column[inside] + 1, first_row[inside]), -1)
        np.add.at(touched, (first_column[inside], last_row[inside] + 1), -1)
        np.add.at(touched, (last_column[inside] + 1, last_row[inside] + 1), 1)
        touched = touched.cumsum(0).cumsum(1)[:grid.columns, :grid.rows]
        width, height = (round(size / self.dbu) for size in TAP_UM)
        found = []
        for column, row in zip(*np.nonzero(touched >= len(self.boxes) - TAP_SHAPES)):
            apart = ~((first_column <= column) & (column <= last_column) & (first_row <= row) & (row <= last_row))
            if apart.any():
                rest = self.boxes[apart]
                if rest[:, 2].max() - rest[:, 0].min() > width or rest[:, 3].max() - rest[:, 1].min() > height:
                    continue
            found.append((int(column), int(row)))
        return found

    def bare(self, grid):
        """true when every shape but the tap is larger than a window"""
        wide = self.boxes[:, 2] - self.boxes[:, 0] > (grid.xs[1] - grid.xs[0]) / self.dbu
        tall = self.boxes[:, 3] - self.boxes[:, 1] > (grid.ys[1] - grid.ys[0]) / self.dbu
        width, height = (round(size / self.dbu) for size in TAP_UM)
        rest = self.boxes[~(wide & tall)]
        return len(rest) == 0 or (rest[:, 2].max() - rest[:, 0].min() <= width and rest[:, 3].max() - rest[:, 1].min() <= height)


class Judged:
    """the layout that a run judged, to settle clips that fit several windows"""

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cells()[0]
        search = self.top.begin_instances_rec()
        search.targets = TAP_CELLS
        self.taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]

    def shapes(self, cell, index, trans=None, zone=None):
        found = cell.begin_shapes_rec_touching(index, zone) if zone else cell.begin_shapes_rec(index)
        found.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        while not found.at_end():
            box = found.shape().bbox().transformed(found.trans())
            if trans:
                box = box.transformed(trans)
            yield box.left, box.bottom, box.right, box.top
            found.next()

    def matches(self, clip, grid, column, row):
        """the window's own shapes and its nearest tap are all in the clip"""
        zone = grid.zone(column, row, self.layout.dbu)
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.datatype != DRAWN:
                continue
            if any((info.layer, box) not in clip.keys for box in self.shapes(self.top, index, zone=zone)):
                return False
        if self.taps:
            centre = zone.center().to_v()
            tap, place = min(self.taps, key=lambda tap: (tap[1].disp - centre).length())
            for index in self.layout.layer_indexes():
                info = self.layout.get_info(index)
                if info.datatype == DRAWN and any((info.layer, box) not in clip.keys for box in self.shapes(tap, index, trans=place)):
                    return False
        return True


def digest(path, cache={}):
    if path not in cache:
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                sha.update(block)
        cache[path] = sha.hexdigest()
    return cache[path]


def run_folders(path):
    """(run folder, drc folder) for a run's out folder or its drc folder"""
    path = os.path.abspath(path)
    if os.path.isdir(os.path.join(path, "drc")):
        return path, os.path.join(path, "drc")
    return os.path.dirname(path), path


def drc_report(run):
    try:
        with open(os.path.join(run, "report.json")) as handle:
            report = json.load(handle)
        return report, report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        raise Unplaced(f"{run}: no drc check in report.json ({error.__class__.__name__})")


def judged_layout(report, root, layouts, cache={}):
    """the layout of the run, by the hash it recorded"""
    recorded = {path: sha for path, sha in report.get("inputs", {}).items() if path.endswith(".gds")}
    candidates = [os.path.join(root, path) for path in recorded] + layouts
    for path in candidates:
        if os.path.isfile(path) and digest(path) in recorded.values():
            if path not in cache:
                cache[path] = Judged(path)
            return cache[path]
    return None


def markers(drc_folder, check):
    judged_rules = {item["name"].split("/", 1)[1] for item in check.get("items", []) if item["name"].startswith("rule/")}
    by_rule = collections.Counter()
    path = os.path.join(drc_folder, "violations.txt")
    if not os.path.isfile(path):
        raise Unplaced(f"{drc_folder}: no violations.txt")
    with open(path) as handle:
        for line in handle:
            if line.strip():
                by_rule[line.split()[0]] += 1
    judged = {rule: count for rule, count in by_rule.items() if rule in judged_rules}
    stock = {rule: count for rule, count in by_rule.items() if rule not in judged_rules}
    return judged, stock


def study(path, root, layouts, strict):
    run, drc_folder = run_folders(path)
    names = sorted((name for name in os.listdir(drc_folder) if re.fullmatch(r"window\d+\.gds", name)),
                   key=lambda name: int(re.findall(r"\d+", name)[0]))
    if not names:
        raise Unplaced(f"{drc_folder}: no window clips")
    report, check = drc_report(run)

    note = next((NOTE.search(text) for text in check.get("notes", []) if NOTE.search(text)), None)
    ran, total = (int(note.group(1)), int(note.group(2))) if note else (len(names), None)
    if ran != len(names):
        raise Unplaced(f"{drc_folder}: {len(names)} clips, but the check ran {ran} windows")

    placed, undetermined, problems, grid = {}, [], [], None
    for name in names:
        try:
            clip = Clip(os.path.join(drc_folder, name))
        except Unplaced as error:
            problems.append(str(error))
            continue
        if grid is None:
            grid = Grid(clip.die)
            if total is not None and grid.total != total:
                raise Unplaced(f"{drc_folder}: a {grid.columns} x {grid.rows} grid, but the check counts {total} windows")
        elif clip.die != grid.die:
            problems.append(f"{drc_folder}/{name}: die {clip.die}, not {grid.die}")
            continue

        fits = clip.fits(grid)
        how = "shapes"
        if len(fits) > 1:
            layout = judged_layout(report, root, layouts)
            if layout is None:
                problems.append(f"{drc_folder}/{name}: fits {len(fits)} windows, and the judged layout is not at hand to settle it")
                continue
            fits = [window for window in fits if layout.matches(clip, grid, *window)]
            how = "layout"
        if len(fits) == 1:
            placed[name] = (fits[0], how)
        elif not fits:
            problems.append(f"{drc_folder}/{name}: fits no window")
        elif clip.bare(grid) and not strict:
            undetermined.append((name, fits))
        else:
            problems.append(f"{drc_folder}/{name}: fits {len(fits)} windows: {' '.join(label(window) for window in fits)}")

    windows = collections.Counter(window for window, _ in placed.values())
    doubles = [label(window) for window, count in windows.items() if count > 1]
    if doubles:
        problems.append(f"{drc_folder}: windows placed twice: {' '.join(doubles)}")
    judged, stock = markers(drc_folder, check)
    figures = check.get("figures", {})
    die = [grid.die.left, grid.die.bottom, grid.die.right, grid.die.top] if grid else None
    return dict(folder=path, run=run, verdict=report.get("verdict"), status=check.get("status"), die=die,
                clips=len(names), ran=ran, total=total, placed=placed, undetermined=undetermined,
                problems=problems, judged=judged, stock=stock,
                judged_figure=figures.get("drc_violations", {}).get("value"),
                stock_figure=figures.get("drc_stock_markers", {}).get("value"))


def stamp(path):
    """names, sizes and times of a folder's clips and reports, to reuse a stored study"""
    run, drc_folder = run_folders(path)
    files = [os.path.join(run, "report.json")] + [os.path.join(drc_folder, name) for name in sorted(os.listdir(drc_folder))]
    return [[name, os.stat(name).st_size, os.stat(name).st_mtime_ns] for name in files if os.path.isfile(name)]


def restored(result):
    result["placed"] = {name: (tuple(window), how) for name, (window, how) in result["placed"].items()}
    result["undetermined"] = [(name, [tuple(window) for window in fits]) for name, fits in result["undetermined"]]
    return result


def label(window):
    return f"{window[0]},{window[1]}"


def grid_map(grid, counts, empty, unsure):
    lines = ["      " + "".join(str(column // 10) if column % 10 == 0 else " " for column in range(grid.columns)),
             "      " + "".join(str(column % 10) for column in range(grid.columns))]
    for row in reversed(range(grid.rows)):
        marks = []
        for column in range(grid.columns):
            count = counts.get((column, row), 0)
            if count:
                marks.append(str(count) if count < 10 else "*")
            elif (column, row) in unsure:
                marks.append("?")
            elif (column, row) in empty:
                marks.append("-")
            else:
                marks.append(".")
        lines.append(f"  {row:>2}  " + "".join(marks))
    return "\n".join(lines)


def empty_windows(results, grid, root, layouts):
    """windows whose zone holds no shape of the judged layout but die-wide ones"""
    for result in results:
        report, _ = drc_report(result["run"])
        layout = judged_layout(report, root, layouts)
        if layout is None:
            continue
        dbu, found = layout.layout.dbu, set()
        big = (grid.xs[1] - grid.xs[0]) / dbu, (grid.ys[1] - grid.ys[0]) / dbu
        for column in range(grid.columns):
            for row in range(grid.rows):
                zone, holds = grid.zone(column, row, dbu), False
                for index in layout.layout.layer_indexes():
                    for box in layout.shapes(layout.top, index, zone=zone):
                        if box[2] - box[0] <= big[0] or box[3] - box[1] <= big[1]:
                            holds = True
                            break
                    if holds:
                        break
                if not holds:
                    found.add((column, row))
        return found
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folders", nargs="+", help="out folders of drc runs, or their drc folders")
    parser.add_argument("--root", default=".", help="project folder that the runs' input paths are relative to")
    parser.add_argument("--layout", action="append", default=[], help="judged GDS, taken when its hash is the run's")
    parser.add_argument("--strict", action="store_true", help="fail on clips of windows that hold no layout, too")
    parser.add_argument("--json", help="write the union here")
    parser.add_argument("--quiet", action="store_true", help="leave out the per-folder window lists")
    parser.add_argument("--cache", help="JSON file of studied folders, reused while their files are unchanged")
    arguments = parser.parse_args()

    stored = {}
    if arguments.cache and os.path.isfile(arguments.cache):
        with open(arguments.cache) as handle:
            stored = json.load(handle)

    results, failed = [], False
    for folder in arguments.folders:
        key = json.dumps([os.path.abspath(folder), os.path.abspath(arguments.root), arguments.layout, arguments.strict])
        try:
            files = stamp(folder)
            if key in stored and stored[key]["stamp"] == files:
                result = restored(json.loads(json.dumps(stored[key]["result"])))
            else:
                result = study(folder, arguments.root, arguments.layout, arguments.strict)
                stored[key] = dict(stamp=files, result=json.loads(json.dumps(result)))
        except (Unplaced, OSError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        result["grid"] = Grid(db.DBox(*result["die"])) if result["die"] else None
        results.append(result)
        judged = sum(result["judged"].values())
        stock = sum(result["stock"].values())
        print(f"{folder}: {len(result['placed'])} of {result['clips']} clips placed, {len(result['undetermined'])} undetermined; "
              f"{result['ran']} of {result['total'] or result['ran']} windows judged; "
              f"judged markers {judged} (figure {result['judged_figure']}), stock-rule markers {stock} in {len(result['stock'])} rules "
              f"(figure {result['stock_figure']}); drc {result['status']}, verdict {result['verdict']}")
        for rule, count in sorted(result["judged"].items()):
            print(f"  judged rule {rule}: {count}")
        if not arguments.quiet:
            windows = sorted(window for window, _ in result["placed"].values())
            print("  windows: " + " ".join(label(window) for window in windows))
            settled = [name for name, (_, how) in result["placed"].items() if how == "layout"]
            if settled:
                print(f"  settled by the layout: {' '.join(settled)}")
        for name, fits in result["undetermined"]:
            print(f"  {name}: one of {len(fits)} windows without layout: {' '.join(label(window) for window in fits)}")
        for problem in result["problems"]:
            print(f"FAIL {problem}")
            failed = True

    if arguments.cache:
        with open(arguments.cache, "w") as handle:
            json.dump(stored, handle)
    if not results:
        return 1
    grid = results[0]["grid"]
    if any(result["grid"] is None or result["grid"].die != grid.die for result in results):
        print("FAIL the folders are not of one die")
        return 1

    counts = collections.Counter(window for result in results for window, _ in result["placed"].values())
    unsure = {window for result in results for _, fits in result["undetermined"] for window in fits}
    empty = empty_windows(results, grid, arguments.root, arguments.layout)
    never = [(column, row) for row in range(grid.rows) for column in range(grid.columns) if (column, row) not in counts]
    print()
    print(f"union of {len(results)} folders: {len(counts)} of {grid.total} windows judged "
          f"({grid.columns} columns of {grid.xs[1] - grid.xs[0]:.3f} um, {grid.rows} rows of {grid.ys[1] - grid.ys[0]:.3f} um)")
    print(f"never judged: {len(never)}")
    if empty is not None:
        with_layout = [window for window in never if window not in empty]
        print(f"never judged and holding layout: {len(with_layout)}: {' '.join(label(window) for window in with_layout)}")
        print(f"never judged and holding no layout: {len(never) - len(with_layout)} of {len(empty)} such windows")
    print(f"never judged, column,row: {' '.join(label(window) for window in never)}")
    print()
    print("judged windows, by how many folders judged each (. never, - never and no layout, ? an undetermined clip may be here)")
    print(grid_map(grid, counts, empty or set(), unsure))

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(dict(total=grid.total, covered=len(counts), columns=grid.columns, rows=grid.rows,
                           never=never, empty=sorted(empty) if empty is not None else None,
                           folders=[dict(folder=result["folder"], windows=sorted(window for window, _ in result["placed"].values()),
                                         undetermined=[[name, fits] for name, fits in result["undetermined"]],
                                         judged=result["judged"], stock=result["stock"], verdict=result["verdict"])
                                    for result in results]), handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

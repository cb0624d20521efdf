#!/usr/bin/env python3
"""Write spot sequences and the expected node words for the accumulator testbench."""

import argparse
import math
import os
import random
import sys
from fractions import Fraction
from pathlib import Path

COLUMNS = 41
ROWS = 31
NODES = COLUMNS * ROWS
FRAME_ROWS = 480
FRAME_COLUMNS = 640
NO_ROW = 1023
OFFSET_LIMIT = 8191
RESIDUAL_LIMIT = 1023

SHIFTS = [0, 0, 0, 0, 0, 0, 2, 0, 2, 7, 0, 2, 2, 7]


def spline(s):
    if s < 1:
        return (4 - 6 * s * s + 3 * s ** 3) / 6
    if s < 2:
        return (2 - s) ** 3 / 6
    return Fraction(0)


def b8(t):
    return math.floor(256 * spline(Fraction(abs(t), 16)) + Fraction(1, 2))


B8 = {t: b8(t) for t in range(-32, 33)}


def saturate32(value):
    if value > 0x7FFFFFFF:
        return 0x7FFFFFFF, True
    if value < -0x80000000:
        return -0x80000000, True
    return value, False


class Node:
    def __init__(self):
        self.moments = [0] * 14
        self.count = 0
        self.saturated = False
        self.ref = 0
        self.ref_valid = False

    def word(self):
        fields = [m & 0xFFFFFFFF for m in self.moments]
        fields.append(self.count | (int(self.saturated) << 31))
        fields.append(self.ref | (int(self.ref_valid) << 16))
        value = 0
        for k, field in enumerate(fields):
            value |= field << (32 * k)
        return value


def weight(w, u, v):
    return (w * B8[u] * B8[v] + 8192) >> 14


def accumulate(nodes, spot):
    """Apply one spot; returns the number of node updates skipped for |z|."""
    x, y, m, r, w = spot
    out_of_range = 0
    for j in range(4):
        for i in range(4):
            nx = x // 16 - 1 + i
            ny = y // 16 - 1 + j
            if nx < 0 or nx >= COLUMNS or ny < 0 or ny >= ROWS:
                continue
            u = x - 16 * nx
            v = y - 16 * ny
            big_w = weight(w, u, v)
            if big_w == 0:
                continue
            node = nodes[ny * COLUMNS + nx]
            z = m - node.ref if node.ref_valid else 0
            if abs(z) > OFFSET_LIMIT:
                out_of_range += 1
                continue
            products = [
                big_w,
                big_w * u,
                big_w * v,
                big_w * z,
                big_w * u * u,
                big_w * u * v,
                big_w * u * z,
                big_w * v * v,
                big_w * v * z,
                big_w * z * z,
                big_w * r,
                big_w * u * r,
                big_w * v * r,
                big_w * z * r,
            ]
            for k, product in enumerate(products):
                shift = SHIFTS[k]
                term = product if shift == 0 else (product + (1 << (shift - 1))) >> shift
                total, clipped = saturate32(node.moments[k] + term)
                node.moments[k] = total
                node.saturated |= clipped
            node.count = min(node.count + 1, 0xFFFF)
            if not node.ref_valid:
                node.ref = m
                node.ref_valid = True
    return out_of_range


class Frame:
    def __init__(self):
        self.direct = False
        self.full_rate = False
        self.gap = 0
        self.cut = FRAME_ROWS
        self.abort = NO_ROW
        self.spots = []


def random_spots(rng, count, rows, columns, surface, outliers):
    taken = set()
    spots = []
    while len(spots) < count:
        x = rng.randint(columns[0], columns[1])
        y = rng.randint(rows[0], rows[1])
        if (y, x) in taken:
            continue
        taken.add((y, x))
        depth = surface + (x - 320) * 3 + (y - 240) * 2 + rng.randint(-40, 40)
        if rng.random() < outliers:
            depth += rng.choice([-1, 1]) * rng.randint(OFFSET_LIMIT + 1, 9000)
        depth = max(0, min(0xFFFF, depth))
        residual = rng.randint(-200, 200) if rng.random() < 0.9 else rng.randint(-RESIDUAL_LIMIT, RESIDUAL_LIMIT)
        spots.append((x, y, depth, residual, rng.randint(1, 127)))
    return spots


def parse_case(path):
    frames = []
    rng = random.Random(1)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            keyword, args = words[0], words[1:]
            options = dict(a.split('=') for a in args if '=' in a)
            values = [int(a, 0) for a in args if '=' not in a and a[0] in '-0123456789']
            if keyword == 'seed':
                rng = random.Random(values[0])
            elif keyword == 'frame':
                frame = Frame()
                frame.direct = 'direct' in args
                frame.full_rate = 'fullrate' in args
                frame.gap = int(options.get('gap', 0))
                frame.cut = int(options.get('cut', FRAME_ROWS))
                frame.abort = int(options.get('abort', NO_ROW))
                frames.append(frame)
            elif keyword == 'spot':
                frames[-1].spots.append(tuple(values))
            elif keyword == 'repeat':
                count, x, y, m, r, w = values
                frames[-1].spots.extend([(x, y, m, r, w)] * count)
            elif keyword == 'row':
                count, y, x0, step, m, r, w = values
                frames[-1].spots.extend((x0 + k * step, y, m + k, r, w) for k in range(count))
            elif keyword == 'random':
                count = values[0]
                rows = (int(options.get('ymin', 1)), int(options.get('ymax', 478)))
                columns = (int(options.get('xmin', 1)), int(options.get('xmax', 638)))
                surface = int(options.get('depth', 8000))
                outliers = float(options.get('outliers', 0.02))
                frames[-1].spots.extend(random_spots(rng, count, rows, columns, surface, outliers))
            else:
                sys.exit(f'{path}:{number}: unknown keyword {keyword}')
    for frame in frames:
        if not frame.direct:
            frame.spots.sort(key=lambda s: (s[1], s[0]))
    return frames


def check_spot(frame, spot):
    x, y, m, r, w = spot
    assert 0 <= m <= 0xFFFF and -RESIDUAL_LIMIT <= r <= RESIDUAL_LIMIT and 1 <= w <= 127, spot
    if not frame.direct:
        assert 1 <= x <= 638 and 1 <= y <= 478, spot


def pushed_spots(frame):
    """Spots that reach the FIFO: a short frame never completes windows past its cut."""
    spots = []
    previous = None
    for spot in frame.spots:
        check_spot(frame, spot)
        if frame.direct:
            assert previous is None or spot[1] >= previous, f'direct spots must not go back a row: {spot}'
            previous = spot[1]
        else:
            position = (spot[1], spot[0])
            assert previous is None or position > previous, f'not in raster order: {spot}'
            previous = position
            if spot[1] + 1 >= frame.cut:
                continue
        spots.append(spot)
    return spots


def pack_spot(spot):
    x, y, m, r, w = spot
    return (x << 45) | (y << 36) | (m << 20) | ((r & 0x1FFF) << 7) | w


def write_case(frames, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    total_out_of_range = 0
    spot_lines = []
    frame_lines = []
    word_lines = []
    for frame in frames:
        nodes = [Node() for _ in range(NODES)]
        spots = pushed_spots(frame)
        for spot in spots:
            total_out_of_range += accumulate(nodes, spot)
            spot_lines.append(f'{pack_spot(spot):016x}')
        assert len(spots) < 1 << 20 and frame.gap < 1 << 20
        packed = (len(spots) << 44) | (frame.cut << 34) | (frame.abort << 24) | (frame.gap << 4) | (int(frame.full_rate) << 1) | int(frame.direct)
        frame_lines.append(f'{packed:016x}')
        word_lines.extend(f'{node.word():0128x}' for node in nodes)
    with open(os.path.join(out_dir, 'spots.hex'), 'w') as handle:
        handle.write('\n'.join(spot_lines or ['0']) + '\n')
    with open(os.path.join(out_dir, 'frames.hex'), 'w') as handle:
        handle.write('\n'.join(frame_lines) + '\n')
    with open(os.path.join(out_dir, 'expected.hex'), 'w') as handle:
        handle.write('\n'.join(word_lines) + '\n')
    with open(os.path.join(out_dir, 'case.txt'), 'w') as handle:
        handle.write(f'frames {len(frames)}\nspots {len(spot_lines)}\nout_of_range {total_out_of_range}\n')
    return len(spot_lines), total_out_of_range


def self_check():
    assert B8[0] == 171 and B8[16] == 43 and B8[32] == 0 and B8[-32] == 0
    assert weight(127, 0, 0) == 227
    largest = (227 * OFFSET_LIMIT ** 2 + 64) >> 7
    assert largest == 118984322 and 18 * largest < 2 ** 31 <= 19 * largest
    for z, spots, saturated in ((1023, 1023, False), (1023, 1200, True), (OFFSET_LIMIT, 18, False), (OFFSET_LIMIT, 19, True)):
        nodes = [Node() for _ in range(NODES)]
        accumulate(nodes, (160, 160, 0, 0, 127))
        for _ in range(spots):
            accumulate(nodes, (160, 160, z, RESIDUAL_LIMIT, 127))
        node = nodes[10 * COLUMNS + 10]
        assert node.saturated == saturated and node.count == spots + 1
        assert saturated or max(abs(m) for m in node.moments) < 2 ** 31


def check_against_model(frames):
    """Accumulate every frame again in the reference model; returns the number of differences."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))
    import dfu
    assert list(dfu.MOMENT_SHIFTS) == SHIFTS
    assert dfu.OFFSET_LIMIT == OFFSET_LIMIT and dfu.RESIDUAL_LIMIT == RESIDUAL_LIMIT
    assert all(dfu.B8[t] == B8[t] for t in range(-32, 33))
    block = dfu.Block()
    out_of_range = 0
    differences = 0
    for frame in frames:
        nodes = [Node() for _ in range(NODES)]
        model = dfu.Frame()
        for spot in pushed_spots(frame):
            out_of_range += accumulate(nodes, spot)
            block.accumulate(model, *spot)
        for index, node in enumerate(nodes):
            fields = model.nodes.get(index, dfu.Node()).word()
            differences += sum(value << (32 * k) for k, value in enumerate(fields)) != node.word()
    differences += block.counters['SPOTS_OUT_OF_RANGE'] != out_of_range
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', help='case file')
    parser.add_argument('out', help='output folder for the testbench')
    args = parser.parse_args()
    self_check()
    frames = parse_case(args.case)
    differences = check_against_model(frames)
    if differences:
        sys.exit(f'{args.case}: {differences} node words or counts differ from the reference model')
    spots, out_of_range = write_case(frames, args.out)
    print(f'{args.case}: {len(frames)} frames, {spots} spots, {out_of_range} skipped for |z|')


if __name__ == '__main__':
    main()

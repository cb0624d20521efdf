#!/usr/bin/env python3
"""Reference of the spot sampler rules and generator of its unit test case.

The case keeps the full 640-pixel width but only a few rows. The sampler
follows the pixel positions it is given, so the testbench runs these rows as
a short frame and, repeated down to row 479, as a full frame.
"""

import argparse
import pathlib
import random

WIDTH = 640
HEIGHT = 480
TABLE_SIZE = 1024
RESIDUAL_LIMIT = 1023


def round_half_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def unpack_entry(entry):
    x = entry & 0x3FF
    y = (entry >> 16) & 0x1FF
    depth = (entry >> 32) & 0xFFFF
    confidence = (entry >> 48) & 0xF
    return x, y, depth, confidence


def window_sums(frame, x, y):
    confidence_sum = 0
    weighted_sum = 0
    for row in range(y - 1, y + 2):
        for column in range(x - 1, x + 2):
            depth, confidence = frame[row][column]
            confidence_sum += confidence
            weighted_sum += confidence * depth
    return confidence_sum, weighted_sum


def sample_frame(frame, table, dot_count):
    """Return the records and the number of dropped dots of one frame."""
    rows = len(frame)
    records = []
    dropped = 0
    last = (0, 0)
    for entry in table[:dot_count]:
        x, y, spot_depth, spot_confidence = unpack_entry(entry)
        if not (1 <= x <= WIDTH - 2 and 1 <= y <= HEIGHT - 2) or (y, x) <= last:
            dropped += 1
            continue
        last = (y, x)
        if y + 1 >= rows:
            dropped += 1
            continue
        confidence_sum, weighted_sum = window_sums(frame, x, y)
        weight = (spot_confidence * confidence_sum + 8) >> 4
        if confidence_sum == 0 or weight == 0:
            dropped += 1
            continue
        mean = round_half_even(weighted_sum, confidence_sum)
        residual = spot_depth - mean
        if abs(residual) > RESIDUAL_LIMIT:
            dropped += 1
            continue
        records.append((x, y, mean, residual, weight))
    return records, dropped


def pack_record(record):
    x, y, mean, residual, weight = record
    return (x << 45) | (y << 36) | (mean << 20) | ((residual & 0x1FFF) << 7) | weight


def make_frame(rng, rows):
    frame = []
    for y in range(rows):
        line = []
        for x in range(WIDTH):
            depth = 12000 + 40 * x + 150 * y + rng.randint(-60, 60)
            if 300 <= x < 340:
                depth += 9000
            confidence = rng.randint(1, 15) if rng.random() < 0.9 else 0
            line.append([depth, confidence])
        frame.append(line)

    # patches without confidence and with very little of it
    for centre_x, centre_y in ((50, 3), (420, 12), (430, 12)):
        for y in range(centre_y - 1, centre_y + 2):
            for x in range(centre_x - 1, centre_x + 2):
                frame[y][x][1] = 0
    for centre_x, centre_y in ((70, 3), (500, 15)):
        for y in range(centre_y - 1, centre_y + 2):
            for x in range(centre_x - 1, centre_x + 2):
                frame[y][x][1] = 0
        frame[centre_y][centre_x][1] = 3
    return frame


def make_positions(rng, rows):
    last_row = rows - 2
    positions = set()
    positions.update((x, 5) for x in range(100, 220))
    positions.update((x, 6) for x in range(1, 41))
    positions.update((x, 7) for x in range(600, 639))
    positions.update((320, y) for y in range(1, last_row + 1))
    for y in range(1, last_row + 1):
        positions.add((1, y))
        positions.add((638, y))
    positions.update(((50, 3), (70, 3), (420, 12), (430, 12), (500, 15)))
    while len(positions) < 520:
        positions.add((rng.randint(1, 638), rng.randint(1, last_row)))
    return sorted(positions, key=lambda position: (position[1], position[0]))


def calibration_word(rng, x, y):
    junk = rng.getrandbits(64) & ~((0x3FF) | (0x1FF << 16))
    return junk | x | (y << 16)


def make_table(rng, rows):
    """Calibration words in walk order, with rejected entries mixed in.

    The last dots in order lie below the short frame, so there their windows
    never complete and they are dropped when the next frame starts. Rejected
    entries go mostly where the dots around them are at least four
    pixels apart, and three go inside the run of row 7. The number of those
    next to dots less than four pixels apart is returned as well, since each
    of them can cost the pixel stream two cycles.
    """
    positions = make_positions(rng, rows)
    bad_places = [(0, 4), (639, 4), (20, 0), (20, 479), (20, 511), (1023, 9), (640, 2)]
    forced = {(610, 7), (620, 7), (630, 7)}
    entries = []
    previous = []
    dense = 0
    distance = WIDTH * HEIGHT
    for x, y in positions:
        before = distance
        distance = WIDTH * HEIGHT
        if previous:
            distance = (y - previous[-1][1]) * WIDTH + x - previous[-1][0]
        if previous and ((x, y) in forced or (distance >= 4 and rng.random() < 0.08)):
            if min(before, distance) < 4:
                dense += 1
            kind = rng.randrange(3)
            if kind == 0:
                entries.append(previous[-1])
            elif kind == 1:
                entries.append(rng.choice(previous))
            else:
                entries.append(rng.choice(bad_places))
        entries.append((x, y))
        previous.append((x, y))
    entries.extend((x, y) for y in (rows - 1, rows + 3, HEIGHT - 2) for x in (5, 6, 400, WIDTH - 2))
    for _ in range(24):
        entries.append(rng.choice(previous + bad_places))
    return [calibration_word(rng, x, y) for x, y in entries], dense


def make_spots(rng, frame, calibration, dot_count):
    """Spot words for every table entry, chosen around the flood mean."""
    spots = []
    for index in range(TABLE_SIZE):
        x, y, _, _ = unpack_entry(calibration[index])
        mean = None
        confidence_sum = 0
        if index < dot_count and 1 <= x <= WIDTH - 2 and 1 <= y < len(frame) - 1:
            confidence_sum, weighted_sum = window_sums(frame, x, y)
            if confidence_sum:
                mean = round_half_even(weighted_sum, confidence_sum)
        if mean is None:
            depth = rng.getrandbits(16)
        else:
            pick = rng.random()
            if pick < 0.06:
                residual = rng.choice((RESIDUAL_LIMIT, -RESIDUAL_LIMIT, RESIDUAL_LIMIT + 1, -RESIDUAL_LIMIT - 1))
            elif pick < 0.14:
                residual = rng.choice((1, -1)) * rng.randint(RESIDUAL_LIMIT + 1, 9000)
            else:
                residual = rng.randint(-800, 800)
            depth = min(max(mean + residual, 0), 0xFFFF)
        confidence = 0 if rng.random() < 0.05 else rng.randint(1, 15)
        if mean is not None and (confidence_sum < 16 or rng.random() < 0.03):
            confidence = rng.choice((1, 2, 5))
        junk = rng.getrandbits(12)
        spots.append((junk << 20) | (confidence << 16) | depth)
    return spots


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/sampler")
    parser.add_argument("--rows", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--extra-beats", type=int, default=4)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    rows = arguments.rows
    frame = make_frame(rng, rows)
    full_frame = [frame[y % rows] for y in range(HEIGHT)]
    walked, dense = make_table(rng, rows)
    dot_count = len(walked)
    calibration = walked + [rng.getrandbits(64) for _ in range(TABLE_SIZE - dot_count)]
    spots = make_spots(rng, full_frame, calibration, dot_count)
    beats = spots + [rng.getrandbits(32) for _ in range(arguments.extra_beats)]

    table = []
    for index in range(TABLE_SIZE):
        high = spots[index] & 0xFFFFF
        table.append((high << 32) | (calibration[index] & 0xFFFFFFFF))
    records, dropped = sample_frame(frame, table, dot_count)
    full_records, full_dropped = sample_frame(full_frame, table, dot_count)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"generated by tests/unit/sampler_vectors.py --seed {arguments.seed} --rows {rows}, do not edit"

    pixels = []
    for y in range(rows):
        for x in range(WIDTH):
            depth, confidence = frame[y][x]
            pixels.append((confidence << 28) | (rng.getrandbits(12) << 16) | depth)
    write_hex(out / "pixels.hex", header, pixels, 8)
    write_hex(out / "calibration.hex", header, calibration, 16)
    write_hex(out / "spots.hex", header, beats, 8)
    write_hex(out / "records.hex", header, [pack_record(record) for record in records + full_records], 14)
    summary = [dot_count, len(records), dropped, arguments.extra_beats, rows, len(beats), 2 * dense,
               len(full_records), full_dropped]
    fields = "dot_count records dropped format_errors rows beats stall_limit full_records full_dropped"
    write_hex(out / "summary.hex", f"{header}; {fields}", summary, 8)
    print(f"{dot_count} dots; {rows} rows: {len(records)} records, {dropped} dropped; "
          f"{HEIGHT} rows: {len(full_records)} records, {full_dropped} dropped")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write node words and the expected coefficient words for the solver cluster testbench."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dfu  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "cluster"

EVENT_STORED = 0
EVENT_ABORTED = 1
EVENT_SPARSE = 2
EVENT_SATURATED = 3
EVENT_PIVOT = 4
EVENT_NONE = 5


def plane_spots(rng, spacing, jitter, noise):
    """Spots of one node over its 64 x 64 support, on one to three planes, with a linear depth error."""
    depth = rng.randint(1600, 16000)
    planes = []
    for _ in range(rng.randint(1, 3)):
        planes.append((depth + rng.randint(-150, 150), rng.uniform(-2.0, 2.0), rng.uniform(-2.0, 2.0)))
    edge_u = rng.randint(-24, 24)
    edge_v = rng.randint(-24, 24)
    offset = rng.uniform(-60, 60)
    gain_u = rng.uniform(-0.6, 0.6)
    gain_v = rng.uniform(-0.6, 0.6)
    gain_z = rng.uniform(-0.05, 0.05)
    spots = []
    for base_v in range(-32, 32, spacing):
        for base_u in range(-32, 32, spacing):
            u = max(-32, min(31, base_u + rng.randint(-jitter, jitter)))
            v = max(-32, min(31, base_v + rng.randint(-jitter, jitter)))
            weight = dfu.combined_weight(rng.randint(1, 127), u, v)
            if weight == 0:
                continue
            plane = planes[min(len(planes) - 1, (u >= edge_u) + (v >= edge_v))]
            mean = int(round(plane[0] + plane[1] * u + plane[2] * v + rng.gauss(0, noise)))
            residual = offset + gain_u * u + gain_v * v + gain_z * (mean - depth) + rng.gauss(0, noise)
            residual = int(round(residual))
            if abs(residual) > dfu.RESIDUAL_LIMIT:
                continue
            spots.append((weight, u, v, mean, residual))
    return spots


def accumulate(spots):
    """The node as the accumulator leaves it, the first spot setting the reference."""
    node = dfu.Node()
    for weight, u, v, mean, residual in spots:
        if not node.ref_valid:
            node.ref = mean
            node.ref_valid = True
        z = mean - node.ref
        if abs(z) > dfu.OFFSET_LIMIT:
            continue
        node.add(u, v, z, residual, weight)
    return node


def gain_spots(rng):
    """A curved surface 4 m away whose residual follows z with a gain of 0.9, so a' = a - e ref saturates."""
    spots = [(rng.randint(20, 227), 0, 0, 16000, 0)]
    for v in range(-24, 25, 8):
        for u in range(-24, 25, 8):
            z = (u * u - v * v) // 2
            spots.append((rng.randint(20, 227), u, v, 16000 + z, round(0.9 * z)))
    return spots


def make_node(rng, kind):
    lam = dfu.LAMBDA_RESET
    slope_lam = dfu.SLOPE_LAMBDA_RESET
    threshold = dfu.PIVOT_MIN_RESET
    abort = 0
    update = 1
    spots = plane_spots(rng, rng.choice([6, 8, 10, 12]), 2, rng.choice([0.5, 2.0, 6.0]))
    if kind == "lambda":
        lam = rng.choice([0x41800000, 0x3F000000, 0x43000000, 0x44800000])
        slope_lam = rng.choice([0x41800000, 0x43000000, 0x44800000, 0x45800000])
    elif kind == "sparse":
        spots = spots[:rng.randint(0, 5)]
    elif kind == "flat":
        # every spot at one place, so without regularization the second pivot vanishes
        spots = [(weight, spots[0][1], spots[0][2], spots[0][3], residual) for weight, _, _, _, residual in spots]
        lam = 0
        slope_lam = 0
    elif kind == "clipped":
        spots = gain_spots(rng)
    elif kind == "threshold":
        threshold = rng.choice([0x447A0000, 0x461C4000])
    elif kind == "abort":
        abort = 1
    elif kind == "disabled":
        update = 0
    node = accumulate(spots)
    if kind == "zero":
        # a zero first pivot: no weight at all, with a count that passes the sparse rule
        node.fields = [0] * len(node.fields)
        node.count = rng.randint(6, 40)
    if kind == "saturated":
        node.saturated = True
    return node, lam, slope_lam, threshold, abort, update


def expected_event(node, values, abort, update):
    if abort:
        return EVENT_ABORTED
    if node.count < dfu.MIN_SPOTS:
        return EVENT_SPARSE
    if node.saturated:
        return EVENT_SATURATED
    if dfu.pivot_failed(values):
        return EVENT_PIVOT
    if dfu.coefficients_saturated(values):
        return EVENT_SATURATED
    if not update:
        return EVENT_NONE
    return EVENT_STORED


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--nodes", type=int, default=240)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    kinds = ["plane"] * 12 + ["lambda", "sparse", "flat", "zero", "threshold", "abort", "disabled", "saturated",
                              "clipped"]

    lines = []
    tally = {}
    for number in range(arguments.nodes):
        kind = "plane" if number < 8 else rng.choice(kinds)
        node, lam, slope_lam, threshold, abort, update = make_node(rng, kind)
        values = dfu.solve(dfu.solve_inputs(node.fields, node.ref), lam, threshold, slope_lam)
        coefficients = dfu.pack_coefficients(dfu.coefficients(values))
        event = expected_event(node, values, abort, update)
        tally[event] = tally.get(event, 0) + 1
        word = 0
        for field, value in enumerate(node.word()):
            word |= value << (32 * field)
        index = (number * 7) % dfu.NODE_COUNT
        flags = 0x80 | (abort << 1) | update
        lines.append(f"{word:0128x}{lam:08x}{slope_lam:08x}{threshold:08x}{index:04x}{flags:02x}{event:02x}"
                     f"{coefficients:016x}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/unit/solver_cluster_vectors.py, do not edit\n"
    layout = ("// word[511:0] lambda[31:0] slope_lambda[31:0] pivot_min[31:0] index[15:0] flags[7:0]"
              " (present, abort, update_enable)"
              " event[7:0] coefficients[63:0]\n")
    (arguments.output / "nodes.hex").write_text(header + layout + "\n".join(lines) + "\n")
    names = {EVENT_STORED: "stored", EVENT_ABORTED: "aborted", EVENT_SPARSE: "sparse",
             EVENT_SATURATED: "saturated", EVENT_PIVOT: "pivot", EVENT_NONE: "not stored"}
    print(f"{arguments.nodes} nodes: " + ", ".join(f"{names[e]} {tally[e]}" for e in sorted(tally)))


if __name__ == "__main__":
    main()

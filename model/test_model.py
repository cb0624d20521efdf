import functools

import numpy as np
import pytest

import dfu
import fp32
import scenes

# R1: the fit of the FP32 solve, evaluated at a node's own spots, must stay within this many
# depth units (0.25 mm) weighted rms of the double-precision solve of the same moments
FIT_BOUND_UNITS = 0.5

# small relief: the depth term of the quantized pipeline must stay within this of the unquantized fit
GAIN_BOUND = 2.0 ** -7
GAIN_FLOOR = 2.0 ** -9


def regularization(lam, weight):
    """The slopes' fixed term and the gain term's variance times the node's weight (A00)."""
    slope = as_float(dfu.SLOPE_LAMBDA_RESET)
    return np.diag([0.0, slope, slope, as_float(lam) * weight])


PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))


def as_float(pattern):
    return float(np.array(pattern, dtype=np.uint32).view(np.float32))


def float_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def run_frames(scene, dots, frames=1, lam=dfu.LAMBDA_RESET, flood_edit=None):
    block = dfu.Block()
    block.write_register(dfu.REG_LAMBDA, lam)
    block.program_dots([(x, y) for x, y, _ in dots])
    block.send_spots(scene.spot_words(dots))
    users, lasts = dfu.frame_flags()
    for frame in range(frames):
        words = scene.flood_frame(frame)
        if flood_edit:
            words = flood_edit(words)
        block.flood(words, users, lasts)
    return block


@functools.lru_cache(maxsize=None)
def densest_run(name, lam=dfu.LAMBDA_RESET):
    truths = {
        "wall_0.3": lambda: scenes.flat_wall(0.3),
        "wall_2": lambda: scenes.flat_wall(2.0),
        "wall_4": lambda: scenes.flat_wall(4.0),
        "tilted": scenes.tilted_plane,
        "relief": scenes.small_relief,
    }
    return run_frames(scenes.Scene(truths[name]()), scenes.densest_layout(), lam=lam)


def node_spots(frame):
    """Every (U, V, m, r, W) that updated each node, in the node's own terms."""
    spots = {}
    for x, y, mean, residual, weight in frame.spots:
        for ny, nx, u, v in dfu.support(x, y):
            combined = dfu.combined_weight(weight, u, v)
            if combined:
                spots.setdefault(ny * dfu.NODE_COLUMNS + nx, []).append((u, v, mean, residual, combined))
    return spots


def moment_system(node, lam=dfu.LAMBDA_RESET):
    matrix = np.zeros((4, 4))
    for k, (i, j) in enumerate(PAIRS):
        matrix[i, j] = matrix[j, i] = node.fields[k] * 2.0 ** dfu.MOMENT_SHIFTS[k]
    vector = np.array([node.fields[10 + k] * 2.0 ** dfu.MOMENT_SHIFTS[10 + k] for k in range(4)])
    return matrix + regularization(lam, matrix[0, 0]), vector


def stored_solves(block):
    return {index: (node, values) for index, (node, values) in block.solves.items()
            if not dfu.pivot_failed(values) and not dfu.coefficients_saturated(values)}


def fp32_unfolded(node, values):
    a, b, c, e = (as_float(values[name]) for name, _ in dfu.COEF_FRACTIONS)
    return np.array([a + e * node.ref, b, c, e])


# arithmetic pieces

def test_spline_table():
    assert dfu.B8[0] == 171
    assert dfu.B8[16] == dfu.B8[-16] == 43
    assert dfu.B8[-32] == dfu.B8[32] == 0
    assert max(dfu.B8.values()) == 171
    assert dfu.combined_weight(127, 0, 0) == 227
    assert dfu.combined_weight(127, -32, 0) == 0


def test_round_half_even():
    assert [dfu.rne_divide(n, 4) for n in (2, 6, 10, 5, 7)] == [0, 2, 2, 1, 2]
    assert list(dfu.rne_shift_array([-3, -2, -1, 1, 2, 3], 1)) == [-2, -1, 0, 0, 1, 2]


def test_scaled_products_round_up_on_ties():
    assert dfu.scaled_product(8, 4) == 1
    assert dfu.scaled_product(-8, 4) == 0
    assert dfu.scaled_product(-9, 4) == -1
    assert dfu.scaled_product(1024, 11) == 1


def test_moment_saturation_is_sticky():
    node = dfu.Node()
    node.fields[3] = dfu.INT32_MAX - 10
    node.add(0, 0, 4095, 0, 200)
    assert node.fields[3] == dfu.INT32_MAX
    assert node.saturated
    node.add(0, 0, 0, 0, 1)
    assert node.saturated


def test_zero_coefficients_pass_depth_through():
    scene = scenes.Scene(scenes.tilted_plane())
    words = scene.flood_frame()
    block = dfu.Block()
    users, lasts = dfu.frame_flags()
    assert np.array_equal(block.flood(words, users, lasts), words)


def test_apply_lane_blends_four_nodes():
    coefs = np.zeros((dfu.NODE_COUNT, 4), dtype=np.int64)
    coefs[0] = (400, 0, 0, 0)
    coefs[1] = (0, 1024, 0, 0)
    out = dfu.apply_corrections([1000, 1000], [0, 8], [0, 0], coefs)
    # (0, 0) sits on node 0: +100 units; (8, 0) takes half of node 0 and half of node 1 at U = -8
    assert list(out) == [1100, 1000 + 50 - 4]


# frame rules

def test_short_line_and_early_start():
    block = dfu.Block()
    users, lasts = dfu.frame_flags(lines=4)
    lasts = lasts.copy()
    lasts[2 * dfu.WIDTH + 600] = True
    lasts[2 * dfu.WIDTH + 639] = False
    words = np.zeros(len(users), dtype=np.int64)
    block.flood(words, users, lasts)
    assert block.counters["FORMAT_ERRORS"] == 2
    assert block.frame.aborted

    users, lasts = dfu.frame_flags(lines=1)
    block.flood(np.zeros(len(users), dtype=np.int64), users, lasts)
    assert block.counters["FORMAT_ERRORS"] == 3
    assert block.counters["FRAMES"] == 2
    assert block.counters["NODES_ABORTED"] == dfu.NODE_COUNT


def test_missing_start_of_frame_is_counted_not_aborted():
    block = dfu.Block()
    users, lasts = dfu.frame_flags(lines=2, first=False)
    block.flood(np.zeros(len(users), dtype=np.int64), users, lasts)
    assert block.counters["FORMAT_ERRORS"] == 1
    assert block.counters["FRAMES"] == 1
    assert not block.frame.aborted


# R1: FP32 solve against double precision on the same quantized moments

@pytest.mark.parametrize("name", ["wall_0.3", "wall_2", "wall_4", "tilted"])
def test_fp32_solve_against_double(name):
    block = densest_run(name)
    spots = node_spots(block.last_frame)
    solved = stored_solves(block)
    assert len(solved) > 300

    worst = 0.0
    for index, (node, values) in solved.items():
        matrix, vector = moment_system(node)
        exact = np.linalg.solve(matrix, vector)
        delta = fp32_unfolded(node, values) - exact
        u, v, mean, _, weight = np.array(spots[index], dtype=float).T
        basis = np.stack([np.ones_like(u), u, v, mean - node.ref], axis=1)
        rms = np.sqrt(np.sum(weight * (basis @ delta) ** 2) / np.sum(weight))
        worst = max(worst, rms)
    assert worst <= FIT_BOUND_UNITS, f"worst node differs by {worst:.3f} units rms"


# small relief: the depth term survives the moment quantization

@pytest.mark.parametrize("lam", [dfu.LAMBDA_RESET, float_bits(1.0)], ids=["lambda_default", "lambda_1"])
def test_small_relief_depth_term(lam):
    truth = scenes.small_relief()
    assert truth.min() >= scenes.metres(2.0) and truth.max() <= scenes.metres(2.03)
    block = densest_run("relief", lam)
    spots = node_spots(block.last_frame)
    solved = stored_solves(block)
    assert len(solved) > 300

    fitted = []
    pipeline = []
    stored = []
    for index, (node, values) in solved.items():
        u, v, mean, residual, weight = np.array(spots[index], dtype=float).T
        basis = np.stack([np.ones_like(u), u, v, mean - node.ref], axis=1)
        weighted = basis * weight[:, None]
        exact = np.linalg.solve(weighted.T @ basis + regularization(lam, np.sum(weight)), weighted.T @ residual)
        fitted.append(exact[3])
        pipeline.append(as_float(values["COEF_E"]))
        stored.append(block.coefs[index, 3])
    fitted = np.array(fitted)
    pipeline = np.array(pipeline)

    assert np.median(np.abs(fitted)) >= GAIN_FLOOR
    assert np.mean(np.array(stored) != 0) >= 0.9
    close = np.abs(pipeline - fitted) <= GAIN_BOUND
    assert np.mean(close) >= 0.9, (
        f"depth term within {GAIN_BOUND} of the unquantized fit in {np.mean(close):.0%} of nodes, "
        f"median difference {np.median(np.abs(pipeline - fitted)):.4f}")


# C4: a floor seen from above, whose depth falls by 30 to 130 units a pixel row

FLOOR_FIT_BOUND = 0.25
FLOOR_LAYOUTS = {"densest": scenes.densest_layout, "close_rows": scenes.close_rows_layout}


@functools.lru_cache(maxsize=None)
def floor_run(layout):
    return run_frames(scenes.Scene(scenes.camera_floor()), FLOOR_LAYOUTS[layout]())


def full_nodes(block):
    spots = node_spots(block.last_frame)
    return {index: node_list for index, node_list in spots.items() if len(node_list) >= dfu.MIN_SPOTS}


@pytest.mark.parametrize("layout", list(FLOOR_LAYOUTS))
def test_floor_keeps_every_node(layout):
    block = floor_run(layout)
    frame = block.last_frame
    full = full_nodes(block)
    solved = stored_solves(block)
    assert len(full) > 300

    reach = max(abs(mean - frame.nodes[index].ref) for index, node_list in full.items()
                for _, _, mean, _, _ in node_list)
    assert reach > 3000
    short = sorted(index for index in full if frame.nodes[index].count < dfu.MIN_SPOTS)
    assert not short, (f"{len(short)} nodes fell below six spots and kept their old coefficients, "
                       f"in node rows {sorted({index // dfu.NODE_COLUMNS for index in short})}")
    assert block.counters["SPOTS_OUT_OF_RANGE"] == 0
    assert all(index in solved for index in full)


@pytest.mark.parametrize("layout", list(FLOOR_LAYOUTS))
def test_floor_fit_against_unquantized(layout):
    block = floor_run(layout)
    solved = stored_solves(block)
    worst = 0.0
    for index, node_list in full_nodes(block).items():
        node, values = solved[index]
        u, v, mean, residual, weight = np.array(node_list, dtype=float).T
        basis = np.stack([np.ones_like(u), u, v, mean - node.ref], axis=1)
        weighted = basis * weight[:, None]
        exact = np.linalg.solve(weighted.T @ basis + regularization(dfu.LAMBDA_RESET, np.sum(weight)),
                                weighted.T @ residual)
        delta = fp32_unfolded(node, values) - exact
        worst = max(worst, np.sqrt(np.sum(weight * (basis @ delta) ** 2) / np.sum(weight)))
    assert worst <= FLOOR_FIT_BOUND, f"worst node differs by {worst:.3f} units rms"


# C3: corrections on scenes with range-dependent noise

# rms and largest correction error in units over the pixels whose four nodes were stored
NOISY_BOUNDS = {
    "wall_0.3": (2.0, 8),
    "wall_1": (2.0, 8),
    "wall_2": (2.0, 8),
    "wall_4": (6.0, 24),
    "tilted": (2.0, 8),
}
NOISY_TRUTHS = {
    "wall_0.3": lambda: scenes.flat_wall(0.3),
    "wall_1": lambda: scenes.flat_wall(1.0),
    "wall_2": lambda: scenes.flat_wall(2.0),
    "wall_4": lambda: scenes.flat_wall(4.0),
    "tilted": scenes.tilted_plane,
}
REVIEW_NODE = 10 * dfu.NODE_COLUMNS + 10
REVIEW_GAIN_BOUND = 0.125


@functools.lru_cache(maxsize=None)
def noisy_run(name):
    """Fit on frame 0 and correct frame 1; the error map is the correction's error in frame 1."""
    scene = scenes.Scene(NOISY_TRUTHS[name]())
    block = run_frames(scene, scenes.densest_layout())
    fitted = dict(block.counters)
    stored = np.zeros(dfu.NODE_COUNT, dtype=bool)
    solves = stored_solves(block)
    stored[list(solves)] = True
    words = scene.flood_frame(1)
    users, lasts = dfu.frame_flags()
    out = block.flood(words, users, lasts)
    error = ((out & 0xFFFF) - (words & 0xFFFF) + scene.error.reshape(-1)).reshape(dfu.HEIGHT, dfu.WIDTH)
    return solves, fitted, error, stored


def test_noise_levels_at_4m():
    scene = scenes.Scene(scenes.flat_wall(4.0), error=None, dropout=0.0)
    depth = (scene.flood_frame() & 0xFFFF).reshape(dfu.HEIGHT, dfu.WIDTH) - scenes.metres(4.0)
    means = depth[:477, :639].reshape(159, 3, 213, 3).mean(axis=(1, 3))
    assert 5.0 <= np.std(means) <= 7.0
    assert 0.2 <= np.mean((np.abs(means) >= 4) & (np.abs(means) <= 10)) <= 0.6


@pytest.mark.parametrize("name", list(NOISY_BOUNDS))
def test_noisy_scene_accuracy(name):
    solves, fitted, error, stored = noisy_run(name)
    assert fitted["NODES_STORED"] + fitted["NODES_SPARSE"] + fitted["NODES_SATURATED"] == dfu.NODE_COUNT
    grid = stored.reshape(dfu.NODE_ROWS, dfu.NODE_COLUMNS)
    four = grid[:-1, :-1] & grid[1:, :-1] & grid[:-1, 1:] & grid[1:, 1:]
    pixels = np.repeat(np.repeat(four, dfu.PITCH, 0), dfu.PITCH, 1)
    assert np.mean(pixels) >= 0.85
    rms = float(np.sqrt(np.mean(error[pixels] ** 2)))
    largest = float(np.max(np.abs(error[pixels])))
    rms_bound, largest_bound = NOISY_BOUNDS[name]
    assert rms <= rms_bound and largest <= largest_bound, (
        f"{name}: correction error {rms:.2f} units rms, {largest:.0f} at most, "
        f"{fitted['NODES_SATURATED']} nodes counted saturated")
    assert stored[REVIEW_NODE]
    _, values = solves[REVIEW_NODE]
    assert abs(as_float(values["COEF_E"])) <= REVIEW_GAIN_BOUND


# zero-weight dots and the six-spot rule

NODE_ROW = 10
NODE_COLUMN = 10
NODE_INDEX = NODE_ROW * dfu.NODE_COLUMNS + NODE_COLUMN
NODE_X = dfu.PITCH * NODE_COLUMN
NODE_Y = dfu.PITCH * NODE_ROW
GOOD_DOTS = [(NODE_X - 10, NODE_Y - 12), (NODE_X + 9, NODE_Y - 12), (NODE_X - 14, NODE_Y + 2),
             (NODE_X + 6, NODE_Y + 2), (NODE_X - 4, NODE_Y + 14), (NODE_X + 15, NODE_Y + 14)]
OLD_WORD = dfu.pack_coefficients([40, -12, 7, -100])


def small_case(dots, flood_edit=None, spot_edit=None):
    scene = scenes.Scene(scenes.tilted_plane(), dropout=0.0)
    block = dfu.Block()
    block.write_register(dfu.REG_CS_INDEX, NODE_INDEX)
    block.write_register(dfu.REG_CS_LO, OLD_WORD & dfu.MASK32)
    block.write_register(dfu.REG_CS_HI, OLD_WORD >> 32)
    block.program_dots([(x, y) for x, y, _ in dots])
    spot_words = scene.spot_words(dots)
    if spot_edit:
        spot_words = spot_edit(spot_words)
    block.send_spots(spot_words)
    users, lasts = dfu.frame_flags()
    words = scene.flood_frame()
    if flood_edit:
        words = flood_edit(words)
    block.flood(words, users, lasts)
    return block


def test_six_good_dots_are_stored():
    block = small_case([(x, y, 12) for x, y in GOOD_DOTS])
    node = block.last_frame.nodes[NODE_INDEX]
    assert node.count == 6
    assert block.read_correction(NODE_INDEX) != OLD_WORD


def test_undetected_dot_keeps_old_coefficients():
    dots = [(x, y, 0 if k == 3 else 12) for k, (x, y) in enumerate(GOOD_DOTS)]
    block = small_case(dots)
    node = block.last_frame.nodes[NODE_INDEX]
    assert node.count == 5
    assert block.counters["SPOTS_DROPPED"] == 1
    assert block.read_correction(NODE_INDEX) == OLD_WORD


def patch(words, x, y, depth):
    image = words.reshape(dfu.HEIGHT, dfu.WIDTH).copy()
    window = image[y - 1:y + 2, x - 1:x + 2]
    image[y - 1:y + 2, x - 1:x + 2] = (window & ~0xFFFF) | depth | (15 << 28)
    return image.reshape(-1)


def test_dead_dot_first_does_not_set_reference():
    dead = (NODE_X - 6, NODE_Y - 20)
    dots = [(dead[0], dead[1], 0)] + [(x, y, 12) for x, y in GOOD_DOTS]
    block = small_case(dots, lambda words: patch(words, dead[0], dead[1], 30000))
    node = block.last_frame.nodes[NODE_INDEX]
    first = block.last_frame.spots[0]
    assert (first[0], first[1]) == GOOD_DOTS[0]
    assert node.ref == first[2]
    assert node.count == 6
    assert block.counters["SPOTS_OUT_OF_RANGE"] == 0
    assert block.read_correction(NODE_INDEX) != OLD_WORD


def test_dot_two_pitches_away_leaves_node_untouched():
    far = (NODE_X - 2 * dfu.PITCH, NODE_Y - 20)
    scene = scenes.Scene(scenes.tilted_plane(), dropout=0.0)
    far_depth = int(scene.truth[far[1], far[0]]) + 1500
    dots = [(far[0], far[1], 12)] + [(x, y, 12) for x, y in GOOD_DOTS[:5]]

    def edit(words):
        return patch(words, far[0], far[1], far_depth)

    def spots(words):
        return [far_depth | (12 << 16)] + words[1:]

    block = small_case(dots, edit, spots)
    accepted = [(x, y) for x, y, *_ in block.last_frame.spots]
    assert far in accepted
    node = block.last_frame.nodes[NODE_INDEX]
    assert node.count == 5
    assert node.ref == block.last_frame.spots[1][2]
    assert block.read_correction(NODE_INDEX) == OLD_WORD


def test_register_window_round_trip():
    block = dfu.Block()
    block.write_register(dfu.REG_CS_INDEX, 1270)
    block.write_register(dfu.REG_CS_LO, 0x1234ABCD)
    block.write_register(dfu.REG_CS_HI, 0x8000FFFF)
    assert block.read_register(dfu.REG_CS_LO) == 0x1234ABCD
    assert block.read_register(dfu.REG_CS_HI) == 0x8000FFFF
    assert block.read_register(dfu.REG_ID) == dfu.ID_VALUE
    assert block.read_register(0x7FF) == 0


def test_solve_reads_every_operand_after_it_is_written():
    known = set(dfu.SOLVE_INPUTS) | {"REF", "LAM", "SLAM", "THR", "ONE", "ZERO"}
    for dest, _, _, operands in dfu.SOLVE_OPS:
        assert set(operands) <= known, dest
        known.add(dest)
    assert {"COEF_A", "COEF_B", "COEF_C", "COEF_E", "F0", "F1", "F2", "F3"} <= known
    counts = {}
    for _, opcode, _, _ in dfu.SOLVE_OPS:
        counts[opcode] = counts.get(opcode, 0) + 1
    assert counts == {"FMA": 45, "ADD": 2, "CMPLT": 4, "SEED": 4}


def test_identity_system_solves_exactly():
    one = fp32.ONE
    inputs = {name: 0 for name in dfu.SOLVE_INPUTS}
    inputs["A00"] = float_bits(4.0)
    for name in ("A11", "A22", "A33"):
        inputs[name] = float_bits(3.0)
    inputs.update(B0=float_bits(4.0), B1=float_bits(8.0), B2=float_bits(-4.0), B3=float_bits(2.0))
    inputs["REF"] = float_bits(100.0)
    values = dfu.solve(inputs, lam=float_bits(0.25), slope_lam=one)
    result = [as_float(values[name]) for name, _ in dfu.COEF_FRACTIONS]
    assert result == pytest.approx([1.0 - 0.5 * 100.0, 2.0, -1.0, 0.5], rel=2 ** -15)


# C3: a coefficient that saturates in the conversion keeps the node's previous word

def test_fixed_point_saturation_edges():
    assert not fp32.fixed_saturates(float_bits(8191.75), 2)
    assert fp32.fixed_saturates(float_bits(8191.875), 2)
    assert not fp32.fixed_saturates(float_bits(-8191.625), 2)
    assert fp32.fixed_saturates(float_bits(-8191.875), 2)
    assert not fp32.fixed_saturates(float_bits(0.99997), 15)
    assert fp32.fixed_saturates(float_bits(-1.0), 15)
    assert fp32.fixed_saturates(0xFF800000, 10)
    assert not fp32.fixed_saturates(0x7FC00000, 10)


def gain_node(gain, ref):
    node = dfu.Node()
    node.ref = ref
    node.ref_valid = True
    for u in range(-24, 25, 12):
        for v in range(-24, 25, 12):
            z = (u * u - v * v) // 2
            node.add(u, v, z, round(gain * z), 100)
    return node


def test_saturated_coefficient_keeps_the_word():
    block = dfu.Block()
    block.write_register(dfu.REG_CS_INDEX, NODE_INDEX)
    block.write_register(dfu.REG_CS_LO, OLD_WORD & dfu.MASK32)
    block.write_register(dfu.REG_CS_HI, OLD_WORD >> 32)
    frame = dfu.Frame()

    block.retire_node(frame, NODE_INDEX, gain_node(0.9, 4000))
    assert block.counters["NODES_STORED"] == 1
    stored = block.read_correction(NODE_INDEX)
    assert stored != OLD_WORD

    # the same gain 4 m away from the node's reference puts a' = a - e ref below -8,192 units
    block.retire_node(frame, NODE_INDEX, gain_node(0.9, 16000))
    assert block.counters["NODES_SATURATED"] == 1
    assert block.counters["NODES_STORED"] == 1
    assert block.read_correction(NODE_INDEX) == stored

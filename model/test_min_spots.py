import functools

import numpy as np
import pytest

import dfu
import gen_cases
import scenes

# release 1.3: MIN_SPOTS on the workload's scene

WORKLOAD_KEPT = {0: 0, 2: 0, 6: 135, 15: 1271}
RECOMMENDED = 4
# rms and largest correction error in units, the specification's bound for the tilted plane
ERROR_BOUND = (2.0, 8)
# the specification's table: nodes kept, then over the pixels whose four nodes were stored their share in percent
# and the correction's error in units rms and largest
FIGURES = {
    ("workload", 6): (135, 88.8, 1.42, 7.4),
    ("workload", 4): (32, 97.0, 1.42, 7.4),
    ("workload", 3): (4, 99.7, 1.48, 10.5),
    ("512 dots", 6): (1103, 0.1, 0.67, 1.4),
    ("512 dots", 4): (378, 49.5, 1.57, 7.3),
    ("512 dots", 3): (173, 72.4, 1.70, 9.4),
}


def fitted_block(dots, value):
    scene = gen_cases.workload_scene()
    block = dfu.Block()
    block.write_register(dfu.REG_MIN_SPOTS, value)
    block.program_dots([(x, y) for x, y, _ in dots])
    block.send_spots(scene.spot_words(dots))
    users, lasts = dfu.frame_flags()
    block.flood(scene.flood_frame(0), users, lasts)
    return block, scene


LAYOUTS = {"512 dots": gen_cases.sparse_layout, "workload": scenes.densest_layout}


@functools.lru_cache(maxsize=None)
def corrected_run(layout, value):
    """Counters of the frame that fits, and the correction's error in the next, over pixels of four stored nodes."""
    block, scene = fitted_block(LAYOUTS[layout](), value)
    fitted = dict(block.counters)
    stored = np.array([block.outcomes[index] == "NODES_STORED" for index in range(dfu.NODE_COUNT)])
    words = scene.flood_frame(1)
    users, lasts = dfu.frame_flags()
    out = block.flood(words, users, lasts)
    error = ((out & 0xFFFF) - (words & 0xFFFF) + scene.error.reshape(-1)).reshape(dfu.HEIGHT, dfu.WIDTH)
    grid = stored.reshape(dfu.NODE_ROWS, dfu.NODE_COLUMNS)
    four = grid[:-1, :-1] & grid[1:, :-1] & grid[:-1, 1:] & grid[1:, 1:]
    pixels = np.repeat(np.repeat(four, dfu.PITCH, 0), dfu.PITCH, 1)
    return fitted, float(np.mean(pixels)), float(np.sqrt(np.mean(error[pixels] ** 2))), \
        float(np.max(np.abs(error[pixels])))


@functools.lru_cache(maxsize=None)
def workload_counters(value):
    if ("workload", value) in FIGURES:
        return corrected_run("workload", value)[0]
    block, _ = fitted_block(scenes.densest_layout(), value)
    return dict(block.counters)


@pytest.mark.parametrize("value", list(WORKLOAD_KEPT))
def test_workload_kept_nodes(value):
    counters = workload_counters(value)
    assert counters["NODES_SPARSE"] == WORKLOAD_KEPT[value]
    assert counters["NODES_STORED"] == dfu.NODE_COUNT - WORKLOAD_KEPT[value]


@pytest.mark.parametrize("layout, value", list(FIGURES))
def test_figures(layout, value):
    assert len(gen_cases.sparse_layout()) == 512
    fitted, coverage, rms, largest = corrected_run(layout, value)
    kept, share, rms_figure, largest_figure = FIGURES[layout, value]
    assert fitted["NODES_SPARSE"] == kept
    assert fitted["NODES_STORED"] == dfu.NODE_COUNT - kept
    assert (round(100 * coverage, 1), round(rms, 2), round(largest, 1)) == (share, rms_figure, largest_figure)


@pytest.mark.parametrize("layout", list(LAYOUTS))
def test_recommended_value_is_the_least_within_the_bound(layout):
    """A node's solve does not depend on MIN_SPOTS, so a lower value only adds pixels with their own errors, and
    the largest error cannot fall below that of RECOMMENDED - 1 at any value under it."""
    rms_bound, largest_bound = ERROR_BOUND
    _, coverage, rms, largest = corrected_run(layout, RECOMMENDED)
    assert rms <= rms_bound and largest <= largest_bound, f"{rms:.2f} units rms, {largest:.1f} at most"
    _, _, _, below = corrected_run(layout, RECOMMENDED - 1)
    assert below > largest_bound
    if layout == "512 dots":
        assert 0.45 <= coverage <= 0.55


def test_register_keeps_bits_3_to_0():
    block = dfu.Block()
    assert block.read_register(dfu.REG_MIN_SPOTS) == dfu.MIN_SPOTS == 6
    block.write_register(dfu.REG_MIN_SPOTS, 0xFFFFFFF2)
    assert block.read_register(dfu.REG_MIN_SPOTS) == 2
    for address in gen_cases.MIN_SPOTS_ALIASES:
        block.write_register(address, 0xF)
        assert block.read_register(address) == 0
    assert block.read_register(dfu.REG_MIN_SPOTS) == 2


def test_node_without_spots_fails_its_first_pivot():
    block = dfu.Block()
    block.write_register(dfu.REG_MIN_SPOTS, 0)
    block.retire_node(dfu.Frame(), 0, dfu.Node())
    _, values = block.solves[0]
    assert values["A00"] == 0 and values["F0"] == 1
    assert block.counters["NODES_PIVOT"] == 1 and block.counters["NODES_SPARSE"] == 0

    block.write_register(dfu.REG_MIN_SPOTS, 1)
    block.retire_node(dfu.Frame(), 1, dfu.Node())
    assert block.counters["NODES_SPARSE"] == 1 and 1 not in block.solves


def rows_in_flight():
    block = dfu.Block()
    words, users, lasts = gen_cases.partial(scenes.Scene(scenes.flat_wall(2.0)).flood_frame(0), 35)
    block.flood(words, users, lasts)
    assert block.frame.unsettled == {0}
    return block


def test_write_while_rows_are_in_flight_is_ambiguous():
    block = rows_in_flight()
    block.write_register(dfu.REG_MIN_SPOTS, 4)
    with pytest.raises(dfu.AmbiguousCase, match="MIN_SPOTS"):
        block.settle()

    block = rows_in_flight()
    block.write_register(dfu.REG_MIN_SPOTS, dfu.MIN_SPOTS)
    block.settle()


def frame_done():
    block = dfu.Block()
    users, lasts = dfu.frame_flags()
    block.flood(scenes.Scene(scenes.flat_wall(2.0)).flood_frame(0), users, lasts)
    return block


def test_write_after_a_frame_waits_for_its_last_rows():
    block = frame_done()
    block.write_register(dfu.REG_MIN_SPOTS, 4)
    with pytest.raises(dfu.AmbiguousCase, match="last node rows"):
        block.settle()

    block = frame_done()
    block.settle()
    block.write_register(dfu.REG_MIN_SPOTS, 4)
    block.settle()

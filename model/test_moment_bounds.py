import dfu
import moment_bounds


def test_supported_layout_never_saturates():
    bounds = [moment_bounds.field_bound(field)[0] for field in range(14)]
    assert max(bounds) == bounds[9]
    assert bounds[9] <= dfu.INT32_MAX
    assert bounds[0] == 2728


def test_twice_the_z_range_would_saturate():
    assert moment_bounds.field_bound(9, z_limit=2 * dfu.OFFSET_LIMIT + 1)[0] > dfu.INT32_MAX


def test_bound_layout_keeps_the_spacing_rules():
    _, layout = moment_bounds.field_bound(9)
    rows = [v for v, _ in layout]
    assert all(b - a >= moment_bounds.ROW_SPACING for a, b in zip(rows, rows[1:]))
    for _, offsets in layout:
        assert len(offsets) <= 32
        assert all(b - a >= moment_bounds.DOT_SPACING for a, b in zip(offsets, offsets[1:]))

"""Largest magnitude of every moment field for one node under the supported dot layout."""

import argparse

import dfu

WEIGHT_MAX = 127
DOT_SPACING = 16
ROW_SPACING = 3
OFFSETS = range(-2 * dfu.PITCH, 2 * dfu.PITCH)
FIELD_NAMES = ("W", "W U", "W V", "W z", "W U U", "W U V", "W U z", "W V V", "W V z", "W z z",
               "W r", "W U r", "W V r", "W z r")


def term_bound(field, weight, u, v, z_limit, r_limit):
    """Largest |term| that one spot adds to a field, over z and r within their limits."""
    z = z_limit
    r = r_limit
    products = (1, u, v, z, u * u, u * v, u * z, v * v, v * z, z * z, r, u * r, v * r, z * r)
    product = weight * abs(products[field])
    shift = dfu.MOMENT_SHIFTS[field]
    return max(abs(dfu.scaled_product(product, shift)), abs(dfu.scaled_product(-product, shift)))


def best_spaced(values, spacing):
    """Largest sum over offsets at least spacing apart, and the offsets; values maps offset to gain."""
    offsets = sorted(values)
    best = {}
    for k, offset in enumerate(offsets):
        take = values[offset]
        chosen = [offset]
        for earlier in reversed(offsets[:k]):
            if offset - earlier >= spacing:
                take += best[earlier][0]
                chosen = best[earlier][1] + chosen
                break
        skip = best[offsets[k - 1]] if k else (0, [])
        best[offset] = (take, chosen) if take > skip[0] else skip
    return best[offsets[-1]]


def field_bound(field, z_limit=dfu.OFFSET_LIMIT, r_limit=dfu.RESIDUAL_LIMIT):
    """Bound of one field over every layout that keeps the spacing rules, with the rows that reach it."""
    rows = {}
    for v in OFFSETS:
        gains = {u: term_bound(field, dfu.combined_weight(WEIGHT_MAX, u, v), u, v, z_limit, r_limit)
                 for u in OFFSETS}
        rows[v] = best_spaced(gains, DOT_SPACING)
    total, dotted = best_spaced({v: rows[v][0] for v in OFFSETS}, ROW_SPACING)
    return total, [(v, rows[v][1]) for v in dotted]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", action="store_true", help="print the dots that reach each bound")
    args = parser.parse_args()
    print(f"|z| <= {dfu.OFFSET_LIMIT}, |r| <= {dfu.RESIDUAL_LIMIT}, w <= {WEIGHT_MAX}, "
          f"dots {DOT_SPACING} pixels apart, dotted rows {ROW_SPACING} apart")
    worst = 0
    for field, name in enumerate(FIELD_NAMES):
        total, layout = field_bound(field)
        spots = sum(len(us) for _, us in layout)
        worst = max(worst, total)
        print(f"field {field:2d} sum {name:6s} bound {total:13,d}  {spots} spots on {len(layout)} rows")
        if args.layouts:
            for v, us in layout:
                print(f"    V {v:3d}: U {us}")
    margin = dfu.INT32_MAX - worst
    print(f"largest bound {worst:,d}, {margin:,d} below 2^31 - 1")
    if margin < 0:
        raise SystemExit("a field can saturate under the supported layout")


if __name__ == "__main__":
    main()

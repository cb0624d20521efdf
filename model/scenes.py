"""Synthetic scenes and dot layouts in the block's own units (depth in 0.25 mm)."""

import numpy as np

from dfu import HEIGHT, WIDTH

UNITS_PER_METRE = 4000

ROWS, COLUMNS = np.mgrid[0:HEIGHT, 0:WIDTH]


def metres(value):
    return value * UNITS_PER_METRE


# true surfaces

def flat_wall(distance):
    return np.full((HEIGHT, WIDTH), float(metres(distance)))


def tilted_plane(centre=2.0, slope_x=0.002, slope_y=-0.001):
    """Plane through the frame centre, slopes in metres per pixel."""
    depth = centre + slope_x * (COLUMNS - WIDTH / 2) + slope_y * (ROWS - HEIGHT / 2)
    return metres(depth)


def small_relief(base=2.0, span=0.03, seed=7):
    """Bumps between base and base + span that do not follow the image axes."""
    rng = np.random.default_rng(seed)
    relief = np.zeros((HEIGHT, WIDTH))
    for _ in range(3):
        kx, ky = rng.uniform(0.06, 0.12, size=2) * rng.choice([-1, 1], size=2)
        phase = rng.uniform(0, 2 * np.pi)
        relief += np.sin(kx * COLUMNS + ky * ROWS + phase)
    relief = (relief - relief.min()) / (relief.max() - relief.min())
    return metres(base + span * relief)


def camera_floor(height=1.2, focal=457.0, steepest=130):
    """Floor seen by a level camera from the given height, its top row where depth falls by
    steepest units a pixel row; the fall is Z^2 / (height focal) metres a row."""
    reach = height * focal
    top = np.sqrt(steepest / UNITS_PER_METRE * reach)
    return metres(reach / (ROWS + reach / top))


# flood errors

def phase_and_multipath(truth, offset=0.025, gain=0.015, bump=0.015, centre=(450, 300), radius=90):
    """Depth error of the flood map: a phase offset, a range gain and a multipath bump, in units."""
    distance = (COLUMNS - centre[0]) ** 2 + (ROWS - centre[1]) ** 2
    multipath = metres(bump) * np.exp(-distance / (2.0 * radius ** 2))
    return metres(offset) + gain * truth + multipath


def amplitude_of(truth, reflectivity=0.8):
    range_metres = truth / UNITS_PER_METRE
    return np.clip(reflectivity * 6000.0 / np.maximum(range_metres, 0.1) ** 2, 40, 4095)


def confidence_of(amplitude):
    return np.clip(np.round(amplitude / 160.0), 1, 15)


# depth noise, in units rms, grows with the square of range because the returned amplitude falls with it

FLOOD_NOISE_AT_1M = 1.125
SPOT_NOISE_AT_1M = 0.375


def flood_noise_of(truth):
    return FLOOD_NOISE_AT_1M * (truth / UNITS_PER_METRE) ** 2


def spot_noise_of(truth):
    return SPOT_NOISE_AT_1M * (truth / UNITS_PER_METRE) ** 2


class Scene:
    """A true surface, its flood frame with errors, and its spot depths."""

    def __init__(self, truth, error=phase_and_multipath, flood_noise=flood_noise_of, spot_noise=spot_noise_of,
                 dropout=0.01, seed=1):
        self.truth = np.asarray(truth, dtype=float)
        self.error = error(self.truth) if error else np.zeros_like(self.truth)
        self.flood_noise = flood_noise(self.truth) if callable(flood_noise) else flood_noise
        self.spot_noise = spot_noise(self.truth) if callable(spot_noise) else np.full(self.truth.shape, spot_noise)
        self.dropout = dropout
        self.seed = seed

    def flood_frame(self, frame=0):
        """Flood pixel words in raster order."""
        rng = np.random.default_rng([self.seed, frame])
        noisy = self.truth + self.error + rng.normal(0, self.flood_noise, self.truth.shape)
        depth = np.clip(np.round(noisy), 0, 65535).astype(np.int64)
        amplitude = np.round(amplitude_of(self.truth)).astype(np.int64)
        confidence = confidence_of(amplitude).astype(np.int64)
        confidence[rng.random(self.truth.shape) < self.dropout] = 0
        words = depth | (amplitude << 16) | (confidence << 28)
        return words.reshape(-1)

    def spot_words(self, dots, frame=0):
        """Spot stream data for a layout: depth [15:0], confidence [19:16]."""
        rng = np.random.default_rng([self.seed, frame, 1])
        words = []
        for x, y, confidence in dots:
            depth = int(np.clip(round(self.truth[y, x] + rng.normal(0, self.spot_noise[y, x])), 0, 65535))
            words.append(depth | (confidence << 16))
        return words


# dot layouts: lists of (x, y, spot confidence) in raster order

def grid(columns, rows, x0, x_step, y0, y_step, confidence=12):
    return [(x0 + x_step * i, y0 + y_step * j, confidence) for j in range(rows) for i in range(columns)]


def densest_layout():
    """The densest layout that the block takes at one pixel a cycle: 32 x 32 dots."""
    return grid(32, 32, 10, 20, 8, 15)


def denser_layout(rows=32, first_row=8, row_step=15, per_row=48, x_step=13, first_column=6):
    """More dots on a line than the accumulator absorbs in one line time."""
    dots = grid(per_row, rows, first_column, x_step, first_row, row_step)
    return dots[:1024]


def close_rows_layout(rows=32, first_row=2):
    """The supported layout with its dotted rows as close as allowed, 3 pixel rows apart."""
    return grid(32, rows, 10, 20, first_row, 3)


def undetected(dots, positions):
    """The same layout with the dots at the given (x, y) positions undetected."""
    dead = set(positions)
    return [(x, y, 0 if (x, y) in dead else confidence) for x, y, confidence in dots]

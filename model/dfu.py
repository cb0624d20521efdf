"""Bit-exact reference model of Vyatka-DFU at the level of its ports and registers."""

from fractions import Fraction
from pathlib import Path

import numpy as np

import fp32

WIDTH = 640
HEIGHT = 480
FRAME_PIXELS = WIDTH * HEIGHT
PITCH = 16
NODE_COLUMNS = 41
NODE_ROWS = 31
NODE_COUNT = NODE_COLUMNS * NODE_ROWS
DOT_ENTRIES = 1024
MIN_SPOTS = 6

MOMENT_SHIFTS = (0, 0, 0, 0, 0, 0, 2, 0, 2, 7, 0, 2, 2, 7)
RESIDUAL_LIMIT = 1023
OFFSET_LIMIT = 8191
SOLVE_INPUTS = ("A00", "A01", "A02", "A03", "A11", "A12", "A13", "A22", "A23", "A33",
                "B0", "B1", "B2", "B3")
COEF_FRACTIONS = (("COEF_A", 2), ("COEF_B", 10), ("COEF_C", 10), ("COEF_E", 15))

INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)
MASK32 = 0xFFFFFFFF

REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_IRQ_ENABLE = 0x003
REG_DOT_COUNT = 0x004
REG_LAMBDA = 0x005
REG_PIVOT_MIN = 0x006
REG_SLOPE_LAMBDA = 0x007
REG_MIN_SPOTS = 0x009
REG_FRAMES = 0x010
REG_FORMAT_ERRORS = 0x011
REG_SPOTS_ACCEPTED = 0x012
REG_SPOTS_DROPPED = 0x013
REG_NODES_STORED = 0x014
REG_NODES_SPARSE = 0x015
REG_NODES_SATURATED = 0x016
REG_NODES_PIVOT = 0x017
REG_NODES_ABORTED = 0x018
REG_SPOTS_OUT_OF_RANGE = 0x019
REG_CS_INDEX = 0x040
REG_CS_LO = 0x041
REG_CS_HI = 0x042
REG_DOT_BASE = 0x800

ID_VALUE = 0x56444655
LAMBDA_RESET = 0x44100000
PIVOT_MIN_RESET = 0x3F800000
SLOPE_LAMBDA_RESET = 0x44800000

COUNTERS = {
    "FRAMES": REG_FRAMES,
    "FORMAT_ERRORS": REG_FORMAT_ERRORS,
    "SPOTS_ACCEPTED": REG_SPOTS_ACCEPTED,
    "SPOTS_DROPPED": REG_SPOTS_DROPPED,
    "NODES_STORED": REG_NODES_STORED,
    "NODES_SPARSE": REG_NODES_SPARSE,
    "NODES_SATURATED": REG_NODES_SATURATED,
    "NODES_PIVOT": REG_NODES_PIVOT,
    "NODES_ABORTED": REG_NODES_ABORTED,
    "SPOTS_OUT_OF_RANGE": REG_SPOTS_OUT_OF_RANGE,
}

# a node row counts as surely handed out only this many pixel rows after the stream has passed it,
# because the exact cycle depends on the spot FIFO and the clusters
READY_GUARD_ROWS = 6


class AmbiguousCase(Exception):
    """The outcome depends on timing that the interface leaves free."""


# rounding helpers

def rne_divide(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def rne_shift_array(values, shift):
    values = np.asarray(values, dtype=np.int64)
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = np.int64(1) << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def scaled_product(product, shift):
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def saturating_add(total, term):
    value = total + term
    if value > INT32_MAX:
        return INT32_MAX, True
    if value < INT32_MIN:
        return INT32_MIN, True
    return value, False


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def spline_weight(offset):
    """B8(t) = round(256 B(|t|/16)) for the cubic B-spline; the table has no ties."""
    s = Fraction(abs(offset), PITCH)
    if s >= 2:
        return 0
    if s < 1:
        value = (4 - 6 * s * s + 3 * s ** 3) / 6
    else:
        value = (2 - s) ** 3 / 6
    return round(256 * value)


B8 = {offset: spline_weight(offset) for offset in range(-32, 33)}


# node moments

class Node:
    def __init__(self):
        self.fields = [0] * 14
        self.count = 0
        self.saturated = False
        self.ref = 0
        self.ref_valid = False

    def add(self, u, v, z, r, weight):
        products = (1, u, v, z, u * u, u * v, u * z, v * v, v * z, z * z, r, u * r, v * r, z * r)
        for k, product in enumerate(products):
            term = scaled_product(weight * product, MOMENT_SHIFTS[k])
            self.fields[k], overflow = saturating_add(self.fields[k], term)
            self.saturated |= overflow
        self.count = min(self.count + 1, 0xFFFF)

    def word(self):
        """The 512-bit node word as sixteen 32-bit fields."""
        status = self.count | (int(self.saturated) << 31)
        reference = (self.ref & 0xFFFF) | (int(self.ref_valid) << 16)
        return [field & MASK32 for field in self.fields] + [status, reference]


def combined_weight(w, u, v):
    return (w * B8[u] * B8[v] + 8192) >> 14


def support(x, y):
    """Grid nodes that a spot at (x, y) reaches, with its offsets from each."""
    base_x = x // PITCH
    base_y = y // PITCH
    for ny in range(base_y - 1, base_y + 3):
        if not 0 <= ny < NODE_ROWS:
            continue
        for nx in range(base_x - 1, base_x + 3):
            if not 0 <= nx < NODE_COLUMNS:
                continue
            yield ny, nx, x - PITCH * nx, y - PITCH * ny


# solve

def load_solve_ops(path=None):
    path = Path(path) if path else Path(__file__).with_name("solve_ops.txt")
    ops = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        dest, expression = (part.strip() for part in line.split("=", 1))
        words = expression.split()
        opcode, operands = words[0], words[1:]
        negate = False
        if operands and operands[0].startswith("-"):
            negate = True
            operands[0] = operands[0][1:]
        ops.append((dest, opcode, negate, tuple(operands)))
    return ops


SOLVE_OPS = load_solve_ops()


def solve_inputs(fields, ref):
    values = {name: fp32.int_to_fp(fields[k], MOMENT_SHIFTS[k]) for k, name in enumerate(SOLVE_INPUTS)}
    values["REF"] = fp32.int_to_fp(ref, 0)
    return values


def solve(inputs, lam=LAMBDA_RESET, thr=PIVOT_MIN_RESET, slope_lam=SLOPE_LAMBDA_RESET, ops=SOLVE_OPS):
    """Run the op list in order; returns every named value, FP32 patterns and flags."""
    values = dict(inputs)
    values.update(LAM=lam, SLAM=slope_lam, THR=thr, ONE=fp32.ONE, ZERO=0)
    for dest, opcode, negate, operands in ops:
        args = [values[name] for name in operands]
        if opcode == "FMA":
            values[dest] = fp32.fma(args[0], args[1], args[2], negate)
        elif opcode == "ADD":
            values[dest] = fp32.add(*args)
        elif opcode == "CMPLT":
            values[dest] = fp32.cmplt(*args)
        elif opcode == "SEED":
            values[dest] = fp32.seed(*args)
        else:
            raise ValueError(f"unknown operation {opcode}")
    return values


def coefficients(values):
    return [fp32.to_fixed(values[name], frac) for name, frac in COEF_FRACTIONS]


def coefficients_saturated(values):
    return any(fp32.fixed_saturates(values[name], frac) for name, frac in COEF_FRACTIONS)


def pack_coefficients(coefs):
    word = 0
    for k, coef in enumerate(coefs):
        word |= (coef & 0xFFFF) << (16 * k)
    return word


def unpack_coefficients(word):
    return [signed16(word >> (16 * k)) for k in range(4)]


def pivot_failed(values):
    return any(values[f"F{k}"] for k in range(4))


# sampler

def window_mean(depth, confidence, x, y):
    """Confidence-weighted 3 x 3 mean, or None when every confidence is zero."""
    d = depth[y - 1:y + 2, x - 1:x + 2].astype(np.int64)
    c = confidence[y - 1:y + 2, x - 1:x + 2].astype(np.int64)
    total = int(c.sum())
    if total == 0:
        return None, 0
    return rne_divide(int((c * d).sum()), total), total


def sample_spot(depth, confidence, x, y, spot_depth, spot_confidence):
    """Returns (m, r, w) for an accepted spot, or None for a dropped one."""
    mean, total = window_mean(depth, confidence, x, y)
    if mean is None or spot_confidence == 0:
        return None
    residual = spot_depth - mean
    if abs(residual) > RESIDUAL_LIMIT:
        return None
    weight = (spot_confidence * total + 8) >> 4
    if weight == 0:
        return None
    return mean, residual, weight


def position_valid(x, y):
    return 1 <= x <= WIDTH - 2 and 1 <= y <= HEIGHT - 2


# apply lane

def apply_corrections(depth, xs, ys, coef_table):
    """Corrected depth of pixels at (xs, ys); coef_table is NODE_COUNT x 4 (a, b, c, e)."""
    depth = np.asarray(depth, dtype=np.int64)
    xs = np.asarray(xs, dtype=np.int64)
    ys = np.asarray(ys, dtype=np.int64)
    fx = xs & 15
    fy = ys & 15
    base_x = xs >> 4
    base_y = ys >> 4
    total = np.zeros_like(depth)
    for j in (0, 1):
        for i in (0, 1):
            node = (base_y + j) * NODE_COLUMNS + base_x + i
            a, b, c, e = (coef_table[node, k] for k in range(4))
            u = xs - PITCH * (base_x + i)
            v = ys - PITCH * (base_y + j)
            fit = (a << 13) + ((b * u) << 5) + ((c * v) << 5) + e * depth
            weight = (fx if i else 16 - fx) * (fy if j else 16 - fy)
            total += weight * fit
    return np.clip(depth + rne_shift_array(total, 23), 0, 65535)


def frame_flags(lines=HEIGHT, first=True):
    """tuser and tlast of a well-formed frame, or of its first lines."""
    count = lines * WIDTH
    users = np.zeros(count, dtype=bool)
    users[0] = first
    lasts = np.arange(count) % WIDTH == WIDTH - 1
    return users, lasts


# frame state

class Frame:
    def __init__(self):
        self.depth = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        self.confidence = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        self.received = 0
        self.cursor = 0
        self.previous = None
        self.nodes = {}
        self.retired = set()
        self.aborted = False
        self.spots = []
        self.complete = False
        self.unsettled = set()


class Block:
    """Port-level state of the block; call the methods in the order the ports see the traffic."""

    def __init__(self):
        self.dot_low = [None] * DOT_ENTRIES
        self.dot_high = [None] * DOT_ENTRIES
        self.reset_core()

    def reset_core(self):
        self.coefs = np.zeros((NODE_COUNT, 4), dtype=np.int64)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.control = 1
        self.status = 0
        self.irq_enable = 0
        self.dot_count = 0
        self.lam = LAMBDA_RESET
        self.pivot_min = PIVOT_MIN_RESET
        self.slope_lam = SLOPE_LAMBDA_RESET
        self.min_spots = MIN_SPOTS
        self.tail_in_flight = False
        self.cs_index = 0
        self.held_dot_low = 0
        self.held_cs_low = 0
        self.position = 0
        self.spot_entry = 0
        self.frame = None
        self.last_frame = None
        self.ambiguities = []
        self.solves = {}
        self.outcomes = {}

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # register port

    def write_register(self, address, value):
        value &= MASK32
        if address == REG_CONTROL:
            self.control = value & 1
        elif address == REG_STATUS:
            self.status &= ~value
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 7
        elif address == REG_DOT_COUNT:
            self.dot_count = min(value & 0x7FF, DOT_ENTRIES)
        elif address == REG_LAMBDA:
            self.lam = value
        elif address == REG_PIVOT_MIN:
            self.pivot_min = value
        elif address == REG_SLOPE_LAMBDA:
            self.slope_lam = value
        elif address == REG_MIN_SPOTS:
            self.write_min_spots(value & 0xF)
        elif address == REG_CS_INDEX:
            self.cs_index = value & 0x7FF
        elif address == REG_CS_LO:
            self.held_cs_low = value
        elif address == REG_CS_HI:
            self.write_correction(self.cs_index, (value << 32) | self.held_cs_low)
        elif address >= REG_DOT_BASE:
            entry = (address - REG_DOT_BASE) >> 1
            if address & 1:
                self.dot_low[entry] = self.held_dot_low
                self.dot_high[entry] = value
            else:
                self.held_dot_low = value

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_DOT_COUNT:
            return self.dot_count
        if address == REG_LAMBDA:
            return self.lam
        if address == REG_PIVOT_MIN:
            return self.pivot_min
        if address == REG_SLOPE_LAMBDA:
            return self.slope_lam
        if address == REG_MIN_SPOTS:
            return self.min_spots
        for name, counter_address in COUNTERS.items():
            if address == counter_address:
                return self.counters[name]
        if address == REG_CS_INDEX:
            return self.cs_index
        if address in (REG_CS_LO, REG_CS_HI):
            word = self.read_correction(self.cs_index)
            return word & MASK32 if address == REG_CS_LO else word >> 32
        if address >= REG_DOT_BASE:
            entry = (address - REG_DOT_BASE) >> 1
            half = self.dot_high[entry] if address & 1 else self.dot_low[entry]
            if half is None:
                raise AmbiguousCase(f"dot entry {entry} read before it was written")
            return half
        return 0

    def write_min_spots(self, value):
        # A cluster compares the count when it prefetches a node, so a row in flight may see either value.
        frame = self.frame
        if value != self.min_spots:
            if frame is not None and frame.unsettled:
                self.ambiguities.append(f"MIN_SPOTS written while node rows {sorted(frame.unsettled)} may be in flight")
            if self.tail_in_flight:
                self.ambiguities.append("MIN_SPOTS written while the last node rows of a frame may be in flight")
        self.min_spots = value

    def write_correction(self, node, word):
        if node < NODE_COUNT:
            self.coefs[node] = unpack_coefficients(word)

    def read_correction(self, node):
        if node >= NODE_COUNT:
            raise AmbiguousCase(f"correction store word {node} is outside the grid")
        return pack_coefficients(int(value) for value in self.coefs[node])

    def program_dots(self, positions):
        """Calibration writes as the register port makes them, then DOT_COUNT."""
        for entry, (x, y) in enumerate(positions):
            self.write_register(REG_DOT_BASE + 2 * entry, x | (y << 16))
            self.write_register(REG_DOT_BASE + 2 * entry + 1, 0)
        self.write_register(REG_DOT_COUNT, len(positions))

    def send_spots(self, words):
        for entry, word in enumerate(words):
            self.spot_word(word, user=entry == 0, last=entry == len(words) - 1)

    # spot stream

    def spot_word(self, data, user=False, last=False):
        if user:
            self.spot_entry = 0
        if self.spot_entry < DOT_ENTRIES:
            self.dot_high[self.spot_entry] = data & 0xFFFFF
        else:
            self.count("FORMAT_ERRORS")
            self.status |= 4
        self.spot_entry = min(self.spot_entry + 1, DOT_ENTRIES)

    # flood stream

    def flood(self, words, users, lasts):
        """Feed accepted flood pixels; returns the corrected output words in order."""
        words = np.asarray(words, dtype=np.int64)
        users = np.asarray(users, dtype=bool)
        lasts = np.asarray(lasts, dtype=bool)
        outputs = np.zeros(len(words), dtype=np.int64)
        if len(words) == 0:
            return outputs

        positions = np.empty(len(words), dtype=np.int64)
        starts = np.flatnonzero(users)
        bounds = [0] + [int(start) for start in starts if start > 0] + [len(words)]
        counter = self.position
        early_start = []
        for begin, end in zip(bounds[:-1], bounds[1:]):
            if users[begin]:
                if counter != 0:
                    early_start.append(begin)
                counter = 0
            span = np.arange(end - begin, dtype=np.int64)
            positions[begin:end] = (counter + span) % FRAME_PIXELS
            counter = int((counter + end - begin) % FRAME_PIXELS)
        self.position = counter

        xs = positions % WIDTH
        ys = positions // WIDTH
        line_errors = lasts != (xs == WIDTH - 1)
        pixel_errors = line_errors.copy()
        frame_starts = np.flatnonzero(positions == 0)
        cuts = sorted(set([0] + [int(start) for start in frame_starts] + [len(words)]))
        early = set(early_start)

        # a pixel that breaks more than one frame rule counts once
        for begin, end in zip(cuts[:-1], cuts[1:]):
            if positions[begin] == 0:
                if begin in early or not users[begin]:
                    pixel_errors[begin] = True
                if begin in early and self.frame is not None:
                    self.abort(self.frame, self.frame.received // WIDTH)
                self.end_frame()
                self.frame = Frame()
                self.count("FRAMES")
            frame = self.frame

            segment = slice(begin, end)
            outputs[segment] = self.apply(words[segment], xs[segment], ys[segment])

            broken = int(np.count_nonzero(pixel_errors[segment]))
            if broken:
                self.count("FORMAT_ERRORS", broken)
                self.status |= 4
            errors = np.flatnonzero(line_errors[segment])
            split = begin + int(errors[0]) if len(errors) else end
            self.receive(frame, words[begin:split], positions[begin:split])
            if split < end:
                self.abort(frame, int(ys[split]))
                self.receive(frame, words[split:end], positions[split:end])

            if frame.received == FRAME_PIXELS:
                frame.complete = True
                self.status |= 1
                self.end_frame()
        return outputs

    def apply(self, words, xs, ys):
        depth = words & 0xFFFF
        corrected = apply_corrections(depth, xs, ys, self.coefs)
        return (words & ~0xFFFF) | corrected

    def receive(self, frame, words, positions):
        if len(words) == 0:
            return
        ys = positions // WIDTH
        xs = positions % WIDTH
        frame.depth[ys, xs] = words & 0xFFFF
        frame.confidence[ys, xs] = (words >> 28) & 0xF
        frame.received = int(positions[-1]) + 1
        self.sample(frame)
        self.retire_ready(frame)

    def abort(self, frame, error_row):
        if frame.aborted:
            return
        if frame.unsettled:
            self.ambiguities.append(f"format error at row {error_row} while node rows "
                                    f"{sorted(frame.unsettled)} may be in flight")
        frame.aborted = True

    def settle(self):
        """Let the open frame's ready rows retire, as after a long idle time; raise on any timing question."""
        frame = self.frame
        if frame is not None:
            for row in sorted(frame.unsettled):
                self.retire_row(frame, row)
            frame.unsettled = set()
        self.tail_in_flight = False
        if self.ambiguities:
            raise AmbiguousCase("; ".join(self.ambiguities))

    # sampler and accumulator

    def sample(self, frame):
        while frame.cursor < self.dot_count:
            entry = frame.cursor
            low = self.dot_low[entry]
            if low is None:
                raise AmbiguousCase(f"dot entry {entry} is active but was never written")
            x = low & 0x3FF
            y = (low >> 16) & 0x1FF
            in_order = frame.previous is None or (y, x) > frame.previous
            if not position_valid(x, y) or not in_order:
                self.count("SPOTS_DROPPED")
                frame.cursor += 1
                continue
            if frame.received <= (y + 1) * WIDTH + x + 1:
                return
            high = self.dot_high[entry]
            if high is None:
                raise AmbiguousCase(f"dot entry {entry} has no spot depth")
            frame.previous = (y, x)
            frame.cursor += 1
            result = sample_spot(frame.depth, frame.confidence, x, y, high & 0xFFFF, (high >> 16) & 0xF)
            if result is None:
                self.count("SPOTS_DROPPED")
                continue
            self.count("SPOTS_ACCEPTED")
            mean, residual, weight = result
            frame.spots.append((x, y, mean, residual, weight))
            self.accumulate(frame, x, y, mean, residual, weight)

    def accumulate(self, frame, x, y, mean, residual, weight):
        for ny, nx, u, v in support(x, y):
            combined = combined_weight(weight, u, v)
            if combined == 0:
                continue
            node = frame.nodes.setdefault(ny * NODE_COLUMNS + nx, Node())
            reference = node.ref if node.ref_valid else mean
            z = mean - reference
            if abs(z) > OFFSET_LIMIT:
                self.count("SPOTS_OUT_OF_RANGE")
                continue
            if not node.ref_valid:
                node.ref = mean
                node.ref_valid = True
            node.add(u, v, z, residual, combined)

    # band manager and clusters

    def row_state(self, frame, row):
        """A node row is handed out once the stream has passed pixel row 16 r + 32."""
        if frame.received == FRAME_PIXELS:
            return "ready"
        full_rows = frame.received // WIDTH
        if full_rows >= PITCH * row + 33 + READY_GUARD_ROWS:
            return "ready"
        if full_rows >= PITCH * row + 33:
            return "unsettled"
        return "waiting"

    def retire_ready(self, frame):
        frame.unsettled = set()
        if frame.received >= READY_GUARD_ROWS * WIDTH:
            self.tail_in_flight = False
        for row in range(NODE_ROWS):
            if row in frame.retired:
                continue
            state = self.row_state(frame, row)
            if state == "ready":
                self.retire_row(frame, row)
            elif state == "unsettled":
                frame.unsettled.add(row)
            else:
                break

    def end_frame(self):
        frame = self.frame
        if frame is None:
            return
        for row in range(NODE_ROWS):
            if row not in frame.retired:
                self.retire_row(frame, row)

        # dots that a short frame never reached count as dropped
        remaining = self.dot_count - frame.cursor
        if remaining > 0:
            self.count("SPOTS_DROPPED", remaining)
        self.status |= 2
        self.last_frame = frame
        self.frame = None
        # the rows retired here are solved after the frame's last pixel
        self.tail_in_flight = True

    def retire_row(self, frame, row):
        frame.retired.add(row)
        for column in range(NODE_COLUMNS):
            index = row * NODE_COLUMNS + column
            self.retire_node(frame, index, frame.nodes.get(index, Node()))

    def retire_node(self, frame, index, node):
        """Count the node's outcome, which self.outcomes keeps by node (None: stored while updates are off)."""
        if frame.aborted:
            self.retire_as(index, "NODES_ABORTED")
            return
        # at MIN_SPOTS 0 a node with no spots is solved, and A00 = 0 fails its first pivot
        if node.count < self.min_spots:
            self.retire_as(index, "NODES_SPARSE")
            return
        if node.saturated:
            self.retire_as(index, "NODES_SATURATED")
            return
        values = solve(solve_inputs(node.fields, node.ref), self.lam, self.pivot_min, self.slope_lam)
        self.solves[index] = (node, values)
        if pivot_failed(values):
            self.retire_as(index, "NODES_PIVOT")
            return
        if coefficients_saturated(values):
            self.retire_as(index, "NODES_SATURATED")
            return
        if not self.control:
            self.outcomes[index] = None
            return
        self.coefs[index] = coefficients(values)
        self.retire_as(index, "NODES_STORED")

    def retire_as(self, index, counter):
        self.outcomes[index] = counter
        self.count(counter)

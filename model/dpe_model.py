"""Bit-exact reference model of the Rhinestone-DPE depth engine."""

import numpy as np

TILE_SIZE = 32
WINDOW_SIZE = 64
OUTPUT_SIZE = 28
VIEWS = 4
ENTRIES = 9
LANES = 8
GROUPS = TILE_SIZE // LANES
TILE_BEATS = 1088
DEPTH_BEATS = 392
PARAMETER_WORDS = 1 + 2 * VIEWS * ENTRIES
FILL_SLOTS = 128
MAX_SAD = 6375
COORDINATE_LIMIT = 131072


# Integer helpers

def wrap32(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFFFFFF
    return np.where(value >= 1 << 31, value - (1 << 32), value)


def trunc_div(numerator, denominator):
    numerator = np.asarray(numerator, dtype=np.int64)
    denominator = np.asarray(denominator, dtype=np.int64)
    quotient = np.abs(numerator) // np.abs(denominator)
    return np.where((numerator < 0) != (denominator < 0), -quotient, quotient)


# Homographies

def plane_matrix(h0, delta, plane):
    """Working matrix Hp of one or more views, each entry wrapped to 32 bits."""
    return wrap32(np.asarray(h0, dtype=np.int64) + plane * np.asarray(delta, dtype=np.int64))


def project(h, x, y):
    h = np.asarray(h, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    u = h[0] * x + h[1] * y + h[2]
    v = h[3] * x + h[4] * y + h[5]
    w = h[6] * x + h[7] * y + h[8]
    return u, v, w


# Projection of row ends

def project_row(h, y):
    """Window coordinates in 1/1024 pixel at x = 0 and x = 32 of rows y, with the row's validity."""
    ends = []
    valid = np.ones(np.shape(y), dtype=bool)
    for end in (0, TILE_SIZE):
        u, v, w = project(h, end, y)
        valid &= w > 0
        safe_w = np.where(w > 0, w, 1)
        column = trunc_div(1024 * u, safe_w)
        row = trunc_div(1024 * v, safe_w)
        for quotient in (column, row):
            valid &= (quotient >= -COORDINATE_LIMIT) & (quotient < COORDINATE_LIMIT)
        ends.append((column, row))
    (x_start, y_start), (x_end, y_end) = ends
    return valid, x_start, y_start, x_end, y_end


# Lane coordinates and rounding

def lane_coordinates(start, end):
    """Coordinates of columns 0..31 between a row's end points, on the last axis."""
    start = np.asarray(start, dtype=np.int64)[..., None]
    end = np.asarray(end, dtype=np.int64)[..., None]
    column = np.arange(TILE_SIZE, dtype=np.int64)
    return start + ((column * (end - start)) >> 5)


def round_coordinate(coordinate):
    """Integer pixel and sixteenths of a 1/1024 coordinate, rounded to nearest with ties up."""
    rounded = (np.asarray(coordinate, dtype=np.int64) + 32) >> 6
    return rounded >> 4, rounded & 15


def footprint_inside(xi, yi):
    return (xi >= 0) & (xi <= WINDOW_SIZE - 2) & (yi >= 0) & (yi <= WINDOW_SIZE - 2)


def lane_positions(h):
    """Row validity [32] and lane coordinates x, y [32, 32] in 1/1024 pixel of one view, indexed [row, column]."""
    rows = np.arange(TILE_SIZE, dtype=np.int64)
    valid, x_start, y_start, x_end, y_end = project_row(h, rows)
    x = lane_coordinates(np.where(valid, x_start, 0), np.where(valid, x_end, 0))
    y = lane_coordinates(np.where(valid, y_start, 0), np.where(valid, y_end, 0))
    return valid, x, y


def lane_footprints(h):
    """Footprints (xi, yi, fx, fy, inside) of the 32x32 tile for one view, indexed [row, column]."""
    valid, x, y = lane_positions(h)
    xi, fx = round_coordinate(x)
    yi, fy = round_coordinate(y)
    inside = valid[:, None] & footprint_inside(xi, yi)
    return xi, yi, fx, fy, inside


# Bilinear interpolation

def bilinear_sum(window, xi, yi, fx, fy, inside):
    """Weighted sum of the 2x2 footprint with eight fraction bits, zero where outside."""
    window = np.asarray(window, dtype=np.int64)
    column = np.where(inside, xi, 0)
    row = np.where(inside, yi, 0)
    a = window[row, column]
    b = window[row, column + 1]
    c = window[row + 1, column]
    d = window[row + 1, column + 1]
    top = (16 - fx) * a + fx * b
    bottom = (16 - fx) * c + fx * d
    return np.where(inside, (16 - fy) * top + fy * bottom, 0)


def interpolate(window, xi, yi, fx, fy, inside):
    return (bilinear_sum(window, xi, yi, fx, fy, inside) + 128) >> 8


def cache_reads(yi, inside):
    """Cache reads of each (row, lane group): one per distinct top line of its inside lanes, at least one."""
    reads = np.ones((TILE_SIZE, GROUPS), dtype=np.int64)
    for row in range(TILE_SIZE):
        for group in range(GROUPS):
            lanes = slice(group * LANES, (group + 1) * LANES)
            lines = set(yi[row, lanes][inside[row, lanes]].tolist())
            reads[row, group] = max(1, len(lines))
    return reads


# Costs

def view_sad(reference, pixels, inside):
    """5x5 sums of absolute differences at the 28x28 centres, the maximum where any pixel is outside."""
    difference = np.abs(np.asarray(reference, dtype=np.int64) - pixels)
    sums = np.zeros((OUTPUT_SIZE, OUTPUT_SIZE), dtype=np.int64)
    outside = np.zeros((OUTPUT_SIZE, OUTPUT_SIZE), dtype=bool)
    for dy in range(5):
        for dx in range(5):
            sums += difference[dy:dy + OUTPUT_SIZE, dx:dx + OUTPUT_SIZE]
            outside |= ~inside[dy:dy + OUTPUT_SIZE, dx:dx + OUTPUT_SIZE]
    return np.where(outside, MAX_SAD, sums)


def pixel_cost(sads):
    """Sum of the two smallest view sums, over the first axis."""
    ordered = np.sort(np.asarray(sads, dtype=np.int64), axis=0)
    return ordered[0] + ordered[1]


def plane_sads(reference, windows, matrices):
    sads = []
    for view in range(VIEWS):
        xi, yi, fx, fy, inside = lane_footprints(matrices[view])
        pixels = interpolate(windows[view], xi, yi, fx, fy, inside)
        sads.append(view_sad(reference, pixels, inside))
    return np.stack(sads)


def plane_cost(reference, windows, matrices):
    return pixel_cost(plane_sads(reference, windows, matrices))


# Sweep and fit

class Sweep:
    """Sweep state of the 28x28 centres: best cost and plane, costs at the planes either side, latest cost."""

    def __init__(self, cost):
        cost = np.asarray(cost, dtype=np.int64)
        self.best = cost.copy()
        self.plane = np.zeros_like(cost)
        self.cost_below = cost.copy()
        self.cost_above = cost.copy()
        self.latest = cost.copy()
        self.planes = 1

    def update(self, cost):
        cost = np.asarray(cost, dtype=np.int64)
        plane = self.planes
        lower = cost < self.best
        self.cost_above = np.where(~lower & (self.plane + 1 == plane), cost, self.cost_above)
        self.cost_below = np.where(lower, self.latest, self.cost_below)
        self.best = np.where(lower, cost, self.best)
        self.plane = np.where(lower, plane, self.plane)
        self.latest = cost
        self.planes += 1


def sweep(costs):
    """Sweep a sequence of per-plane cost arrays."""
    state = None
    for cost in costs:
        if state is None:
            state = Sweep(cost)
        else:
            state.update(cost)
    return state


def fit_offset(best, cost_below, cost_above, plane, planes):
    """Parabola offset in sixteenths of a plane."""
    best = np.asarray(best, dtype=np.int64)
    cost_below = np.asarray(cost_below, dtype=np.int64)
    cost_above = np.asarray(cost_above, dtype=np.int64)
    plane = np.asarray(plane, dtype=np.int64)
    denominator = cost_below - 2 * best + cost_above
    difference = cost_below - cost_above
    magnitude = np.minimum(8, (8 * np.abs(difference)) // np.where(denominator > 0, denominator, 1))
    offset = np.sign(difference) * magnitude
    none = (plane == 0) | (plane == planes - 1) | (denominator <= 0)
    return np.where(none, 0, offset)


def depth_index(state):
    return 16 * state.plane + fit_offset(state.best, state.cost_below, state.cost_above, state.plane, state.planes)


# Whole tile

def run_tile(reference, windows, planes, h0, delta):
    """Index and cost arrays [28, 28] of one tile, indexed by output row and column."""
    state = None
    for plane in range(planes):
        cost = plane_cost(reference, windows, plane_matrix(h0, delta, plane))
        if state is None:
            state = Sweep(cost)
        else:
            state.update(cost)
    return depth_index(state), state.best


def tile_slots(planes, h0, delta):
    """Issue and fill slots of one tile."""
    slots = FILL_SLOTS
    for plane in range(planes):
        matrices = plane_matrix(h0, delta, plane)
        for view in range(VIEWS):
            xi, yi, fx, fy, inside = lane_footprints(matrices[view])
            slots += int(cache_reads(yi, inside).sum())
    return slots


# Stream formats

def tile_beats(reference, windows):
    """The 1,088 beats of a tile as 128-bit integers, pixel n of a beat in bits 8n+7:8n."""
    pieces = [np.asarray(reference, dtype=np.uint8).reshape(-1, 16)]
    for view in range(VIEWS):
        pieces.append(np.asarray(windows[view], dtype=np.uint8).reshape(-1, 16))
    return [int.from_bytes(row.tobytes(), "little") for row in np.concatenate(pieces)]


def split_tile(beats):
    """Reference tile [32, 32] and windows [4, 64, 64] from the 1,088 beats of a tile."""
    if len(beats) != TILE_BEATS:
        raise ValueError(f"a tile has {TILE_BEATS} beats, got {len(beats)}")
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    pixels = np.frombuffer(data, dtype=np.uint8).astype(np.int64)
    reference = pixels[:TILE_SIZE * TILE_SIZE].reshape(TILE_SIZE, TILE_SIZE)
    windows = pixels[TILE_SIZE * TILE_SIZE:].reshape(VIEWS, WINDOW_SIZE, WINDOW_SIZE)
    return reference, windows


def parameter_words(planes, h0, delta):
    """Register words of a tile: PLANES, then H0[v][i], then DELTA[v][i], as unsigned 32-bit values."""
    if not 1 <= planes <= 256:
        raise ValueError(f"plane count {planes} outside 1..256")
    entries = np.concatenate([np.asarray(h0).reshape(-1), np.asarray(delta).reshape(-1)])
    if entries.min() < -(1 << 31) or entries.max() >= 1 << 31:
        raise ValueError("homography entry outside signed 32 bits")
    return [planes - 1] + [int(value) & 0xFFFFFFFF for value in entries]


def split_parameters(words):
    """Plane count, H0 [4, 9] and DELTA [4, 9] from the 73 register words of a tile."""
    if len(words) != PARAMETER_WORDS:
        raise ValueError(f"a tile has {PARAMETER_WORDS} parameter words, got {len(words)}")
    planes = (words[0] & 0xFF) + 1
    entries = wrap32(np.asarray(words[1:], dtype=np.int64))
    return planes, entries[:VIEWS * ENTRIES].reshape(VIEWS, ENTRIES), entries[VIEWS * ENTRIES:].reshape(VIEWS, ENTRIES)


def depth_beats(index, cost):
    """The 392 depth beats of a tile, {cost, index} of the even column in bits 31:0 and of the odd one in 63:32."""
    index = np.asarray(index, dtype=np.int64)
    cost = np.asarray(cost, dtype=np.int64)
    if index.min() < 0 or index.max() > 0xFFFF or cost.min() < 0 or cost.max() > 0xFFFF:
        raise ValueError("index or cost outside 16 bits")
    pixel = (cost << 16) | index
    beats = [int(pixel[row, column]) | int(pixel[row, column + 1]) << 32
             for row in range(OUTPUT_SIZE) for column in range(0, OUTPUT_SIZE, 2)]
    assert len(beats) == DEPTH_BEATS
    return beats


def run_stream(beats, words):
    """Depth beats of a sequence of tiles, from the pixel beats and parameter words of every tile."""
    tiles = len(beats) // TILE_BEATS
    if len(beats) != tiles * TILE_BEATS or len(words) != tiles * PARAMETER_WORDS:
        raise ValueError("beats and parameter words do not describe whole tiles")
    output = []
    for tile in range(tiles):
        reference, windows = split_tile(beats[tile * TILE_BEATS:(tile + 1) * TILE_BEATS])
        planes, h0, delta = split_parameters(words[tile * PARAMETER_WORDS:(tile + 1) * PARAMETER_WORDS])
        index, cost = run_tile(reference, windows, planes, h0, delta)
        output.extend(depth_beats(index, cost))
    return output


# Feature bus pass-through

def feature_pass(inputs):
    """Outputs (valid, data, sideband) of each cycle for inputs of each cycle; None where not yet known."""
    outputs = []
    held = (None, None)
    for cycle in range(len(inputs)):
        valid = None
        if cycle >= 2:
            valid, data, sideband = inputs[cycle - 2]
            if valid:
                held = (data, sideband)
        outputs.append((valid,) + held)
    return outputs

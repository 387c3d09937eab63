"""Checks of the reference model against hand-worked examples."""

import math
from fractions import Fraction

import numpy as np

import dpe_model as model

ONE = 1 << 16


def translation(column, row):
    return [ONE, 0, column * ONE, 0, ONE, row * ONE, 0, 0, ONE]


def test_rounding_examples():
    assert model.round_coordinate(31) == (0, 0)
    assert model.round_coordinate(32) == (0, 1)
    assert model.round_coordinate(511) == (0, 8)
    for fraction in range(992, 1024):
        assert model.round_coordinate(5 * 1024 + fraction) == (6, 0)
    assert model.round_coordinate(991) == (0, 15)
    assert model.round_coordinate(-32) == (0, 0)
    assert model.round_coordinate(-33) == (-1, 15)


def test_projection_truncates_toward_zero():
    h = [0, 0, -ONE, 0, 0, ONE, 0, 0, 3 * ONE]
    valid, x_start, y_start, x_end, y_end = model.project_row(h, np.array([0]))
    assert valid[0]
    assert x_start[0] == -341 and x_end[0] == -341
    assert y_start[0] == 341


def test_lane_interpolation_floors():
    x = model.lane_coordinates(np.array(0), np.array(-1))
    assert x[0] == 0 and x[1] == -1 and x[31] == -1
    x = model.lane_coordinates(np.array(0), np.array(33))
    assert x[1] == 1 and x[31] == 31


def test_invalid_rows():
    rows = np.arange(2)
    valid = model.project_row([0] * 9, rows)[0]
    assert not valid.any()
    behind = [-value for value in translation(16, 16)]
    valid = model.project_row(behind, rows)[0]
    assert not valid.any()
    inside = model.lane_footprints(behind)[4]
    assert not inside.any()

    # x = 128 pixels at the row start is out of range, 128 - 1/1024 is not
    edge = [0, 0, 128 * ONE, 0, 0, 0, 0, 0, ONE]
    assert not model.project_row(edge, rows)[0].any()
    edge[2] -= 64
    assert model.project_row(edge, rows)[0].all()


def test_interpolation():
    window = np.zeros((64, 64), dtype=np.int64)
    window[0, 0] = 4
    window[0, 1] = 196
    xi, fx = model.round_coordinate(511)
    assert model.interpolate(window, xi, 0, fx, 0, True) == 100

    # a weighted sum of exactly one half rounds up
    window[0, 0] = 0
    window[0, 1] = 1
    assert model.interpolate(window, 0, 0, 8, 0, True) == 1
    assert model.interpolate(window, 0, 0, 7, 0, True) == 0
    window[:2, :2] = 255
    assert model.interpolate(window, 0, 0, 15, 15, True) == 255


def test_footprint_edges():
    assert model.footprint_inside(0, 62)
    assert not model.footprint_inside(63, 0)
    assert not model.footprint_inside(0, -1)


def test_maximum_sad():
    reference = np.zeros((32, 32), dtype=np.int64)
    pixels = np.full((32, 32), 255, dtype=np.int64)
    inside = np.ones((32, 32), dtype=bool)
    assert (model.view_sad(reference, pixels, inside) == 6375).all()
    pixels[:] = 0
    inside[10, 10] = False
    sad = model.view_sad(reference, pixels, inside)
    assert sad[8, 8] == 6375 and sad[6, 8] == 6375 and sad[5, 8] == 0 and sad[8, 5] == 0
    assert model.pixel_cost(np.array([6375, 10, 6375, 20])) == 30
    assert model.pixel_cost(np.array([6375] * 4)) == 12750


def test_ties_keep_lower_plane():
    state = model.sweep([np.array(5), np.array(3), np.array(3), np.array(4)])
    assert state.plane == 1 and state.best == 3
    assert state.cost_below == 5 and state.cost_above == 3
    assert model.depth_index(state) == 24

    state = model.sweep([np.array(7)] * 16)
    assert state.plane == 0 and model.depth_index(state) == 0


def test_fit():
    assert model.fit_offset(10, 20, 14, 3, 8) == 3
    assert model.fit_offset(10, 14, 20, 3, 8) == -3
    assert model.fit_offset(10, 20, 14, 0, 8) == 0
    assert model.fit_offset(10, 20, 14, 7, 8) == 0
    assert model.fit_offset(10, 10, 10, 3, 8) == 0
    assert model.fit_offset(10, 9, 10, 3, 8) == 0
    assert model.fit_offset(0, 100, 0, 3, 8) == 8
    assert model.fit_offset(0, 100, 1, 3, 8) == 7


def test_wrap():
    h0 = [(1 << 31) - 1] + [0] * 8
    delta = [1] + [0] * 8
    assert model.plane_matrix(h0, delta, 1)[0] == -(1 << 31)
    assert model.plane_matrix(h0, delta, 2)[0] == -(1 << 31) + 1


def test_cache_reads():
    # lanes at y = 10.5 + 0.3k take lines 10, 11 and 12 as top lines
    y = np.array([[round(1024 * (10.5 + 0.3 * k)) for k in range(32)]])
    yi = model.round_coordinate(y)[0]
    inside = np.ones((1, 32), dtype=bool)
    reads = model.cache_reads(np.repeat(yi, 32, axis=0), np.repeat(inside, 32, axis=0))
    assert reads[0, 0] == 3
    inside[:] = False
    assert model.cache_reads(np.repeat(yi, 32, axis=0), np.repeat(inside, 32, axis=0))[0, 0] == 1


def test_ramp_tile():
    # A column ramp matches exactly at plane 1, and planes 0 and 2 are shifted by -1 and +2 pixels.
    reference = 4 * np.arange(16, 48)[None, :].repeat(32, axis=0)
    windows = np.tile(4 * np.arange(64)[None, :].repeat(64, axis=0), (4, 1, 1))
    h0 = np.array([translation(15, 16)] * 4)
    delta = np.zeros((4, 9), dtype=np.int64)
    delta[:, 2] = ONE
    index, cost = model.run_tile(reference, windows, 2, h0, delta)
    assert (index == 16).all() and (cost == 0).all()

    plane_zero = np.array([translation(15, 16)] * 4)
    plane_one = np.array([translation(16, 16)] * 4)
    plane_two = np.array([translation(18, 16)] * 4)
    costs = [model.plane_cost(reference, windows, matrices) for matrices in (plane_zero, plane_one, plane_two)]
    assert (costs[0] == 200).all() and (costs[1] == 0).all() and (costs[2] == 400).all()
    state = model.sweep(costs)
    assert (model.depth_index(state) == 14).all()


def test_dead_views():
    reference = np.full((32, 32), 9, dtype=np.int64)
    windows = np.full((4, 64, 64), 9, dtype=np.int64)
    h0 = np.array([[0] * 9, [-value for value in translation(16, 16)], translation(16, 16), translation(16, 16)])
    sads = model.plane_sads(reference, windows, h0)
    assert (sads[0] == 6375).all() and (sads[1] == 6375).all() and (sads[2:] == 0).all()


def test_formats():
    generator = np.random.RandomState(1)
    reference = generator.randint(0, 256, (32, 32))
    windows = generator.randint(0, 256, (4, 64, 64))
    beats = model.tile_beats(reference, windows)
    assert len(beats) == 1088
    assert beats[0] & 0xFF == reference[0, 0] and beats[1] >> 120 == reference[0, 31]
    assert beats[64] & 0xFF == windows[0, 0, 0] and beats[67] >> 120 == windows[0, 0, 63]
    parsed_reference, parsed_windows = model.split_tile(beats)
    assert (parsed_reference == reference).all() and (parsed_windows == windows).all()

    h0 = generator.randint(-(1 << 31), 1 << 31, (4, 9), dtype=np.int64)
    delta = generator.randint(-(1 << 31), 1 << 31, (4, 9), dtype=np.int64)
    words = model.parameter_words(256, h0, delta)
    assert words[0] == 255 and words[1] == int(h0[0, 0]) & 0xFFFFFFFF and words[37] == int(delta[0, 0]) & 0xFFFFFFFF
    planes, parsed_h0, parsed_delta = model.split_parameters(words)
    assert planes == 256 and (parsed_h0 == h0).all() and (parsed_delta == delta).all()

    index = np.arange(784).reshape(28, 28)
    cost = 12750 - index
    beats = model.depth_beats(index, cost)
    assert len(beats) == 392
    assert beats[0] == (12749 << 48) | (1 << 32) | (12750 << 16) | 0
    assert beats[14] == ((12750 - 29) << 48) | (29 << 32) | ((12750 - 28) << 16) | 28


def test_feature_pass():
    inputs = [(1, 10, 1), (0, 11, 2), (1, 12, 3), (0, 13, 4), (0, 14, 5)]
    outputs = model.feature_pass(inputs)
    assert outputs[0] == (None, None, None)
    assert outputs[2] == (1, 10, 1)
    assert outputs[3] == (0, 10, 1)
    assert outputs[4] == (1, 12, 3)


def scalar_tile(reference, windows, planes, h0, delta):
    """Plain rational arithmetic, one pixel at a time, for comparison with the vectorized model."""
    costs = []
    for plane in range(planes):
        sads = []
        for view in range(4):
            h = [(int(h0[view][i]) + plane * int(delta[view][i]) + (1 << 31)) % (1 << 32) - (1 << 31)
                 for i in range(9)]
            pixels = {}
            for y in range(32):
                ends = []
                for x in (0, 32):
                    u = h[0] * x + h[1] * y + h[2]
                    v = h[3] * x + h[4] * y + h[5]
                    w = h[6] * x + h[7] * y + h[8]
                    if w <= 0:
                        break
                    ends.append((math.trunc(Fraction(1024 * u, w)), math.trunc(Fraction(1024 * v, w))))
                if len(ends) < 2 or not all(-131072 <= value < 131072 for end in ends for value in end):
                    continue
                for x in range(32):
                    column = ends[0][0] + math.floor(Fraction(x * (ends[1][0] - ends[0][0]), 32))
                    row = ends[0][1] + math.floor(Fraction(x * (ends[1][1] - ends[0][1]), 32))
                    column = math.floor(Fraction(column, 64) + Fraction(1, 2))
                    row = math.floor(Fraction(row, 64) + Fraction(1, 2))
                    xi, fx, yi, fy = column // 16, column % 16, row // 16, row % 16
                    if 0 <= xi <= 62 and 0 <= yi <= 62:
                        window = windows[view]
                        top = (16 - fx) * int(window[yi][xi]) + fx * int(window[yi][xi + 1])
                        bottom = (16 - fx) * int(window[yi + 1][xi]) + fx * int(window[yi + 1][xi + 1])
                        pixels[x, y] = math.floor(Fraction((16 - fy) * top + fy * bottom, 256) + Fraction(1, 2))
            sad = {}
            for cy in range(2, 30):
                for cx in range(2, 30):
                    block = [(x, y) for y in range(cy - 2, cy + 3) for x in range(cx - 2, cx + 3)]
                    if all(position in pixels for position in block):
                        sad[cx, cy] = sum(abs(int(reference[y][x]) - pixels[x, y]) for x, y in block)
                    else:
                        sad[cx, cy] = 6375
            sads.append(sad)
        costs.append({centre: sum(sorted(sad[centre] for sad in sads)[:2]) for centre in sads[0]})

    index = np.zeros((28, 28), dtype=np.int64)
    cost = np.zeros((28, 28), dtype=np.int64)
    for (cx, cy) in costs[0]:
        best, plane, below, above = costs[0][cx, cy], 0, None, None
        for number in range(1, planes):
            value = costs[number][cx, cy]
            if value < best:
                best, plane, below = value, number, costs[number - 1][cx, cy]
            elif number == plane + 1:
                above = value
        offset = 0
        if 0 < plane < planes - 1 and below - 2 * best + above > 0:
            magnitude = min(8, math.floor(Fraction(8 * abs(below - above), below - 2 * best + above)))
            offset = magnitude if below > above else -magnitude
        index[cy - 2][cx - 2] = 16 * plane + offset
        cost[cy - 2][cx - 2] = best
    return index, cost


def test_against_scalar():
    generator = np.random.RandomState(7)
    for trial in range(2):
        reference = generator.randint(0, 256, (32, 32))
        windows = generator.randint(0, 256, (4, 64, 64))
        h0 = np.zeros((4, 9), dtype=np.int64)
        delta = np.zeros((4, 9), dtype=np.int64)
        for view in range(4):
            h0[view] = [ONE + generator.randint(-9000, 9000), generator.randint(-9000, 9000),
                        generator.randint(-8 * ONE, 40 * ONE),
                        generator.randint(-20000, 20000), ONE + generator.randint(-9000, 9000),
                        generator.randint(-8 * ONE, 40 * ONE),
                        generator.randint(-400, 400), generator.randint(-400, 400),
                        ONE + generator.randint(-6000, 6000)]
            delta[view] = [0, 0, generator.randint(-ONE, ONE), 0, 0, generator.randint(-ONE, ONE),
                           generator.randint(-100, 100), 0, generator.randint(-3000, 3000)]

        # view 3 turns w negative at x = 32 in its lower rows
        h0[3, 6:8] = [-600, -2000]
        planes = 4
        expected_index, expected_cost = scalar_tile(reference, windows, planes, h0, delta)
        index, cost = model.run_tile(reference, windows, planes, h0, delta)
        assert (cost == expected_cost).all()
        assert (index == expected_index).all()
        assert (cost < 12750).any() and (index % 16 != 0).any()


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} checks passed")

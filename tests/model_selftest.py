#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import os
import sys
from decimal import ROUND_HALF_UP, Decimal
from fractions import Fraction

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sre_model as model  # noqa: E402

failures = []


def check(name, condition, detail=""):
    if condition:
        print("PASS %s" % name)
    else:
        print("FAIL %s %s" % (name, detail))
        failures.append(name)


# Plant faults that the checks must catch

def break_coefficients():
    model.COEFFICIENTS[5, 1] += 1


def break_fit():
    original = model.fit_offset
    model.fit_offset = lambda a, b, c, winner: -original(a, b, c, winner)


def break_fill():
    def fill_from_right(checked):
        reversed_fill, reversed_marks = original(checked[::-1])
        return reversed_fill[::-1].copy(), reversed_marks[::-1].copy()
    original = model.occlusion_fill
    model.occlusion_fill = fill_from_right


def break_rebuild():
    original = model.rebuild_cost
    model.rebuild_cost = lambda forward, penalty1, penalty2: original(forward, penalty1, penalty2 + 1)


def break_view_map():
    original = model.view_map

    def holes_as_normal(filled_disparity, filled, weight):
        disparity, kind = original(filled_disparity, filled, weight)
        return disparity, np.where(kind == model.KIND_HOLE, model.KIND_NORMAL, kind)
    model.view_map = holes_as_normal


def break_fifo():
    model.FIFO_DEPTH = 17


def break_limit():
    original = model.interpolate
    model.interpolate = lambda grid, position, limits=None: original(grid, position, (0, 1023))


def break_pass_through():
    model.limit_pair = lambda data: data


def break_filler():
    model.black_pair = lambda: 0


def break_line_setting():
    original = model.line_setting_from_packet
    model.line_setting_from_packet = lambda data: original(data & 0x7FFF)


FAULTS = {
    "coefficients": break_coefficients,
    "fit": break_fit,
    "fill": break_fill,
    "rebuild": break_rebuild,
    "view_map": break_view_map,
    "fifo": break_fifo,
    "limit": break_limit,
    "pass_through": break_pass_through,
    "filler": break_filler,
    "line_setting": break_line_setting,
}


# Checks

def lagrange_taps(phase):
    """Exact cubic Lagrange weights for taps at -1, 0, 1 and 2 at offset phase/16."""
    f = Fraction(phase, 16)
    return [-f * (f - 1) * (f - 2) / 6, (f + 1) * (f - 1) * (f - 2) / 2,
            -(f + 1) * f * (f - 2) / 2, (f + 1) * f * (f - 1) / 6]


def round_away(value):
    """256 x value rounded half away from zero."""
    scaled = Decimal(value.numerator * 256) / Decimal(value.denominator)
    return int(scaled.quantize(Decimal(1), rounding=ROUND_HALF_UP))


def test_coefficients():
    print("coefficient table")
    sums = model.COEFFICIENTS.sum(axis=1)
    check("every phase sums to 256", np.all(sums == 256), "sums %s" % sums.tolist())
    derived = []
    for phase in range(16):
        taps = lagrange_taps(phase)
        outer = [round_away(taps[0]), round_away(taps[2]), round_away(taps[3])]
        derived.append([outer[0], 256 - sum(outer), outer[1], outer[2]])
    check("table equals rounded cubic Lagrange weights", np.array_equal(np.array(derived), model.COEFFICIENTS),
          "derived %s" % derived)


def test_minimum_identity():
    print("path minimum identity")
    rng = np.random.default_rng(11)
    worst = 0
    for trial in range(20):
        width = 40
        cost = rng.integers(0, 17, size=(width, model.DISPARITIES))
        penalty2 = int(rng.integers(0, 240))
        penalty1 = int(rng.integers(0, penalty2 + 1))
        path = model.forward_path(cost, penalty1, penalty2)
        for x in range(1, width):
            spread = model.neighbour_minimum(path[x - 1], penalty1)
            fast = model.path_minimum_update(cost[x], spread, path[x - 1].min(), penalty2)
            if fast != path[x].min():
                worst += 1
        if path.max() > 255:
            worst += 1
    check("M(x) = min(U - M(x-1), V + P2) on 20 random rows, L within 8 bits", worst == 0,
          "%d mismatches" % worst)


def test_rebuilt_cost():
    print("rebuilt cost")
    rng = np.random.default_rng(12)
    mismatches = 0
    for penalty1, penalty2 in ((8, 96), (239, 239), (0, 0), (30, 200)):
        cost = rng.integers(0, 17, size=(60, model.DISPARITIES))
        cost[:20, 40:] = 16
        forward = model.forward_path(cost, penalty1, penalty2)
        rebuilt = model.rebuild_cost(forward, penalty1, penalty2)
        mismatches += int(np.count_nonzero(rebuilt != cost))
    check("C rebuilt from Lf equals C at four penalty pairs", mismatches == 0, "%d values differ" % mismatches)


def test_fit():
    print("quarter-pixel fit")
    cases = [
        # (a, b, c, winner, disparity)
        ((20, 10, 14), 5, 21),
        ((14, 10, 20), 5, 19),
        ((20, 10, 19), 5, 20),
        ((30, 10, 10), 5, 22),
        ((18, 10, 18), 5, 20),
        ((40, 10, 12), 0, 0),
        ((40, 10, 12), 63, 252),
    ]
    for (a, b, c), winner, expected in cases:
        total = np.full((1, model.DISPARITIES), 400, dtype=np.int64)
        total[0, winner] = b
        if winner > 0:
            total[0, winner - 1] = a
        if winner < model.DISPARITIES - 1:
            total[0, winner + 1] = c
        got = int(model.left_disparity(total)[0])
        check("fit a=%d b=%d c=%d at d*=%d gives %d" % (a, b, c, winner, expected), got == expected,
              "got %d" % got)


def test_fill():
    print("occlusion fill")
    occluded = model.OCCLUDED
    checked = np.array([occluded, occluded, 8, 12, occluded, occluded, 20, occluded])
    disparity, filled = model.occlusion_fill(checked)
    check("fill from the left, first kept pixel at the border",
          disparity.tolist() == [8, 8, 8, 12, 12, 12, 20, 20] and filled.tolist() == [1, 1, 0, 0, 1, 1, 0, 1],
          "got %s %s" % (disparity.tolist(), filled.tolist()))
    checked = np.full(80, occluded)
    checked[70] = 40
    disparity, filled = model.occlusion_fill(checked)
    check("first kept pixel beyond 63 gives 0 before it",
          np.all(disparity[:70] == 0) and np.all(disparity[70:] == 40) and filled.sum() == 79,
          "got %s" % disparity.tolist())
    disparity, filled = model.occlusion_fill(np.full(20, occluded))
    check("row without a kept pixel fills 0", np.all(disparity == 0) and np.all(filled == 1))


def test_view_map():
    print("view disparity map")
    filled_disparity = np.array([0, 0, 0, 0, 0, 0, 16, 16, 16, 0, 0, 0])
    filled = np.array([0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0])
    disparity, kind = model.view_map(filled_disparity, filled, 128)
    check("foreground moves 2 pixels left and uncovers a hole of 2",
          disparity.tolist() == [0, 0, 0, 0, 16, 16, 16, 0, 0, 0, 0, 0]
          and kind.tolist() == [0, 0, 0, 0, 0, 1, 0, 2, 2, 0, 0, 0],
          "got %s %s" % (disparity.tolist(), kind.tolist()))
    filled_disparity = np.array([0] * 8 + [8] * 4)
    disparity, kind = model.view_map(filled_disparity, np.zeros(12, dtype=np.int64), 128)
    check("positions after the frontier become holes with the disparity at the frontier",
          disparity.tolist() == [0] * 7 + [8] * 5 and kind.tolist() == [0] * 11 + [2],
          "got %s %s" % (disparity.tolist(), kind.tolist()))
    disparity, kind = model.view_map(np.array([0, 8, 8, 0]), np.array([0, 1, 0, 0]), 128)
    check("a larger disparity replaces a landed pixel",
          disparity.tolist() == [8, 8, 0, 0] and kind.tolist() == [1, 0, 2, 0],
          "got %s %s" % (disparity.tolist(), kind.tolist()))


def test_synthesis():
    print("view synthesis")
    width = 16
    luma = np.arange(width) * 40 + 100
    chroma = np.where(np.arange(width) % 2 == 0, 300, 700)
    pixels = model.join_pixel(luma, chroma)
    zero = np.zeros(width, dtype=np.int64)
    normal = np.zeros(width, dtype=np.int64)
    out = model.view_synthesis(pixels, pixels, zero, normal, 128, model.Settings())
    check("zero disparity returns the input pixel", np.array_equal(out, pixels),
          "got %s" % [hex(value) for value in out])
    position = np.array([16 * 5 + 8])
    sample = int(model.interpolate(luma, position)[0])
    check("half-pixel luma sample on a ramp is the midpoint", sample == 100 + 40 * 5 + 20, "got %d" % sample)


def test_sample_limit():
    print("sample limit")
    cases = [
        # (grid, phase, sample before the limit)
        ([30, 4, 4, 4], 1, 3),
        ([19, 4, 4, 4], 2, 3),
        ([993, 1019, 1019, 1019], 1, 1020),
        ([4, 1019, 1019, 1019], 8, 1082),
        ([1019, 4, 4, 4], 8, -59),
        ([500, 4, 4, 500], 0, 4),
        ([4, 1019, 4, 4], 0, 1019),
    ]
    for grid, phase, before in cases:
        position = np.array([16 + phase])
        got = int(model.interpolate(grid, position)[0])
        expected = min(max(before, 4), 1019)
        check("grid %s at phase %d gives %d, limited to %d" % (grid, phase, before, expected), got == expected,
              "got %d" % got)

    # Test the eyes with limited samples: release 1.1 took the nearer eye at these values
    chroma = np.full(16, 512)
    zero = np.zeros(16, dtype=np.int64)
    settings = model.Settings(64, 8, 96, 1, 1)
    left = model.join_pixel(np.full(16, 1021), chroma)
    right = model.join_pixel(np.full(16, 1016), chroma)
    out = model.view_synthesis(left, right, zero, zero, 64, settings)
    check("luma 1021 and 1016 at threshold code 1 blend to 1018", np.all(out == model.join_pixel(1018, 512)),
          "got %s" % [hex(value) for value in out[:2]])
    luma = np.full(16, 512)
    left = model.join_pixel(luma, np.full(16, 3))
    right = model.join_pixel(luma, np.full(16, 8))
    out = model.view_synthesis(left, right, zero, zero, 64, settings)
    check("chroma 3 and 8 at threshold code 1 blend to 5", np.all(out == model.join_pixel(512, 5)),
          "got %s" % [hex(value) for value in out[:2]])


def scalar_row(left_rows, right_rows, m, settings):
    """Every stage of one row again, in plain scalar Python, to cross-check the array code."""
    height = len(left_rows)
    width = len(left_rows[m])

    def luma(rows, row, x):
        return int(rows[min(max(row, 0), height - 1)][min(max(x, 0), width - 1)]) & 0x3FF

    def census_word(rows, x):
        centre = luma(rows, m, x)
        word = 0
        for bit, (row, offset) in enumerate(model.CENSUS_NEIGHBOURS):
            if luma(rows, m + row, x + offset) < centre:
                word |= 1 << bit
        return word

    left_census = [census_word(left_rows, x) for x in range(width)]
    right_census = [census_word(right_rows, x) for x in range(width)]
    cost = [[16 if x - d < 0 else bin(left_census[x] ^ right_census[x - d]).count("1")
             for d in range(64)] for x in range(width)]

    def run_path(order):
        path = {}
        previous = None
        for x in order:
            if previous is None:
                path[x] = list(cost[x])
            else:
                last = path[previous]
                lowest = min(last)
                row = []
                for d in range(64):
                    spread = last[d]
                    if d > 0:
                        spread = min(spread, last[d - 1] + settings.penalty1)
                    if d < 63:
                        spread = min(spread, last[d + 1] + settings.penalty1)
                    row.append(cost[x][d] + min(spread - lowest, settings.penalty2))
                path[x] = row
            previous = x
        return path

    forward = run_path(range(width))
    backward = run_path(range(width - 1, -1, -1))
    total = [[forward[x][d] + backward[x][d] for d in range(64)] for x in range(width)]
    winners = [min(range(64), key=lambda d: (total[x][d], d)) for x in range(width)]
    right = [min((d for d in range(64) if xr + d < width), key=lambda d: (total[xr + d][d], d))
             for xr in range(width)]
    return left_census, right_census, cost, forward, backward, total, winners, right


def test_scalar_cross_check():
    print("array code against a scalar recomputation")
    rng = np.random.default_rng(13)
    for width, settings in ((40, model.Settings(64, 8, 96, 16, 16)), (23, model.Settings(0, 0, 0, 1, 1))):
        left_rows = [model.join_pixel(rng.integers(0, 1024, width), rng.integers(0, 1024, width)) for _ in range(3)]
        right_rows = [np.roll(row, -3) for row in left_rows]
        for m in range(3):
            stages = model.render_row(left_rows, right_rows, m, settings)
            left_census, right_census, cost, forward, backward, total, winners, right = scalar_row(
                left_rows, right_rows, m, settings)
            same = (stages.census_left.tolist() == left_census
                    and stages.census_right.tolist() == right_census
                    and stages.cost.tolist() == cost
                    and stages.forward.tolist() == [forward[x] for x in range(width)]
                    and stages.backward.tolist() == [backward[x] for x in range(width)]
                    and stages.total.tolist() == total
                    and (np.argmin(stages.total, axis=1)).tolist() == winners
                    and stages.right.tolist() == right)
            check("row %d of a %d-pixel frame at P1=%d P2=%d" % (m, width, settings.penalty1, settings.penalty2),
                  same)


def scalar_synthesis(left_pixels, right_pixels, disparity, kind, weight, settings):
    """Output pixels of one view in plain scalar Python."""
    width = len(left_pixels)

    def sample(grid, position):
        base = position // 16
        phase = position % 16
        total = 0
        for tap in range(4):
            index = min(max(base - 1 + tap, 0), len(grid) - 1)
            total += int(model.COEFFICIENTS[phase][tap]) * grid[index]
        return min(max((total + 128) >> 8, 4), 1019)

    def eye(pixels, u, position):
        luma = [int(pixel) & 0x3FF for pixel in pixels]
        chroma = [(int(pixel) >> 10) & 0x3FF for pixel in pixels]
        if u % 2 == 0:
            grid = [chroma[2 * i] for i in range((width - 1) // 2 + 1)]
            chroma_position = position // 2
        else:
            grid = [chroma[2 * i + 1] for i in range((width - 2) // 2 + 1)]
            chroma_position = (position - 16) // 2
        return sample(luma, position), sample(grid, chroma_position)

    result = []
    for u in range(width):
        value = int(disparity[u])
        left_y, left_c = eye(left_pixels, u, 16 * u + (weight * value + 32) // 64)
        right_y, right_c = eye(right_pixels, u, 16 * u - ((256 - weight) * value + 32) // 64)
        if kind[u] == model.KIND_HOLE:
            y, c = right_y, right_c
        elif kind[u] == model.KIND_FILLED:
            y, c = left_y, left_c
        elif (abs(left_y - right_y) > 4 * settings.threshold_luma
              or abs(left_c - right_c) > 4 * settings.threshold_chroma):
            y, c = (left_y, left_c) if weight <= 128 else (right_y, right_c)
        else:
            y = ((256 - weight) * left_y + weight * right_y + 128) >> 8
            c = ((256 - weight) * left_c + weight * right_c + 128) >> 8
        result.append(c << 10 | y)
    return result


def test_synthesis_cross_check():
    print("view synthesis against a scalar recomputation")
    rng = np.random.default_rng(14)
    for width in (16, 17, 64):
        left = model.join_pixel(rng.integers(0, 1024, width), rng.integers(0, 1024, width))
        right = model.join_pixel(rng.integers(0, 1024, width), rng.integers(0, 1024, width))
        disparity = rng.integers(0, 253, width)
        kind = rng.integers(0, 3, width)
        for baseline in (0, 37, 64, 128):
            settings = model.Settings(baseline, 8, 96, int(rng.integers(0, 40)), int(rng.integers(0, 40)))
            for view in (0, 1):
                weight = model.view_weight(baseline, view)
                fast = model.view_synthesis(left, right, disparity, kind, weight, settings).tolist()
                slow = scalar_synthesis(left, right, disparity, kind, weight, settings)
                check("width %d, B = %d, view %d" % (width, baseline, view), fast == slow)


def test_stream():
    print("stream rules")
    beats = [model.Beat(10 + 7 * n, n, config=True) for n in range(17)]
    beats.append(model.Beat(10 + model.LATENCY, 99, config=True))
    stream = model.run_stream(beats)
    forwarded = [output.input_cycle for output in stream.outputs]
    check("the 17th event inside D is discarded, an event D after the first is kept",
          len(forwarded) == 17 and 10 + 7 * 16 not in forwarded and 10 + model.LATENCY in forwarded,
          "forwarded %s" % forwarded)

    entries = [model.Beat(100, 1, config=True), model.Reset(200, 4), model.Beat(206, 2, config=True),
               model.Beat(207, 3, config=True), model.Beat(214, 4, line_start=True)]
    stream = model.run_stream(entries)
    forwarded = [output.input_cycle for output in stream.outputs]
    check("reset drops older outputs, discards to edge e2+3 and needs a frame start",
          forwarded == [207], "forwarded %s" % forwarded)

    # Close the last word of row 2 100 cycles late, so that row 1 leaves as its input
    codes = [0, 1, 2, 3, 4, 5, 1018, 1019, 1020, 1021, 1022, 1023]
    beats = []
    for row in range(3):
        tick = 1000 + row * model.SHORTEST_LINE
        for x in range(16):
            if row == 1:
                components = [codes[(x + 3 * part) % len(codes)] for part in range(4)]
            else:
                components = [512, 300, 512, 700]
            data = sum(component << (10 * part) for part, component in enumerate(components))
            arrival = 48 * 2 + model.ON_TIME_SLACK + 100 if row == 2 and x == 15 else 7 * x
            beats.append(model.Beat(tick + arrival, data, frame_start=row == 0 and x == 0, line_start=x == 0,
                                    line_end=x == 15))
    stream = model.run_stream(beats)
    passed = [output for output in stream.outputs if output.row is not None and output.row.index == 1]
    wrong = 0
    for output in passed:
        limited = sum(min(max((output.beat.data >> shift) & 0x3FF, 4), 1019) << shift for shift in range(0, 40, 10))
        wrong += int(output.kind != 1 or output.data != limited)
    check("the row before a late row leaves as its input pair limited to 4-1019",
          [row.outcome for row in stream.frames[0].rows] == ["render", "input", "open"] and len(passed) == 16
          and wrong == 0, "%d of %d beats wrong" % (wrong, len(passed)))


def test_fillers():
    print("rows cut off by the next tick")

    # Send one-row frames of 1,920 beats, beat x at 8x + 850 (late by 250 cycles) and at 8x + 600 (on time)
    width = 1920
    beats = []
    ticks = []
    for number, offset in enumerate((850, 600)):
        tick = 1000 + number * 6 * model.LINE_TIMEOUT
        ticks.append(tick)
        for x in range(width):
            beats.append(model.Beat(tick + (8 * x + offset if x else 0), 0x2AA55AA55 + x, frame_start=x == 0,
                                    line_start=x == 0, line_end=x == width - 1))
    stream = model.run_stream(beats)

    # The internal tick 65,200 cycles after the late row's line start cuts it off. Pixel 1,898 is issued,
    # because beat 1,894 leaves 65,202 cycles after the line start, and the next 21 leave black.
    black = (512 << 10 | 64) << 20 | 512 << 10 | 64
    late, on_time = ([output for output in stream.outputs if output.row is not None and output.row.tick == tick]
                     for tick in ticks)
    check("the late row leaves pixels 1899 to 1919 black (luma 64, chroma 512) and the rest unspecified",
          [(output.kind, output.data) for output in late] == [(3, 0)] * 1899 + [(1, black)] * 21,
          "black at %d positions" % sum(output.data == black for output in late))
    check("the on-time row leaves no black pixel",
          len(on_time) == width and all(output.kind == 1 and output.data != black for output in on_time))

    # Follow an on-time row with a short row of 1,914 beats (319 of 320 words) at 8x + 850, then at 8x + 851
    def short_frame(offset):
        beats = []
        for row, (count, slack) in enumerate(((width, 600), (1914, offset))):
            tick = 1000 + row * model.SHORTEST_LINE
            for x in range(count):
                beats.append(model.Beat(tick + (8 * x + slack if x else 0), 0x2AA55AA55 + x, frame_start=row + x == 0,
                                        line_start=x == 0, line_end=x == count - 1))
        stream = model.run_stream(beats)
        rows = stream.frames[0].rows
        return ([row.outcome for row in rows],
                [(output.kind, output.data) for output in stream.outputs if output.row is rows[1]])

    outcomes, short = short_frame(850)
    check("a short row late by 250 cycles leaves pixels 1899 to 1913 black and follows an input row",
          outcomes == ["input", "open"] and short == [(3, 0)] * 1899 + [(1, black)] * 15,
          "outcomes %s, black at %d positions" % (outcomes, sum(data == black for _, data in short)))
    outcomes, short = short_frame(851)
    check("a short row late by 251 cycles leaves no pixel specified, nor does the row before it",
          outcomes == ["open", "open"] and short == [(3, 0)] * 1914, "outcomes %s" % outcomes)


def test_line_setting():
    print("line period setting")
    packet = model.packet_from_line_setting
    taken = [model.line_setting_from_packet(data) for data in
             (packet(1000, 511), packet(16400, 300), packet(22226, 224), packet(32767, 511),
              packet(18522, 224) | 1 << 15 | (2**15 - 1) << 25)]
    expected = [(16300, 0), (16400, 100), (22226, 224), (32767, 296), (18522, 224)]
    check("L and E limited to 16,300 and up and min(E, 296, L - 16,300), reserved bits ignored",
          [(setting.line_period, setting.pass_delay) for setting in taken] == expected,
          "taken %s" % taken)
    check("D = 3L + 300: 49,200 at reset, 55,866 at L = 18,522",
          model.RESET_LINE_SETTING.latency == 49200 and taken[4].latency == 55866)

    # Send a packet, a frame of two rows at L = 18,522 whose last beats come at 900, late for E = 0 and on
    # time for E = 224, then a reset and a packet after it
    entries = [model.Beat(100, packet(18522, 224), line_end=True, config=True),
               model.Beat(200, 5, config=True)]
    for row in range(2):
        tick = 1000 + row * 18518
        entries += [model.Beat(tick + (900 if x == 15 else 9 * x), x, frame_start=row == 0 and x == 0,
                               line_start=x == 0, line_end=x == 15) for x in range(16)]
    entries += [model.Reset(200000, 4), model.Beat(200100, 6, config=True)]
    stream = model.run_stream(entries)
    latency = [(output.input_cycle, output.latency) for output in stream.outputs]
    ticks = model.line_ticks(stream, 1000 + 18518 + 5 * 18522)
    internal = [cycle for kind, cycle in ticks if kind == "internal"]
    check("packets before the frame leave at 49,200, the frame's beats at 55,866, a packet after reset at 49,200",
          latency[0] == (100, 49200) and latency[1] == (200, 49200)
          and all(value == 55866 for cycle, value in latency[2:-1]) and latency[-1] == (200100, 49200),
          "latency %s" % latency[:3])
    check("internal ticks every L = 18,522 after the frame's last row",
          internal[:3] == [19518 + 18522 * n for n in (1, 2, 3)], "internal ticks %s" % internal[:3])
    check("row 0 on time at E = 224 and rendered, row 1 cut by the reset",
          [row.outcome for row in stream.frames[0].rows] == ["render", "open"],
          "outcomes %s" % [row.outcome for row in stream.frames[0].rows])


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against worked values.")
    parser.add_argument("--break", dest="fault", choices=sorted(FAULTS),
                        help="plant a fault in one stage first; the test must then fail")
    arguments = parser.parse_args()
    if arguments.fault:
        print("planting fault: %s" % arguments.fault)
        FAULTS[arguments.fault]()

    test_coefficients()
    test_minimum_identity()
    test_rebuilt_cost()
    test_fit()
    test_fill()
    test_view_map()
    test_synthesis()
    test_sample_limit()
    test_scalar_cross_check()
    test_synthesis_cross_check()
    test_stream()
    test_fillers()
    test_line_setting()

    if failures:
        print("MODEL SELFTEST FAIL: %d checks failed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("MODEL SELFTEST PASS")


if __name__ == "__main__":
    main()

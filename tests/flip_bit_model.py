#!/usr/bin/env python3
"""Flipped cost store bit in the model"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import make_cases  # noqa: E402
import sre_model as model  # noqa: E402

BANKS = 15
WORD_DISPARITIES = 32


def row_numbers(stream):
    """Running row number of every real line tick, counted as the input unit counts it."""
    last = max([output.output_cycle for output in stream.outputs] + [0])
    numbers = {}
    number = 0
    for kind, cycle in model.line_ticks(stream, last):
        if kind == "reset":
            number = 0
            continue
        number += 1
        if kind == "real":
            numbers[cycle] = number
    return numbers


def rebuild_as_read(seen, penalty1, penalty2):
    """Matching cost rebuilt from the words read, kept to 5 bits as the reverse path keeps it."""
    cost = np.empty_like(seen)
    cost[0] = seen[0] & 31
    for x in range(1, seen.shape[0]):
        spread = model.neighbour_minimum(seen[x - 1], penalty1)
        cost[x] = (seen[x] - np.minimum(spread - seen[x - 1].min(), penalty2)) & 31
    return cost


def render_with_flip(left_rows, right_rows, m, settings, mirrored, banks, bit):
    """Output pixels and left disparities of row m when the reverse path reads flipped words."""
    left_luma = [model.split_pixel(row)[0] for row in left_rows]
    right_luma = [model.split_pixel(row)[0] for row in right_rows]
    cost = model.matching_cost(model.census_rows(left_luma, m), model.census_rows(right_luma, m))
    forward = model.forward_path(cost, settings.penalty1, settings.penalty2)

    # Flip the bit in the words of the pixels whose location is in the faulty banks
    width = forward.shape[0]
    pixels = np.arange(width)
    location = width - 1 - pixels if mirrored else pixels
    faulty = np.isin(location % BANKS, banks)
    seen = forward.copy()
    for word in (0, 1):
        seen[faulty, WORD_DISPARITIES * word + bit // 8] ^= 1 << (bit % 8)

    # Run the reverse side on what was read
    rebuilt = rebuild_as_read(seen, settings.penalty1, settings.penalty2)
    backward = model.reverse_path(rebuilt, settings.penalty1, settings.penalty2)
    total = seen + backward
    left = model.left_disparity(total)
    checked = model.consistency_check(left, model.right_disparity(total))
    filled_disparity, filled = model.occlusion_fill(checked)
    views = []
    for view in (0, 1):
        weight = model.view_weight(settings.baseline, view)
        disparity, kind = model.view_map(filled_disparity, filled, weight)
        views.append(model.view_synthesis(left_rows[m], right_rows[m], disparity, kind, weight, settings))

    # A wrapped cost with a high P2 overflows the reverse path's 8-bit terms, which this model leaves out
    exact = rebuilt.max() + settings.penalty2 <= 255 and backward.max() <= 255
    return views[0] | (views[1] << 20), left, int(faulty.sum()), exact


def main():
    parser = argparse.ArgumentParser(description="Count the output beats of a case that a flipped read bit changes.")
    parser.add_argument("case", help="case folder name in tests/cases")
    parser.add_argument("--banks", default="8,9,10,11", help="faulty banks (default 8,9,10,11)")
    parser.add_argument("--bit", type=int, default=0, help="flipped bit of the 256-bit word (default 0)")
    arguments = parser.parse_args()
    banks = [int(bank) for bank in arguments.banks.split(",")]

    # Run the model on the committed stimulus
    path = os.path.join(make_cases.CASES, arguments.case, "stimulus.hex")
    stream = model.run_stream(make_cases.read_stimulus(path))
    numbers = row_numbers(stream)

    # Render every row again with the flipped bit
    changed = {}
    inexact = 0
    for index, frame in enumerate(stream.frames):
        left_rows = [np.array([pixel & 0xFFFFF for pixel in row.pixels], dtype=np.int64) for row in frame.rows]
        right_rows = [np.array([pixel >> 20 for pixel in row.pixels], dtype=np.int64) for row in frame.rows]
        for row in frame.rows:
            if row.outcome != "render" or row.stages is None:
                continue
            mirrored = numbers[row.tick] % 2 == 1
            output, left, faulty, exact = render_with_flip(left_rows, right_rows, row.index, frame.settings,
                                                           mirrored, banks, arguments.bit)
            changed[id(row)] = output != row.stages.output
            print("frame %d row %d: %d of %d pixels read from banks %s, %d disparities and %d pixels differ%s"
                  % (index, row.index, faulty, row.width, arguments.banks, int((left != row.stages.left).sum()),
                     int(changed[id(row)].sum()), "" if exact else ", not exact: path costs exceed 8 bits"))
            inexact += not exact

    # Count the output beats that carry a changed pixel
    beats = sum(1 for output in stream.outputs
                if output.kind == 1 and output.row is not None and id(output.row) in changed
                and changed[id(output.row)][output.position])
    print("%s: %d of %d output beats differ with bit %d of banks %s flipped"
          % (arguments.case, beats, len(stream.outputs), arguments.bit, arguments.banks))
    if inexact:
        print("%s: %d rows not exact, so the simulator can count other beats" % (arguments.case, inexact))


if __name__ == "__main__":
    main()

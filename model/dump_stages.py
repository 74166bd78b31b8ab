#!/usr/bin/env python3
"""Per-row stage dump"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import sre_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INDEX = """\
One folder per row, frameF_rowR, numbered from 0 in stimulus order.
Every .hex file holds one hexadecimal value per line, pixel x ascending.
Files named *_x_d hold 64 values per pixel, line 64x + d.

census_left.hex, census_right.hex   census words cL(x), cR(x), 16 bits
C_x_d.hex                           matching cost C(x,d)
Lf_x_d.hex                          forward path costs Lf(x,d)
C_rebuilt_x_d.hex                   cost rebuilt from Lf by the reverse path (equals C)
Lb_x_d.hex                          reverse path costs Lb(x,d)
S_x_d.hex                           aggregated cost S(x,d), 9 bits
DL.hex                              left disparity before the check, quarter pixels
DR.hex                              right-view disparity DR(xr), whole pixels
check.hex                           left disparity after the check, ff for occluded
DF.hex                              disparity after the occlusion fill
filled.hex                          1 where DF came from the fill
view0_disparity.hex, view0_kind.hex view 0 map at output position u, kind 0 normal, 1 filled, 2 hole
view1_disparity.hex, view1_kind.hex view 1 map
output.hex                          output pixel pair {view 1 {C, Y}, view 0 {C, Y}}, 40 bits
row.txt                             settings, line tick, width and outcome of the row

ticks.txt lists the line ticks (real and internal) and resets of the whole run.
"""


def write_values(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value)))


def dump_row(folder, row, frame):
    os.makedirs(folder, exist_ok=True)
    stages = row.stages
    settings = frame.settings
    with open(os.path.join(folder, "row.txt"), "w") as handle:
        handle.write("tick %d\nwidth %d\noutcome %s\n" % (row.tick, row.width, row.outcome))
        handle.write("baseline %d\npenalty1 %d\npenalty2 %d\nthreshold_luma %d\nthreshold_chroma %d\n"
                     % (settings.baseline, settings.penalty1, settings.penalty2,
                        settings.threshold_luma, settings.threshold_chroma))
        handle.write("arrivals %s\n" % " ".join(str(value) for value in row.arrivals()))
    write_values(os.path.join(folder, "census_left.hex"), stages.census_left, 4)
    write_values(os.path.join(folder, "census_right.hex"), stages.census_right, 4)
    write_values(os.path.join(folder, "C_x_d.hex"), stages.cost.ravel(), 2)
    write_values(os.path.join(folder, "Lf_x_d.hex"), stages.forward.ravel(), 2)
    write_values(os.path.join(folder, "C_rebuilt_x_d.hex"), stages.rebuilt.ravel(), 2)
    write_values(os.path.join(folder, "Lb_x_d.hex"), stages.backward.ravel(), 2)
    write_values(os.path.join(folder, "S_x_d.hex"), stages.total.ravel(), 3)
    write_values(os.path.join(folder, "DL.hex"), stages.left, 2)
    write_values(os.path.join(folder, "DR.hex"), stages.right, 2)
    write_values(os.path.join(folder, "check.hex"), stages.checked, 2)
    write_values(os.path.join(folder, "DF.hex"), stages.filled_disparity, 2)
    write_values(os.path.join(folder, "filled.hex"), stages.filled, 1)
    for view, (disparity, kind) in enumerate(stages.maps):
        write_values(os.path.join(folder, "view%d_disparity.hex" % view), disparity, 2)
        write_values(os.path.join(folder, "view%d_kind.hex" % view), kind, 1)
    write_values(os.path.join(folder, "output.hex"), stages.output, 10)


def main():
    parser = argparse.ArgumentParser(description="Write every intermediate value of a case, per row.")
    parser.add_argument("case", help="case name under tests/cases")
    parser.add_argument("--stimulus", help="read this stimulus.hex instead of the case's own")
    parser.add_argument("--output", help="folder to write (default build/model/CASE)")
    parser.add_argument("--frame", type=int, help="dump only this frame")
    parser.add_argument("--row", type=int, help="dump only this row of each frame")
    arguments = parser.parse_args()

    path = arguments.stimulus or os.path.join(ROOT, "tests", "cases", arguments.case, "stimulus.hex")
    if not os.path.exists(path):
        print("no stimulus at %s, building case %s first" % (path, arguments.case))
        make_cases.build(arguments.case)
    entries = make_cases.read_stimulus(path)
    print("read %d entries from %s" % (len(entries), path))
    stream = model.take_beats(entries)
    model.judge_frames(stream)
    folder = arguments.output or os.path.join(ROOT, "build", "model", arguments.case)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "index.txt"), "w") as handle:
        handle.write(INDEX)

    end_cycle = max(entry.cycle for entry in entries) + model.LATENCY
    with open(os.path.join(folder, "ticks.txt"), "w") as handle:
        for kind, cycle in model.line_ticks(stream, end_cycle):
            handle.write("%s %d\n" % (kind, cycle))

    for number, frame in enumerate(stream.frames):
        if arguments.frame is not None and number != arguments.frame or not frame.rows:
            continue
        outcomes = model.row_outcomes(frame)
        wanted = None if arguments.row is None else {arguments.row}
        stages = model.render_frame(frame, wanted)
        for index, row in enumerate(frame.rows):
            if index not in stages:
                continue
            row.outcome = outcomes[index]
            row.stages = stages[index]
            row_folder = os.path.join(folder, "frame%d_row%d" % (number, index))
            dump_row(row_folder, row, frame)
            print("frame %d row %d: %d pixels, outcome %s -> %s"
                  % (number, index, row.width, row.outcome, os.path.relpath(row_folder, ROOT)))
    print("done")


if __name__ == "__main__":
    main()

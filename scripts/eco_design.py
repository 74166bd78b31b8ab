#!/usr/bin/env python3
"""Design file of the ECO copy"""

import argparse
import json
import os
import sys

BENCH_RUNS = 12


def main():
    parser = argparse.ArgumentParser(description="Point a patched copy's design file at the copy's sources and cases")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out", help="design file to write")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD:NEW",
                        help="bench case to run in place of another, such as late:late_short (repeatable)")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    copy = arguments.copy.rstrip("/")

    # Take the RTL, the model and the cases from the copy; the bench and the constraints stay the project's
    design["files"] = ["%s/%s" % (copy, name) for name in design["files"]]
    design["model"] = "%s/%s" % (copy, design["model"])
    cases = "%s/tests/cases" % copy
    bench = design["bench"]
    if bench["data"] != ["tests/cases"]:
        sys.exit("eco_design: FAIL: the bench reads %s, not tests/cases" % bench["data"])
    bench["data"] = [cases]

    # Put each new case in place of the run that it carries, and require its case in the copy
    runs = list(bench["plusargs"])
    for replacement in arguments.replace:
        old, _, new = replacement.partition(":")
        if not old or not new:
            sys.exit("eco_design: FAIL: '%s' is not of the form OLD:NEW" % replacement)
        if "+test=%s" % new in runs:
            sys.exit("eco_design: FAIL: the bench already has the run +test=%s" % new)
        if "+test=%s" % old not in runs:
            sys.exit("eco_design: FAIL: the bench has no run +test=%s to replace" % old)
        for name in ("stimulus.hex", "expected.hex"):
            path = os.path.join(cases, new, name)
            if not os.path.isfile(path):
                sys.exit("eco_design: FAIL: case %s has no %s" % (new, path))
        runs[runs.index("+test=%s" % old)] = "+test=%s" % new
        print("ECO design: +test=%s runs in place of +test=%s" % (new, old))

    # Keep within the sign-off bench's twelve runs, since a release counts no extra bench
    if len(runs) > BENCH_RUNS:
        sys.exit("eco_design: FAIL: %d bench runs, more than the sign-off bench's %d" % (len(runs), BENCH_RUNS))
    for index, plusargs in enumerate(runs):
        if "+cases=" in plusargs:
            sys.exit("eco_design: FAIL: run '%s' already names its cases" % plusargs)
        runs[index] = "%s +cases=%s" % (plusargs, cases)
    bench["plusargs"] = runs

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("ECO design: %d RTL files and %d bench runs (%d replaced) from %s"
          % (len(design["files"]), len(runs), len(arguments.replace), copy))


if __name__ == "__main__":
    main()

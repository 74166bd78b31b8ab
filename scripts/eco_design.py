#!/usr/bin/env python3
"""Design file of the ECO copy"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a patched copy's design file at the copy's sources and cases")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out", help="design file to write")
    parser.add_argument("--run", action="append", default=[],
                        help="bench run to add, such as +test=short (repeatable)")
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

    # Add the release's new runs, each of which must have its case in the copy
    names = [plusargs.split()[0] for plusargs in bench["plusargs"]]
    for run in arguments.run:
        if not run.startswith("+test=") or len(run.split()) != 1:
            sys.exit("eco_design: FAIL: '%s' is not a run of the form +test=NAME" % run)
        if run in names:
            sys.exit("eco_design: FAIL: the bench already has the run %s" % run)
        for name in ("stimulus.hex", "expected.hex"):
            path = os.path.join(cases, run.split("=", 1)[1], name)
            if not os.path.isfile(path):
                sys.exit("eco_design: FAIL: run %s has no %s" % (run, path))
        names.append(run)
    runs = []
    for plusargs in bench["plusargs"] + arguments.run:
        if "+cases=" in plusargs:
            sys.exit("eco_design: FAIL: run '%s' already names its cases" % plusargs)
        runs.append("%s +cases=%s" % (plusargs, cases))
    bench["plusargs"] = runs

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("ECO design: %d RTL files and %d bench runs (%d added) from %s"
          % (len(design["files"]), len(runs), len(arguments.run), copy))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Design file of the ECO copy"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a patched copy's design file at the copy's sources and cases")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out", help="design file to write")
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
    runs = []
    for plusargs in bench["plusargs"]:
        if "+cases=" in plusargs:
            sys.exit("eco_design: FAIL: run '%s' already names its cases" % plusargs)
        runs.append("%s +cases=%s" % (plusargs, cases))
    bench["plusargs"] = runs

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("ECO design: %d RTL files and %d bench runs from %s" % (len(design["files"]), len(runs), copy))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the placed design's setup slack to the specification's target (Targets: placed setup slack).

Reads the placement stage's timing report (worst slack and total negative slack at the slow corner, with
ideal clocks and placement parasitics). A report without both lines, or with a line that does not parse,
fails the check, as does a worst slack below the limit.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="timing report of the placement stage")
    parser.add_argument("--limit-ps", type=float, required=True, help="lowest worst slack allowed, in ps")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"placed setup slack: cannot read {args.report}: {error}")
        return 1

    figures = {}
    for name, pattern in (("worst slack", r"^worst slack max (\S+)$"), ("TNS", r"^tns max (\S+)$")):
        lines = re.findall(pattern, text, re.MULTILINE)
        if len(lines) != 1:
            print(f"placed setup slack: {args.report} has {len(lines)} '{name}' lines, not one")
            return 1
        try:
            figures[name] = float(lines[0])
        except ValueError:
            print(f"placed setup slack: '{name}' value '{lines[0]}' in {args.report} is not a number")
            return 1

    worst = figures["worst slack"]
    verdict = "met" if worst >= args.limit_ps else "MISS"
    print(f"placed setup slack {worst:.1f} ps (TNS {figures['TNS']:.1f} ps), limit {args.limit_ps:.1f} ps: {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())

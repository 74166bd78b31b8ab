#!/usr/bin/env python3
"""Threshold flavours by stage"""

import argparse
import re
import sys

# Same rule as the target figures: taps, fill and decaps and the macros are left out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def masters_of_def(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"\s+- \S+ (\S+)", line)
                if match:
                    masters.append(match.group(1))
    sys.exit(f"vt_share: FAIL: {path} has no complete COMPONENTS section")


def masters_of_netlist(path):
    masters = []
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    if not masters:
        sys.exit(f"vt_share: FAIL: {path} has no cell instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour in netlists and DEFs")
    parser.add_argument("layouts", nargs="+", metavar="STAGE=FILE", help="a stage name and its .v netlist or .def")
    arguments = parser.parse_args()

    print(f"{'stage':24} {'cells':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for item in arguments.layouts:
        stage, _, path = item.partition("=")
        if not path:
            sys.exit(f"vt_share: FAIL: '{item}' is not STAGE=FILE")
        masters = masters_of_def(path) if path.endswith(".def") else masters_of_netlist(path)

        # Count the flavours of the standard cells
        counts = {"L": 0, "SL": 0, "R": 0, "other": 0}
        for master in masters:
            if master.startswith("fakeram") or PHYSICAL.match(master):
                continue
            match = FLAVOUR.search(master)
            counts[match.group(1) if match else "other"] += 1
        total = sum(counts.values())
        if counts["R"] or counts["other"]:
            print(f"vt_share: {stage} has {counts['R']} RVT cells and {counts['other']} of no flavour")
        print(f"{stage:24} {total:8d} {counts['L']:8d} {counts['SL']:8d} {100.0 * counts['SL'] / total:7.1f}")


if __name__ == "__main__":
    main()

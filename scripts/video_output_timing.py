#!/usr/bin/env python3
# Video output slack in the flow and in sign-off

import argparse
import pathlib
import re
import sys

import port_timing

# The flow times two corners, sign-off three
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"max": "setup", "min": "hold"}

# A report line: delay, time, edge mark and description
ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([\^v] )?\s*(.*?)\s*$")
TOLERANCE = 0.01

# Sign of each term's share in the setup slack; hold takes the opposite
SHARES = {"launch clock": -1, "cells": -1, "wires": -1, "capture edge": 1, "reference clock": 1, "uncertainty": 1,
          "pessimism": 1, "output delay": 1}


def fail(message):
    print(f"Video outputs: cannot run: {message}")
    sys.exit(2)


def output_constraints(text, port, scale):
    """Period and the output delays -max and -min on one port, in ps."""
    period = re.search(r"create_clock -name clk -period ([\d.]+)", text)
    if not period:
        fail("no create_clock on clk")
    budgets = {}
    for side in ("max", "min"):
        match = re.search(rf"set_output_delay ([-\d.]+) -clock .*? -{side} .*\[get_ports \{{{re.escape(port)}\}}\]", text)
        if not match:
            fail(f"no set_output_delay -{side} on {port}")
        budgets[side] = float(match.group(1)) * scale
    return float(period.group(1)) * scale, budgets


def read_paths(path):
    """Path reports of one side, full clock expanded with input pins, by (corner, check, endpoint), and the
    reference registers' early and late arrivals written beside them."""
    if not path.is_file():
        fail(f"no {path}")
    paths = {}
    references = {}
    corner = None
    for block in re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.M):
        if block.startswith("Startpoint: "):
            parsed = parse_path(block)
            parsed["corner"] = CORNERS.get(parsed["corner"] or corner, parsed["corner"] or corner)
            paths.setdefault((parsed["corner"], parsed["check"], parsed["endpoint"]), parsed)
        for line in block.splitlines():
            if line.startswith("Corner: "):
                corner = line.split()[1]
            elif line.startswith("Reference: "):
                name, pin, early, late = line.split()[1:]
                references[(CORNERS.get(name, name), pin)] = (float(early), float(late))
    return paths, references


def parse_path(block):
    """Terms of one path: launch clock arrival, data path cells and wires, capture edge, reference arrival, uncertainty,
    pessimism removal and output delay, each as the report gives it."""
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    check = CHECKS[re.search(r"^Path Type: (\S+)", block, re.M).group(1)]
    inline = re.search(r"^Path Type: \S+\nCorner: (\S+)", block, re.M)
    rows = []
    for line in block.splitlines():
        match = ROW.match(line)
        if match and match.group(4):
            delay = float(match.group(1)) if match.group(1) else None
            rows.append((delay, float(match.group(2)), match.group(4), bool(match.group(3))))
    texts = [text for _, _, text, _ in rows]
    if "data arrival time" not in texts or "data required time" not in texts or " slack " not in block:
        fail(f"no arrival, required time or slack in the path into {end}")
    arrived = texts.index("data arrival time")
    required = texts.index("data required time")
    launch, capture = rows[:arrived], rows[arrived + 1:required]

    # Launch side: the register's clock pin, then cells and wires in turn up to the port
    clock_pin = next((at for at, row in enumerate(launch) if row[2].startswith(start + "/")), None)
    if clock_pin is None:
        fail(f"no clock pin of {start} in the path into {end}")
    edge = launch[0][1]
    data = launch[clock_pin + 1:]
    cells = sum(row[0] for row in data[0::2])
    wires = sum(row[0] for row in data[1::2])

    # Capture side: the reference register's clock pin is the last pin before the uncertainty
    def delay(text):
        return sum(row[0] for row in capture if row[2] == text)
    pins = [row for row in capture if row[3]]
    terms = {
        "corner": inline.group(1) if inline else None,
        "check": check,
        "startpoint": start,
        "endpoint": end,
        "launch edge": edge,
        "launch clock": launch[clock_pin][1] - edge,
        "cells": cells,
        "wires": wires,
        "arrival": rows[arrived][1],
        "capture edge": capture[0][1],
        "reference": pins[-1][2].split()[0] if pins else "-",
        "reference clock": pins[-1][1] - capture[0][1] if pins else 0.0,
        "uncertainty": delay("clock uncertainty"),
        "pessimism": delay("clock reconvergence pessimism"),
        "output delay": delay("output external delay"),
        "required": rows[required][1],
        "slack": float(re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M).group(1)),
    }

    # Stop unless the terms give the report's own required time and slack
    rebuilt = (terms["capture edge"] + terms["reference clock"] + terms["uncertainty"] + terms["pessimism"]
               + terms["output delay"])
    arrival = terms["launch edge"] + terms["launch clock"] + cells + wires
    slack = rebuilt - arrival if check == "setup" else arrival - rebuilt
    if abs(rebuilt - terms["required"]) > TOLERANCE or abs(slack - terms["slack"]) > TOLERANCE:
        print(f"Video outputs: FAIL, the terms of {check} into {end} do not add up: required {rebuilt:.3f} against "
              f"{terms['required']:.3f}, slack {slack:.3f} against {terms['slack']:.3f}")
        sys.exit(1)
    return terms


def compare_terms(flow_paths, signoff_files, flow, flow_references, signed):
    """Set each worst flow path beside sign-off's path into the same port, term by term."""
    flow_side, _ = read_paths(pathlib.Path(flow_paths))
    signoff_side, signoff_references = {}, {}
    for name in signoff_files:
        paths, references = read_paths(pathlib.Path(name))
        signoff_side.update(paths)
        signoff_references.update(references)

    # Each term's share of the difference, sign-off less flow, in slack
    failed = False
    order = sorted(flow.items(), key=lambda item: (item[0][0] != "slow", item[0][1] != "setup"))
    for (corner, check), (flow_slack, port) in order:
        corner = CORNERS[corner]
        ours = flow_side.get((corner, check, port))
        theirs = signoff_side.get((corner, check, port))
        if ours is None or theirs is None:
            fail(f"no {check} path into {port} at {corner} on both sides")
        worst = min((terms for (name, side, _), terms in signoff_side.items() if name == corner and side == check),
                    key=lambda terms: terms["slack"])

        # Stop unless both sessions give their own side's slack
        if abs(ours["slack"] - flow_slack) > TOLERANCE:
            fail(f"the flow's {check} path into {port} at {corner} reads {ours['slack']:.3f}, its session {flow_slack:.3f}")
        if abs(worst["slack"] - signed[(corner, check)]) > 0.05:
            fail(f"the sign-off session's worst {check} at {corner} is {worst['slack']:.3f}, "
                 f"the run's {signed[(corner, check)]:.3f}")
        print()
        print(f"{corner} {check} into {port}, launched by {ours['startpoint']}; sign-off's worst is {worst['endpoint']} "
              f"at {worst['slack']:.3f}")
        print(f"  {'term':22} {'flow':>10} {'sign-off':>10} {'share':>8}")
        total = 0.0
        for term, sign in SHARES.items():
            share = (theirs[term] - ours[term]) * (sign if check == "setup" else -sign) + 0.0
            total += share
            print(f"  {term:22} {ours[term]:10.3f} {theirs[term]:10.3f} {share:8.3f}")

            # Split the reference's share into the other register and the other side of its arrival
            flow_range = flow_references.get((corner, ours["reference"]))
            signoff_range = signoff_references.get((corner, theirs["reference"]))
            if term == "reference clock" and flow_range and signoff_range:
                side = int(abs(theirs[term] - signoff_range[1]) < abs(theirs[term] - signoff_range[0]))
                same = flow_range[side]
                sign = 1 if check == "setup" else -1
                print(f"    {'other side':20} {ours[term]:10.3f} {same:10.3f} {(same - ours[term]) * sign:8.3f}")
                print(f"    {'other register':20} {same:10.3f} {theirs[term]:10.3f} {(theirs[term] - same) * sign:8.3f}")
        print(f"  {'slack':22} {ours['slack']:10.3f} {theirs['slack']:10.3f} {theirs['slack'] - ours['slack']:8.3f}")
        for side, terms, references in (("flow", ours, flow_references), ("sign-off", theirs, signoff_references)):
            early, late_arrival = references.get((corner, terms["reference"]), (None, None))
            if early is None:
                print(f"  {side} reference {terms['reference']}")
                continue
            taken = "early" if abs(terms["reference clock"] - early) <= abs(terms["reference clock"] - late_arrival) else "late"
            print(f"  {side} reference {terms['reference']}, early {early:.3f}, late {late_arrival:.3f}, {taken} taken")
        if abs(total - (theirs["slack"] - ours["slack"])) > 4 * TOLERANCE:
            print(f"Video outputs: FAIL, the shares of {check} into {port} at {corner} do not add up ({total:.3f})")
            failed = True
    if failed:
        sys.exit(1)
    print()
    print("share: what the term adds to sign-off's slack over the flow's, the shares adding up to the slack difference; "
          "other side: the flow's reference on the side of its arrival that sign-off takes; other register: sign-off's "
          "reference against the flow's on that side")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-slacks", required=True, help="the flow session's slacks (scripts/flow_port_slack.tcl)")
    parser.add_argument("--flow-sdc", required=True, help="the constraints of the flow's final timing")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--prefix", default="vout_")
    parser.add_argument("--flow-paths", help="the flow's worst paths (scripts/flow_port_slack.tcl)")
    parser.add_argument("--signoff-paths", nargs="*", default=[], help="sign-off's paths (scripts/signoff_port_paths.tcl)")
    arguments = parser.parse_args()

    # Read the flow's worst slack and its reference arrivals by corner
    path = pathlib.Path(arguments.flow_slacks)
    if not path.is_file():
        fail(f"no {path}")
    flow = {}
    split = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[1] == "reference":
            split[fields[0]] = float(fields[3]) - float(fields[2])
        else:
            flow[(fields[0], CHECKS[fields[1]])] = (float(fields[2]), fields[3])
    references = {(CORNERS[fields[0]], fields[4]): (float(fields[2]), float(fields[3]))
                  for fields in (line.split("\t") for line in path.read_text().splitlines()) if fields[1] == "reference"}

    # Constraints of both sides: the grades differ in period and output budget
    flow_period, flow_budget = output_constraints(pathlib.Path(arguments.flow_sdc).read_text(), "vout_valid", 1)
    print(f"Video outputs ({arguments.prefix}*), worst slack in ps")
    print(f"Flow: {arguments.flow_sdc}, period {flow_period:g}, output delay {flow_budget['max']:g} / {flow_budget['min']:g}")

    rows = []
    for flow_corner, corner in CORNERS.items():
        effective = pathlib.Path(arguments.signoff) / "timing" / "func" / corner / "effective.sdc"
        if not effective.is_file():
            fail(f"no {effective}")
        period, budget = output_constraints(effective.read_text(), "vout_valid", 1000)
        if flow_corner == "slow":
            print(f"Sign-off: {arguments.signoff}, period {period:g}, output delay {budget['max']:g} / {budget['min']:g}")
        groups = port_timing.read_session(arguments.signoff, corner, "func")["groups"]
        for check in ("setup", "hold"):
            if (flow_corner, check) not in flow:
                fail(f"no flow {check} slack at {flow_corner}")
            signed = [(slack, group) for (group, side), slack in groups.items() if group.startswith(arguments.prefix) and side == check]
            if not signed:
                fail(f"no {arguments.prefix}* {check} slack in {arguments.signoff} at {corner}")

            # Setup gains the change of period less the change of budget, hold the change of the minimum budget
            if check == "setup":
                shift = (period - budget["max"]) - (flow_period - flow_budget["max"])
            else:
                shift = budget["min"] - flow_budget["min"]
            rows.append((corner, check, *flow[(flow_corner, check)], *min(signed), shift, split.get(flow_corner)))

    print()
    print(f"{'corner':6} {'check':6} {'flow':>8} {'port':18} {'sign-off':>9} {'group':18} {'diff':>7} {'grade':>7} {'stricter':>9} {'split':>7}")
    for corner, check, flow_slack, port, signed, group, shift, reference in rows:
        difference = signed - flow_slack
        print(f"{corner:6} {check:6} {flow_slack:8.1f} {port:18} {signed:9.1f} {group:18} {difference:7.1f} {shift:7.1f} "
              f"{difference - shift:9.1f} {'-' if reference is None else f'{reference:.1f}':>7}")
    print()
    print("diff: sign-off less flow; grade: what sign-off's period and budgets add; stricter: diff less grade, how much "
          "more strictly the flow times the outputs; split: late less early clock arrival at the flow's reference register")

    if arguments.flow_paths:
        signed = {(row[0], row[1]): row[4] for row in rows}
        compare_terms(arguments.flow_paths, arguments.signoff_paths, flow, references, signed)


if __name__ == "__main__":
    main()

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-slacks", required=True, help="the flow session's slacks (scripts/flow_port_slack.tcl)")
    parser.add_argument("--flow-sdc", required=True, help="the constraints of the flow's final timing")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--prefix", default="vout_")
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


if __name__ == "__main__":
    main()

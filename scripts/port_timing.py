#!/usr/bin/env python3
# Port and plane bus timing of a sign-off run

import argparse
import functools
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")


def port_group(port):
    if port.startswith("gfx_plane"):
        return "gfx_plane"
    return re.sub(r"\[\d+\]$", "", port)


@functools.lru_cache(maxsize=None)
def read_session(run, corner, mode="func"):
    """Worst port slack in ps by (group, setup/hold), the plane bus slack by bit, and the clock figures."""
    path = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"port_timing: no {path}")
    ports = set()
    slacks = []
    sinks = []
    reference = None
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "sink":
                sinks.append(float(fields[3]) * 1000)
            elif fields[0] == "reference":
                reference = (fields[2], float(fields[3]) * 1000)
            elif fields[0] == "slack":
                slacks.append(fields)

    # Outputs end on the port and inputs start from it. Register paths are left out.
    groups = {}
    plane = {"setup": {}, "hold": {}}
    for _, side, _, on_port, slack, end, start in slacks:
        if on_port == "1":
            port = end
        elif start in ports:
            port = start
        else:
            continue
        slack = float(slack) * 1000
        check = "setup" if side == "max" else "hold"
        key = (port_group(port), check)
        groups[key] = min(groups.get(key, slack), slack)
        if port.startswith("gfx_plane_out"):
            plane[check][port] = slack
    if not groups:
        sys.exit(f"port_timing: no port slack in {path}")
    return {"groups": groups, "plane": plane, "sinks": sinks, "reference": reference}


def read_budgets(run, corner, mode="func"):
    """Period, uncertainties and plane bus budgets in ps, from the constraints as the session read them."""
    text = (pathlib.Path(run) / "timing" / mode / corner / "effective.sdc").read_text()
    period = float(re.search(r"create_clock -name clk -period ([\d.]+)", text).group(1)) * 1000
    setup = float(re.search(r"set_clock_uncertainty -setup ([\d.]+) clk", text).group(1)) * 1000
    hold = float(re.search(r"set_clock_uncertainty -hold ([\d.]+) clk", text).group(1)) * 1000
    budgets = {}
    for command, port in (("set_input_delay", "gfx_plane_in"), ("set_output_delay", "gfx_plane_out")):
        for side in ("max", "min"):
            values = {float(value) * 1000 for value in re.findall(
                rf"{command} ([-\d.]+) -clock .*? -{side} .*\[get_ports {{{port}\[\d+\]}}\]", text)}
            if len(values) != 1:
                sys.exit(f"port_timing: expected one {command} -{side} on {port}, found {sorted(values)}")
            budgets[(port, side)] = values.pop()
    return period, setup, hold, budgets


def plane_crossing(run, corner):
    """Longest and shortest plane bus crossing in ps, with their bits, from the output port slacks."""
    period, setup, hold, budgets = read_budgets(run, corner)
    plane = read_session(run, corner)["plane"]
    if len(plane["setup"]) != 64 or len(plane["hold"]) != 64:
        sys.exit(f"port_timing: {corner} has {len(plane['setup'])} setup and {len(plane['hold'])} hold slacks on the plane bus, not 64")

    # Both ends count from the same reference arrival, which cancels
    room = period - setup - budgets[("gfx_plane_in", "max")] - budgets[("gfx_plane_out", "max")]
    longest = max(((room - slack, port) for port, slack in plane["setup"].items()))
    shortest = min(((slack + hold - budgets[("gfx_plane_in", "min")] - budgets[("gfx_plane_out", "min")], port)
                    for port, slack in plane["hold"].items()))
    return longest, shortest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    arguments = parser.parse_args()

    print(f"Plane bus crossing, gfx_plane_in to gfx_plane_out, from {arguments.run}")
    print(f"{'corner':7} {'max ps':>8} {'bit':>18} {'min ps':>8} {'bit':>18}")
    for corner in CORNERS:
        (longest, long_bit), (shortest, short_bit) = plane_crossing(arguments.run, corner)
        print(f"{corner:7} {longest:8.1f} {long_bit:>18} {shortest:8.1f} {short_bit:>18}")

    print()
    print("Clock arrival at the registers, ps (reference register: the one that the port budgets count from)")
    print(f"{'corner':7} {'earliest':>9} {'mean':>7} {'latest':>7} {'reference':>10}")
    for corner in CORNERS:
        session = read_session(arguments.run, corner)
        sinks = session["sinks"]
        print(f"{corner:7} {min(sinks):9.1f} {sum(sinks) / len(sinks):7.1f} {max(sinks):7.1f} {session['reference'][1]:10.1f}")

    print()
    print("Worst port slack by group, ps (setup/hold)")
    sessions = {corner: read_session(arguments.run, corner)["groups"] for corner in CORNERS}
    print(f"{'group':18}" + "".join(f"{corner:>16}" for corner in CORNERS))
    for group in sorted({group for group, _ in sessions["SS"]}):
        cells = [f"{sessions[corner].get((group, 'setup'), float('nan')):7.1f}/{sessions[corner].get((group, 'hold'), float('nan')):<7.1f}"
                 for corner in CORNERS]
        print(f"{group:18}" + "".join(f"{cell:>16}" for cell in cells))


if __name__ == "__main__":
    main()

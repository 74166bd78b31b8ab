#!/usr/bin/env python3
# Wire behind each input pin, beside the read-back's difference from sign-off

import argparse
import collections
import pathlib
import re
import sys

import port_timing
import views_check


def fail(message):
    print(f"Port wires: cannot run: {message}")
    sys.exit(2)


def read_def(path):
    """Pin places, and for each input port net its first cells with their places and its wire by layer, in um."""
    pins, nets, places = {}, {}, {}
    section, name, text = None, None, ""
    with open(path) as layout:
        for line in layout:
            if line.startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            statement, text = text, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) .*?DIRECTION INPUT .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
                if match:
                    pins[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+) \( PIN (\S+) \)", statement)
                if not match or match.group(2) not in pins:
                    continue
                cells = re.findall(r"\( (?!PIN )(\S+) (\S+) \)", statement.split("+ ROUTED")[0])
                lengths = collections.Counter()
                for layer, x1, y1, x2, y2 in re.findall(r"(M\d+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    lengths[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / 1000
                nets[match.group(2)] = (cells, lengths)
    return pins, nets, places


def read_spef(path, ports):
    """Total resistance in ohm, capacitance in fF and the Elmore delay in ps from the pin to each sink."""
    text = pathlib.Path(path).read_text()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    keys = {f"*{number}": name for number, name in names.items() if name in ports}
    figures = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.S | re.M):
        if match.group(1) not in keys:
            continue
        key, port = match.group(1), keys[match.group(1)]
        capacitance = collections.defaultdict(float)
        links = collections.defaultdict(list)
        resistance = 0.0
        section = None
        for line in match.group(3).splitlines():
            if line.startswith("*"):
                section = line.strip()
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) == 3:
                capacitance[fields[1]] += float(fields[2]) * 1000
            elif section == "*CAP" and len(fields) == 4:
                # Count a coupling capacitance as grounded at this net's own node
                node = fields[1] if fields[1].split(":")[0] in (key, port) else fields[2]
                capacitance[node] += float(fields[3]) * 1000
            elif section == "*RES" and len(fields) == 4:
                links[fields[1]].append((fields[2], float(fields[3])))
                links[fields[2]].append((fields[1], float(fields[3])))
                resistance += float(fields[3])

        # Walk the tree from the pin, then sum each node's downstream capacitance
        parent = {port: (None, 0.0)}
        order = [port]
        for node in order:
            for other, ohm in links[node]:
                if other not in parent:
                    parent[other] = (node, ohm)
                    order.append(other)
        downstream = collections.defaultdict(float)
        for node in reversed(order):
            downstream[node] += capacitance[node]
            if parent[node][0] is not None:
                downstream[parent[node][0]] += downstream[node]
        elmore = {}
        for node in order:
            if ":" in node and node.split(":")[0] != key:
                total, step = 0.0, node
                while parent[step][0] is not None:
                    total += parent[step][1] * downstream[step]
                    step = parent[step][0]
                elmore[node] = total / 1000
        figures[port] = (resistance, sum(capacitance.values()), max(elmore.values(), default=0.0))
    return figures


def read_back(work, model):
    path = pathlib.Path(work) / f"slacks_{model}.tsv"
    if not path.is_file():
        fail(f"no {path}; run make views-check first")
    slacks = collections.defaultdict(dict)
    for line in path.read_text().splitlines():
        port, _, side, slack = line.split("\t")
        slacks[port][side] = min(slacks[port].get(side, float(slack)), float(slack))
    return slacks


def signed_off(run, mode, corner):
    path = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    ports = {fields[1] for fields in rows if fields[0] == "port"}
    slacks = collections.defaultdict(dict)
    for fields in rows:
        if fields[0] == "slack" and fields[3] == "0" and fields[6] in ports:
            port, side, slack = fields[6], fields[1], float(fields[4]) * 1000
            slacks[port][side] = min(slacks[port].get(side, slack), slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--work", required=True, help="folder of the read-back's slack tables")
    arguments = parser.parse_args()
    run = pathlib.Path(arguments.signoff)
    for path in (run / "layout" / "final.def", run / "parasitics" / "SS.spef"):
        if not path.is_file():
            fail(f"no {path}")

    # Read the routed layout and its parasitics
    pins, nets, places = read_def(run / "layout" / "final.def")
    inputs = sorted(port for port in nets if port != "clk" and not port.startswith("gfx_plane"))
    if not inputs:
        fail(f"no input port nets in {run / 'layout' / 'final.def'}")
    wires = read_spef(run / "parasitics" / "SS.spef", set(inputs))
    print(f"Port wires: {len(inputs)} input pins of {run / 'layout' / 'final.def'}, parasitics at SS")

    # Compare each port's slack in every read-back session with sign-off's
    sessions = [(model, mode, corner) for model, mode, corner in views_check.SESSIONS if mode == "func"]
    differences = {}
    for model, mode, corner in sessions:
        views, signed = read_back(arguments.work, model), signed_off(run, mode, corner)
        for port in inputs:
            if "max" in signed[port] and "max" in views[port]:
                differences[(port, corner)] = (views[port]["max"] - signed[port]["max"], views[port]["min"] - signed[port]["min"])

    # Print the ports by their wire's Elmore delay, largest first
    header = "".join(f" {corner + ' setup/hold':>16}" for _, _, corner in sessions)
    print(f"{'port':16} {'first cell':12} {'at x, y um':>14} {'pin y':>6} {'wire um':>8} {'M7 um':>6} "
          f"{'ohm':>5} {'fF':>5} {'Elmore ps':>9}{header}")
    for port in sorted(inputs, key=lambda name: -wires.get(name, (0, 0, 0))[2]):
        cells, lengths = nets[port]
        first = cells[0][0] if cells else "-"
        _, x, y = places.get(first, ("", float("nan"), float("nan")))
        resistance, capacitance, elmore = wires.get(port, (float("nan"),) * 3)
        cells_text = "".join(f" {differences[(port, corner)][0]:7.1f}/{differences[(port, corner)][1]:<8.1f}"
                             if (port, corner) in differences else f" {'-':>16}" for _, _, corner in sessions)
        print(f"{port:16} {first:12} {x:6.1f}, {y:6.1f} {pins[port][1]:6.1f} {sum(lengths.values()):8.1f} {lengths['M7']:6.1f} "
              f"{resistance:5.0f} {capacitance:5.1f} {elmore:9.2f}{cells_text}")


if __name__ == "__main__":
    main()

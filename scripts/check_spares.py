"""Spare cells in a routed DEF"""

import argparse
import collections
import os
import re
import sys

import layout_def

GROUP = (("nand2_0", "NAND2xp5"), ("nand2_1", "NAND2xp5"), ("nor2_0", "NOR2xp33"), ("nor2_1", "NOR2xp33"),
         ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("ao21", "AO21x1"), ("oa21", "OA21x2"), ("ao22", "AO22x1"),
         ("xor2", "XOR2xp5"), ("buf_0", "BUFx2"), ("buf_1", "BUFx2"), ("flop", "DFFHQNx1"), ("tie", "TIELOx1"))
FLAVOUR = "_ASAP7_75t_L"
# Groups of each region; the core units share seven by their cell counts
REGIONS = {"config": 4, "schedule": 4, "output": 6, "synthesis": 12, "input": 6, "station": 15, "line": 2, "reorder": 1,
           "read": 1}
SHARED = ("census", "forward", "reverse", "check", "map")
SHARED_GROUPS = 7
SPARE = re.compile(r"spare_([a-z]+)_(\d+)_(\w+)$")
TREE_CELLS = ("BUF", "INV", "CKINV")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed DEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell pins, repeated")
    parser.add_argument("--used", help="change list of an ECO, whose 'used' lines name the spares it joined")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print(f"Spares: FAIL: {arguments.def_file} does not exist")
        return 1

    print(f"Spares: reading {arguments.def_file}")
    layout = layout_def.read_def(arguments.def_file)
    masters = layout_def.read_lef(arguments.lef)
    if not layout.complete or not layout.nets:
        print(f"Spares: FAIL: {arguments.def_file} is cut short or holds no nets")
        return 1
    drivers, loads = layout_def.drivers_and_loads(layout, masters)
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    problems = []

    # Read the spares that an ECO joined to its logic
    used = {}
    if arguments.used:
        if not os.path.isfile(arguments.used):
            print(f"Spares: FAIL: {arguments.used} does not exist")
            return 1
        with open(arguments.used) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "used":
                    if len(fields) != 7 or fields[5] != "drives":
                        print(f"Spares: FAIL: {arguments.used} has a line that does not parse: {line.strip()}")
                        return 1
                    used[fields[1]] = fields[6]
        if not used:
            print(f"Spares: FAIL: {arguments.used} names no used spare")
            return 1
        print(f"Spares: {len(used)} spares used by the ECO in {arguments.used}")

    # Expect every group of the plan, complete and with its own masters
    found = collections.defaultdict(dict)
    for name, (master, _, _) in layout.components.items():
        match = SPARE.match(name)
        if match:
            found[(match.group(1), int(match.group(2)))][match.group(3)] = master
        elif name.startswith("spare_"):
            problems.append(f"{name} is named like a spare but outside the plan")
    counts = collections.Counter(region for region, _ in found)
    for region, groups in REGIONS.items():
        if counts[region] != groups:
            problems.append(f"region {region} has {counts[region]} groups, not {groups}")
    shared = sum(counts[region] for region in SHARED)
    if shared != SHARED_GROUPS or not all(counts[region] for region in SHARED):
        problems.append(f"the core units have {shared} groups, not {SHARED_GROUPS} with one or more each")
    for region in sorted(set(counts) - set(REGIONS) - set(SHARED)):
        problems.append(f"region {region} is not in the plan")
    expected = [(region, number) for region, groups in REGIONS.items() for number in range(groups)]
    expected += [key for key in found if key[0] in SHARED]
    for region, number in sorted(expected):
        cells = found.get((region, number), {})
        for cell, master in GROUP:
            name = f"spare_{region}_{number}_{cell}"
            if cell not in cells:
                problems.append(f"{name} is missing")
            elif cells[cell] != master + FLAVOUR:
                problems.append(f"{name} is {cells[cell]}, not {master + FLAVOUR}")
    present = sum(len(cells) for cells in found.values())
    print(f"Spares: {present} spare cells in {len(found)} groups, "
          + ", ".join(f"{region} {counts[region]}" for region in list(REGIONS) + list(SHARED)))

    # Judge each group's pins: inputs on its tie net, outputs open, the flop clocked by a tree buffer
    flops_clocked = 0
    for (region, number), cells in sorted(found.items()):
        tie = f"spare_{region}_{number}_tie"
        tie_net = net_of.get((tie, "L"))
        if tie_net is None:
            problems.append(f"{tie} drives no net")
        elif {instance for instance, _ in layout.nets[tie_net]} - {f"spare_{region}_{number}_{cell}" for cell in cells}:
            problems.append(f"{tie} ties cells outside its group")
        for cell, master in cells.items():
            name = f"spare_{region}_{number}_{cell}"
            if name in used:
                problems += used_problems(name, master, used[name], tie_net, layout, masters, drivers, net_of)
                continue
            for pin, direction in masters.get(master, {"pins": {}})["pins"].items():
                if pin in ("VDD", "VSS") or (cell == "tie" and direction == "OUTPUT"):
                    continue
                net = net_of.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None and len(layout.nets[net]) > 1:
                        problems.append(f"{name}/{pin} drives net {net}, not nothing")
                elif cell == "flop" and pin == "CLK":
                    if clocked_by_tree(net, layout, drivers, net_of):
                        flops_clocked += 1
                    else:
                        problems.append(f"{name}/CLK is on net {net}, which no clock tree buffer drives from clk")
                elif net is None or net != tie_net:
                    problems.append(f"{name}/{pin} is on net {net}, not on its tie net")

    # No spare is a scan flop, since the flops are plain DFFHQN with an open output
    scan = [name for name, (master, _, _) in layout.components.items() if SPARE.match(name) and master.startswith("SDF")]
    problems += [f"{name} is a scan flip-flop" for name in scan]
    print(f"Spares: {flops_clocked} flops clocked from the tree")

    for name in sorted(set(used) - {f"spare_{region}_{number}_{cell}" for (region, number), cells in found.items() for cell in cells}):
        problems.append(f"{name} is listed as used but is not a spare of the layout")
    if used:
        free = collections.Counter()
        for (region, number), cells in found.items():
            free[region] += sum(1 for cell in cells if cell != "tie" and f"spare_{region}_{number}_{cell}" not in used)
        print("Spares: free after the ECO, " + ", ".join(f"{region} {free[region]}" for region in list(REGIONS) + list(SHARED)))

    for problem in problems[:40]:
        print(f"Spares: FAIL {problem}")
    if problems:
        print(f"Spares: FAIL, {len(problems)} problems")
        return 1
    if used:
        print(f"Spares: PASS, {present} cells in {len(found)} groups, {len(used)} used by the ECO and driving their nets, "
              "the others with inputs tied and outputs open, flops on the tree")
        return 0
    print(f"Spares: PASS, {present} cells in {len(found)} groups, inputs tied, outputs open, flops on the tree")
    return 0


def used_problems(name, master, net_driven, tie_net, layout, masters, drivers, net_of):
    """A used spare drives the listed net, which has loads, and takes every input from a driven net off its tie."""
    problems = []
    for pin, direction in masters.get(master, {"pins": {}})["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        net = net_of.get((name, pin))
        if direction == "OUTPUT":
            if net != net_driven:
                problems.append(f"{name}/{pin} drives net {net}, not {net_driven} as the ECO lists")
            elif len(layout.nets[net]) < 2:
                problems.append(f"{name}/{pin} drives net {net}, which has no load")
        elif net is None or net == tie_net:
            problems.append(f"{name}/{pin} is on net {net}, still tied, though the ECO uses the cell")
        elif len(drivers.get(net, [])) != 1:
            problems.append(f"{name}/{pin} is on net {net}, which has {len(drivers.get(net, []))} drivers")
    return problems


def clocked_by_tree(net, layout, drivers, net_of):
    """The net is driven by a buffer or inverter whose chain of buffers and inverters starts at the clk port."""
    if net is None:
        return False
    steps = 0
    seen = set()
    while steps < 40 and net not in seen:
        seen.add(net)
        driving = drivers.get(net, [])
        if len(driving) != 1:
            return False
        instance, pin = driving[0]
        if instance == "PIN":
            return pin == "clk" and steps > 0
        master = layout.components[instance][0]
        if not master.startswith(TREE_CELLS):
            return False
        net = net_of.get((instance, "A"))
        steps += 1
    return False


if __name__ == "__main__":
    sys.exit(main())

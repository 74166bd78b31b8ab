#!/usr/bin/env python3
# Power by unit and class, and clock gating coverage, from a sign-off run
import argparse
import collections
import re
import sys

CLASSES = ["SRAM macros", "clock gates", "flip-flops", "clock tree buffers", "buffers and delay cells",
           "inverters", "other logic", "taps and fill"]


def fail(message):
    print(f"power_table: {message}")
    sys.exit(1)


def read_netlist(path):
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            fail(f"unparsed netlist statement: {chunk[:80]}")
        master, name, ports = match.groups()
        name = name.lstrip("\\").strip()
        cells[name] = master
        for pin, net in connection.findall(ports):
            if net:
                pins[(name, pin)] = net.strip().lstrip("\\").strip()
    if not cells:
        fail(f"no cells in {path}")
    return cells, pins


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = entry.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"no clock activity in {path}")
    return activity


def cell_class(master, clock_cell):
    if master.startswith("fakeram"):
        return "SRAM macros"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flip-flops"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if clock_cell:
        return "clock tree buffers"
    if master.startswith(("BUF", "HB")):
        return "buffers and delay cells"
    if master.startswith("INV"):
        return "inverters"
    return "other logic"


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "(inserted by the flow)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--markdown", action="store_true")
    args = parser.parse_args()

    cells, pins = read_netlist(f"{args.run}/layout/final.v")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    clock_rate = activity["clk"][0]

    # Map each net to its driver and its loads
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = {"Y", "GCLK", "QN", "Q", "rd_out"}
    for (name, pin), net in pins.items():
        if pin in outputs or pin.startswith("rd_out"):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

    # Walk the clock network from the port through buffers, inverters and gates
    clock_cells = set()
    gate_of = {}
    sinks = collections.defaultdict(list)
    stack = [("clk", None)]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = cells[name]
            if master.startswith("ICG") and pin == "CLK":
                stack.append((pins[(name, "GCLK")], name))
            elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                clock_cells.add(name)
                stack.append((pins[(name, "Y")], gate))
            elif pin in ("CLK", "clk"):
                gate_of[name] = gate
                if gate:
                    sinks[gate].append(name)

    # Power by unit and class
    power = collections.defaultdict(float)
    count = collections.Counter()
    total = 0.0
    seen_instances = 0
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("power/instances.tsv has an unknown header")
        for line in table:
            name, master, internal, switching, leakage, watts = line.rstrip("\n").split("\t")
            kind = cell_class(master, name in clock_cells)
            unit = "(clock tree)" if kind == "clock tree buffers" else unit_of(name)
            power[(unit, kind)] += float(watts) * 1e3
            power[("all", kind)] += float(watts) * 1e3
            power[("leakage", kind)] += float(leakage) * 1e3
            count[(unit, kind)] += 1
            count[("all", kind)] += 1
            total += float(watts) * 1e3
            if name in cells:
                seen_instances += 1
            elif kind != "taps and fill":
                fail(f"{name} is in the power table but not in the netlist")
    if seen_instances != len(cells):
        fail(f"power table has {seen_instances} of the netlist's {len(cells)} instances")

    # Compose sign-off's figures: the instances' own power, plus the macro power that the limits add
    import json
    try:
        figures = json.load(open(f"{args.run}/report.json"))["figures"]
        power_mw = figures["power_mw"]
        macro_mw = figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figures in {args.run}/report.json ({error})")
    sram_own = power[("all", "SRAM macros")]
    added = power_mw - total
    print(f"Sign-off power_mw {power_mw:.1f} = instances {total:.1f} + macro power added by the limits {added:.1f}")
    print(f"Sign-off macro_power_mw {macro_mw:.1f} = SRAM views' own {sram_own:.1f} + added {macro_mw - sram_own:.1f}")
    print(f"Standard cells: power_mw less macro_power_mw = {power_mw - macro_mw:.2f} mW\n")
    print(f"Power by class, mW (instances {total:.1f} mW, clock {clock_rate / 2 / 1e6:.0f} MHz)")
    print(f"{'class':<26}{'cells':>8}{'mW':>9}{'leakage':>9}")
    for kind in CLASSES:
        print(f"{kind:<26}{count[('all', kind)]:>8}{power[('all', kind)]:>9.2f}{power[('leakage', kind)]:>9.2f}")

    units = sorted({unit for unit, kind in power if unit not in ("all", "leakage")},
                   key=lambda unit: -sum(power[(unit, kind)] for kind in CLASSES))
    print("\nPower by unit and class, mW")
    short = ["SRAM", "gates", "flops", "tree", "buffers", "inv", "logic"]
    print(f"{'unit':<24}" + "".join(f"{label:>9}" for label in short) + f"{'total':>9}")
    for unit in units:
        values = [power[(unit, kind)] for kind in CLASSES[:7]]
        print(f"{unit:<24}" + "".join(f"{value:>9.2f}" for value in values) + f"{sum(values):>9.2f}")

    # Gating coverage and enable activity by unit
    print("\nClock gating by unit (enable duty from the workload, weighted by the registers behind each gate)")
    print(f"{'unit':<24}{'flops':>7}{'gated':>7}{'share':>7}{'gates':>7}{'duty':>7}{'median':>8}{'max':>7}{'on>90%':>8}{'idle ungated':>14}")
    by_unit = collections.defaultdict(lambda: collections.Counter())
    duty_sum = collections.defaultdict(float)
    for flop, gate in gate_of.items():
        if not cells[flop].startswith(("DFF", "SDF")):
            continue
        unit = unit_of(flop)
        by_unit[unit]["flops"] += 1
        if gate:
            by_unit[unit]["gated"] += 1
            duty_sum[unit] += activity.get(f"{gate}.ENA", (0, 0))[1]
        else:
            output = pins.get((flop, "QN"))
            rate = activity.get(f"{flop}.QN", (None, None))[0]
            if rate is None:
                fail(f"no activity for {flop}.QN")
            if rate < 0.05 * clock_rate / 2:
                by_unit[unit]["idle"] += 1
    duties = collections.defaultdict(list)
    for gate, members in sinks.items():
        unit = unit_of(gate)
        by_unit[unit]["gates"] += 1
        duties[unit].append(activity.get(f"{gate}.ENA", (0, 0))[1])
        if f"{gate}.ENA" not in activity:
            fail(f"no activity for {gate}.ENA")
        if activity[f"{gate}.ENA"][1] > 0.9:
            by_unit[unit]["always"] += 1
    all_flops = sum(entry["flops"] for entry in by_unit.values())
    all_gated = sum(entry["gated"] for entry in by_unit.values())
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["flops"]):
        entry = by_unit[unit]
        share = entry["gated"] / entry["flops"] if entry["flops"] else 0
        duty = duty_sum[unit] / entry["gated"] if entry["gated"] else 0
        spread = sorted(duties[unit]) or [0]
        print(f"{unit:<24}{entry['flops']:>7}{entry['gated']:>7}{share:>7.0%}{entry['gates']:>7}{duty:>7.2f}"
              f"{spread[len(spread) // 2]:>8.2f}{spread[-1]:>7.2f}{entry['always']:>8}{entry['idle']:>14}")
    print(f"{'all':<24}{all_flops:>7}{all_gated:>7}{all_gated / all_flops:>7.0%}")
    print("\nduty: mean enable duty of the gates over their registers; on>90%: gates whose enable is on in more "
          "than 90% of cycles; idle ungated: ungated flops whose output toggles in under 5% of cycles")

    # SRAM clock pins
    print("\nSRAM clock pins: toggles per clock cycle")
    for name in sorted(name for name, master in cells.items() if master.startswith("fakeram")):
        net = pins[(name, "clk")]
        rate = activity.get(f"{name}.clk", (None,))[0]
        enable = activity.get(f"{name}.ce_in", (None, None))[1]
        if rate is None or enable is None:
            fail(f"no activity for the clock or chip enable of {name}")
        print(f"{name:<44}{rate / clock_rate:>6.3f}   chip enable duty {enable:.3f}")


if __name__ == "__main__":
    main()

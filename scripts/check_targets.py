"""Targets that the sign-off run does not judge"""

import argparse
import json
import os
import re
import sys

SLVT_SHARE_MAX = 35.0
OUTLINE_UTILIZATION = 52.0
OUTLINE_TOLERANCE = 0.5
READ_LATENCY = 4
BANKS = 15
LATENCY_D = 49200
LATENCY_MAX = 65184
PLANE_BITS = 64
IR_DROP_SHARE = 1.5

rows = []


def report(target, limit, measured, status):
    rows.append((target, limit, measured, status))
    print("  %-34s %s" % (target, status))


def read_figures(path):
    figures = {"plane_slack_ps": {}}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "plane_slack_ps":
                figures["plane_slack_ps"][int(fields[1])] = float(fields[2])
            elif len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if match and name:
                    sizes[name] = float(match.group(1)) * float(match.group(2))
                    name = None
    return sizes


def netlist_area(path, sizes):
    cells = 0.0
    macros = 0.0
    unknown = set()
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            if master not in sizes:
                unknown.add(master)
            elif master.startswith("fakeram"):
                macros += sizes[master]
            else:
                cells += sizes[master]
    return cells, macros, unknown


def check_flavours(figures):
    counts = {flavour: int(figures["cells_" + flavour]) for flavour in ("L", "SL", "R", "other")}
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    report("SLVT share of cells", "<= %.0f%%" % SLVT_SHARE_MAX,
           "%.1f%% (%d of %d)" % (share, counts["SL"], total),
           "met" if share <= SLVT_SHARE_MAX else "MISS")


def check_utilization(figures, synth_netlist, lefs):
    sizes = lef_sizes(lefs)
    cells, macros, unknown = netlist_area(synth_netlist, sizes)
    if unknown:
        report("utilization at the outline", "%.0f%%" % OUTLINE_UTILIZATION,
               "cells without a LEF size: %s" % " ".join(sorted(unknown)[:5]), "MISSING")
        return
    core = float(figures["core_area_um2"])
    outline = 100.0 * (cells + macros) / core
    report("utilization at the outline", "%.0f%% +- %.1f" % (OUTLINE_UTILIZATION, OUTLINE_TOLERANCE),
           "%.1f%% (synthesized %.0f + macros %.0f of %.0f um2)" % (outline, cells, macros, core),
           "met" if abs(outline - OUTLINE_UTILIZATION) <= OUTLINE_TOLERANCE else "MISS")
    now = 100.0 * (float(figures["cell_area_um2"]) + float(figures["macro_area_um2"])) / core
    report("utilization of the %s design" % figures["stage"], "no limit", "%.1f%%" % now, "figure")


def check_clock(figures):
    if "clock_skew_ps" not in figures:
        report("clock insertion delay", "no limit", "no clock tree in the %s design" % figures["stage"], "MISSING")
        report("clock skew", "no limit", "no clock tree in the %s design" % figures["stage"], "MISSING")
        return
    report("clock insertion delay", "no limit",
           "%s to %s ps, mean %s ps, %s registers" % (figures["clock_insertion_min_ps"], figures["clock_insertion_max_ps"],
                                                     figures["clock_insertion_mean_ps"], figures["clock_sinks"]),
           "figure")
    report("clock skew", "no limit", "%s ps" % figures["clock_skew_ps"], "figure")


def check_plane_bus(figures):
    slacks = figures["plane_slack_ps"]
    missing = [bit for bit in range(PLANE_BITS) if bit not in slacks]
    if missing:
        report("plane bus slack per bit, SS", ">= 0 ps", "%d bits untimed, first %d" % (len(missing), missing[0]),
               "MISSING")
        return
    worst = min(slacks, key=slacks.get)
    failing = [bit for bit in range(PLANE_BITS) if slacks[bit] < 0.0]
    basis = "routed" if figures["stage"] == "routed" else "placed, estimated"
    report("plane bus slack per bit, SS", ">= 0 ps",
           "worst %.1f ps (bit %d), %d of %d bits negative, %s" % (slacks[worst], worst, len(failing), PLANE_BITS, basis),
           "met" if not failing else "MISS")


def check_read_latency(path):
    if not os.path.exists(path):
        report("cost store read latency", "%d cycles, every bank" % READ_LATENCY, "no log %s" % path, "MISSING")
        return
    latencies = {}
    passed = False
    with open(path) as text:
        for line in text:
            match = re.match(r"bank (\d+) read latency (\d+) cycles", line)
            if match:
                latencies[int(match.group(1))] = int(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
    missing = [bank for bank in range(BANKS) if bank not in latencies]
    if missing or not passed:
        report("cost store read latency", "%d cycles, every bank" % READ_LATENCY,
               "bench %s, %d banks without a figure" % ("passed" if passed else "failed", len(missing)), "MISSING")
        return
    values = sorted(set(latencies.values()))
    report("cost store read latency", "%d cycles, every bank" % READ_LATENCY,
           "%s cycles over %d banks" % ("/".join(str(value) for value in values), BANKS),
           "met" if values == [READ_LATENCY] else "MISS")


def check_latency(path):
    if not os.path.exists(path):
        report("end-to-end latency", "constant, D = %d" % LATENCY_D, "no log %s" % path, "MISSING")
        return
    latency = None
    passed = False
    with open(path) as text:
        for line in text:
            match = re.match(r"FIGURE latency_cycles (\d+)", line)
            if match:
                latency = int(match.group(1))
            if line.strip() == "BENCH PASS":
                passed = True
    if latency is None or not passed:
        report("end-to-end latency", "constant, D = %d" % LATENCY_D,
               "bench %s, no constant latency figure" % ("passed" if passed else "failed"), "MISSING")
        return
    report("end-to-end latency", "constant, D = %d" % LATENCY_D,
           "%d cycles on every beat" % latency,
           "met" if latency == LATENCY_D and latency <= LATENCY_MAX else "MISS")


def check_ir_drop(path):
    figure = None
    if os.path.exists(path):
        with open(path) as text:
            figure = json.load(text).get("figures", {}).get("ir_drop_pct")
    if figure is None:
        report("static IR drop, block share", "<= %.1f%%" % IR_DROP_SHARE,
               "no ir_drop_pct in %s" % path, "MISSING")
        return
    report("static IR drop, block share", "<= %.1f%%" % IR_DROP_SHARE, "%.2f%%" % figure,
           "met" if figure <= IR_DROP_SHARE else "MISS")


def check_cell_power(path, limit):
    figures = {}
    if os.path.exists(path):
        with open(path) as text:
            figures = json.load(text).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        report("standard cell power", "<= %.1f mW" % limit,
               "no power_mw or macro_power_mw in %s" % path, "MISSING")
        return
    power = figures["power_mw"] - figures["macro_power_mw"]
    report("standard cell power", "<= %.1f mW" % limit,
           "%.2f mW (%.1f less %.1f mW of macros)" % (power, figures["power_mw"], figures["macro_power_mw"]),
           "met" if power <= limit else "MISS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cost-store-log", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--cell-power-max-mw", type=float, required=True, help="the grade's standard cell power limit")
    arguments = parser.parse_args()

    print("Reading layout figures from %s" % arguments.figures)
    figures = read_figures(arguments.figures)
    print("Design: %s (%s)" % (figures.get("design", "?"), figures.get("stage", "?")))

    print("Checking targets")
    check_flavours(figures)
    check_utilization(figures, arguments.synth_netlist, arguments.lef)
    check_clock(figures)
    check_read_latency(arguments.cost_store_log)
    check_latency(arguments.workload_log)
    check_plane_bus(figures)
    check_ir_drop(arguments.signoff_report)
    check_cell_power(arguments.signoff_report, arguments.cell_power_max_mw)

    print()
    print("%-34s %-22s %-58s %s" % ("Target", "Limit", "Measured", "Status"))
    for row in rows:
        print("%-34s %-22s %-58s %s" % row)
    misses = [row for row in rows if row[3] in ("MISS", "MISSING")]
    print()
    if misses:
        print("TARGETS FAIL: %d of %d targets missed or without a figure" % (len(misses), len(rows)))
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as problem:
        print("ERROR: %s" % problem)
        print("TARGETS FAIL: the check could not run")
        sys.exit(1)

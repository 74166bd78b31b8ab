#!/usr/bin/env python3
# Bus tables for the bus plan

import argparse
import hashlib
import json
import os
import re
import sys
from collections import namedtuple

LIMIT_UM = 150.0
STATION = r"u_cost_store\.g_station\[(?P<station>\d+)\]\.u_station"
BANK = r"u_cost_store\.g_bank\[\d+\]\.u_sram\.u_macro"
LINE_MACRO = r"u_line_store\.g_macro\[\d+\]\.u_sram\.u_macro"


def below(units):
    return r"(?:%s)(\..*)?" % units


# Which groups a table lists: all its rows once one is long, every segment of a bus that has a long
# one, or only the long rows
Table = namedtuple("Table", "key title policy columns")
TABLES = [
    Table("cost", "Cost store", "table", ("Bus", "Segment", "Width")),
    Table("units", "Between units", "bus", ("Bus", "Segment", "Width")),
    Table("reset", "Reset tree", "bus", ("Net", "Segment", "Width")),
    Table("inside", "Inside units", "long", ("Unit", "Connection", "Width", "Over %.0f um" % LIMIT_UM)),
]

# A group goes to the first rule that its driving module, receiving module and receiving bus match.
# Every driver of the group must match drivers when it is given. Labels take the patterns' named groups.
Rule = namedtuple("Rule", "table bus segment source target register drivers", defaults=(".*", None))
RULES = [
    Rule("cost", "Group {station} request", "core to station", "u_forward|u_reverse", below(STATION),
         r"(?!bank_write_data$).*"),
    Rule("cost", "Group {station} request", "station to bank", STATION, BANK, "addr_in|ce_in|we_in"),
    Rule("cost", "Group {station} write data", "core to station", "u_forward", STATION, "bank_write_data"),
    Rule("cost", "Group {station} write data", "station to bank", STATION, BANK, "wd_in"),
    Rule("cost", "Group {station} read data", "bank to station", BANK, below(STATION)),
    Rule("cost", "Group {station} read data", "station to core", STATION, below("u_reverse")),

    Rule("units", "Census", "census to stage 1", "u_census", "u_census_stage"),
    Rule("units", "Census", "stage 1 to stage 2", "u_census_stage", "u_census_stage"),
    Rule("units", "Census", "stage 2 to forward path", "u_census_stage", below("u_forward")),
    Rule("units", "Core schedule", "input to stage 1", "u_input", "u_core_schedule"),
    Rule("units", "Core schedule", "stage 1 to stage 2", "u_core_schedule", "u_core_schedule"),
    Rule("units", "Core schedule", "stage 2 to core units", "u_core_schedule", below("u_forward|u_reverse|u_check")),
    Rule("units", "East schedule", "input to stage 1", "u_input", "u_east_schedule"),
    Rule("units", "East schedule", "stage 1 to stage 2", "u_east_schedule", "u_east_schedule"),
    Rule("units", "East schedule", "stage 2 to east units", "u_east_schedule",
         below("u_reorder|u_view_disparity|u_synthesis|u_output")),
    Rule("units", "Events", "input to stage 1", "u_input", "u_event_stage"),
    Rule("units", "Events", "stage 1 to stage 2", "u_event_stage", "u_event_stage"),
    Rule("units", "Events", "stage 2 to output", "u_event_stage", below("u_output")),
    Rule("units", "Line period setting", "configuration to core schedule", "u_config", "u_core_schedule"),
    Rule("units", "Line period setting", "configuration to events", "u_config", "u_event_stage"),
    Rule("units", "Line period setting", "configuration to census clock gates", "u_config", "u_census", "clockgate"),
    Rule("units", "Line period setting", "configuration to census counters", "u_config", below("u_census")),
    Rule("units", "Line period setting", "configuration to pass schedule", "u_config", below("u_pass_schedule")),
    Rule("units", "Pass schedule", "pass schedule to core schedule", "u_pass_schedule", "u_core_schedule"),
    Rule("units", "Pass schedule", "pass schedule to census", "u_pass_schedule", below("u_census")),
    Rule("units", "Input to census", "input to census", "u_input", below("u_census")),
    Rule("units", "Census to input", "census to input", "u_census", below("u_input")),
    Rule("units", "Input to configuration", "input to configuration", "u_input", below("u_config")),
    Rule("units", "Configuration to input", "configuration to input", "u_config", below("u_input")),
    Rule("units", "Input to line store", "input to line store", "u_input", below("u_line_store")),
    Rule("units", "Census to line store", "census to line store", "u_census", below("u_line_store")),
    Rule("units", "Line store read request", "synthesis to stage 1", "u_synthesis", r"u_view_read(\.u_request)?"),
    Rule("units", "Line store read request", "synthesis to stage 1", "u_view_read", r"u_view_read\.u_request"),
    Rule("units", "Line store read request", "stage 1 to stage 2", r"u_view_read\.u_request", r"u_view_read\.u_request"),
    Rule("units", "Line store read request", "stage 2 to hold register", r"u_view_read\.u_request", "u_view_read"),
    Rule("units", "Line store read request", "hold register to line store", "u_view_read", below("u_line_store")),
    Rule("units", "Line store read return", "line store to stage 1", "u_line_store", r"u_view_read\.u_return"),
    Rule("units", "Line store read return", "stage 1 to stage 2", r"u_view_read\.u_return", r"u_view_read\.u_return"),
    Rule("units", "Line store read return", "stage 2 to synthesis", r"u_view_read\.u_return", below("u_synthesis")),
    Rule("units", "Line store ready", "line store to hold register", "u_line_store", "u_view_read"),
    Rule("units", "Bridge to synthesis", "bridge to synthesis", "u_view_read", below("u_synthesis")),
    Rule("units", "Line store to census", "line store to census", "u_line_store", below("u_census")),
    Rule("units", "Reverse path to check", "reverse path to check", "u_reverse", below("u_check")),
    Rule("units", "Check to reorder", "check to reorder", "u_check", below("u_reorder")),
    Rule("units", "Reorder to view disparity", "reorder to view disparity", below("u_reorder"), below("u_view_disparity")),
    Rule("units", "View disparity to reorder", "view disparity to reorder", below("u_view_disparity"), below("u_reorder")),
    Rule("units", "Disparity map", "view disparity to synthesis", below("u_view_disparity"), "u_synthesis"),
    Rule("units", "Map ready", "synthesis to view disparity", "u_synthesis", below("u_view_disparity")),
    Rule("units", "Synthesis to output", "synthesis to output", "u_synthesis", below("u_output")),
    Rule("units", "Output to synthesis", "output to synthesis", "u_output", below("u_synthesis")),
    Rule("units", "Video in", "pins to input registers", "ports", below("u_input")),
    Rule("units", "Video out", "output registers to pins", "u_output", "ports", "vout_.*"),
    Rule("units", "Plane bus", "north to south", "ports", "ports", "gfx_plane_out"),
    Rule("units", "Scan out", "chain ends to pins", ".*", "ports", "scan_out"),

    Rule("reset", "rst_n", "pin to edge register", "ports", "u_reset", "edge_rst_n"),
    Rule("reset", "rst_n", "edge to branches", "u_reset", "u_reset", "(west|core|east)_rst_n"),
    Rule("reset", "{leaf}_rst_n", "branch to leaf", "u_reset", "u_reset", r"(?P<leaf>\w+)_rst_n"),
    Rule("reset", "{leaf}_rst_n", "leaf to its units", "u_reset", r"(?!u_reset$).*", drivers=r"u_reset\.(?P<leaf>\w+)_rst_n\$"),

    Rule("inside", "u_line_store", "macros to read registers", LINE_MACRO, "u_line_store"),
    Rule("inside", "u_line_store", "registers to macro inputs", below("u_line_store"), LINE_MACRO),
]

# Connections that stay inside one unit and match no rule above: the unit and the receiving bus label them
INSIDE = re.compile(r"(?P<unit>u_\w+)(?P<rest>\..*)?")


def read_figures(path):
    header, groups, nets = None, {}, {}
    with open(path) as lines:
        for line in lines:
            record = json.loads(line)
            if "design" in record:
                header = record
            elif "net" in record:
                nets[record["net"]] = record["layers"]
            else:
                groups[(record["from"], record["to"], record["bus"])] = record
    if header is None or not groups:
        sys.exit("Bus tables: %s holds no bus figures" % path)
    return header, groups, nets


def place(group):
    """Table, bus and segment of a group, or None when no rule takes it"""
    source, target, register = group["from"], group["to"], group["bus"]
    for index, rule in enumerate(RULES):
        matches = [re.fullmatch(rule.source, source), re.fullmatch(rule.target, target),
                   re.fullmatch(rule.register, register)]
        if not all(matches):
            continue
        names = {}
        for match in matches:
            names.update({key: value for key, value in match.groupdict().items() if value is not None})
        if rule.drivers:
            driver_matches = [re.match(rule.drivers, driver) for driver in group["drivers"]]
            labels = {tuple(sorted(match.groupdict().items())) for match in driver_matches if match}
            if not driver_matches or not all(driver_matches) or len(labels) != 1:
                continue
            names.update(dict(labels.pop()))
        return rule.table, rule.bus.format(**names), rule.segment.format(**names), index
    inside_source, inside_target = INSIDE.fullmatch(source), INSIDE.fullmatch(target)
    if inside_source and inside_target and inside_source["unit"] == inside_target["unit"]:
        unit = inside_target["unit"]
        rest = (inside_target["rest"] or "").lstrip(".")
        return "inside", unit, "to " + (rest + "." if rest else "") + register, len(RULES)
    return None


def layer_shares(nets, layers_of_net):
    lengths = {}
    for net in nets:
        for layer, length in layers_of_net.get(net, {}).items():
            lengths[layer] = lengths.get(layer, 0.0) + length
    total = sum(lengths.values())
    if total == 0:
        return "unrouted"
    shares = sorted(lengths.items(), key=lambda item: -item[1])
    return ", ".join("%s %d%%" % (layer, round(100 * length / total)) for layer, length in shares
                     if round(100 * length / total) >= 1)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def short_name(path):
    """A file by its own name and folder, so that the tables name no checkout"""
    return os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))


def layout_note(odb, def_path, report_path):
    """Name the measured layout by its DEF's hash, and say whether the sign-off report read the same DEF"""
    if not def_path or not os.path.exists(def_path):
        return None
    digest = hashlib.sha256()
    with open(def_path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    digest = digest.hexdigest()
    note = "``%s``, whose DEF has SHA-256 ``%s``" % (os.path.basename(odb), digest)
    if report_path and os.path.exists(report_path):
        with open(report_path) as text:
            report = json.load(text)
        if digest in report.get("inputs", {}).values():
            verdict = report.get("verdict")
            # Name the checks behind a verdict other than PASS, since a check that could not start fails the run too
            failed = sorted(name for name, check in report.get("checks", {}).items()
                            if check.get("status") not in ("pass", "n/a"))
            if verdict != "PASS" and failed:
                verdict += " on %s" % ", ".join(failed)
            note += ", the DEF that the sign-off report ``%s`` read (verdict %s)" % (short_name(report_path), verdict)
        else:
            note += ", which the sign-off report ``%s`` did not read" % short_name(report_path)
    else:
        note += ", with no sign-off report to compare"
    return note


def check_corners(setup_header, setup_groups, hold_header, hold_groups):
    """Problems that keep the two corners' figures from being put side by side"""
    problems = []
    if (setup_header["check"], hold_header["check"]) != ("setup", "hold"):
        problems.append("expected setup and hold figures, got %s and %s" % (setup_header["check"], hold_header["check"]))
    if setup_header["design"] != hold_header["design"]:
        problems.append("the corners measured different layouts, %s and %s" % (setup_header["design"], hold_header["design"]))
    for key in sorted(set(setup_groups) ^ set(hold_groups)):
        problems.append("group %s -> %s.%s found at one corner only" % key)
    for key in sorted(set(setup_groups) & set(hold_groups)):
        if setup_groups[key]["ends"] != hold_groups[key]["ends"]:
            problems.append("group %s -> %s.%s has different endpoints at the two corners" % key)
    return problems


def sum_row(groups, holds, layers_of_net):
    """Figures of one row from its groups at both corners"""
    drivers = set().union(*(group["drivers"] for group in groups))
    receivers = set().union(*(group["receivers"] for group in groups))
    gates = set().union(*(group["gates"] for group in groups))
    spans = {}
    for group in groups:
        for end, span in group["spans"].items():
            spans[end] = max(span, spans.get(end, 0.0))
    setup = [group["slack_ps"] for group in groups if group["slack_ps"] is not None]
    hold = [group["slack_ps"] for group in holds if group["slack_ps"] is not None]
    return {
        "width": min(len(drivers), len(receivers or gates)),
        "long_ends": sum(1 for span in spans.values() if span > LIMIT_UM),
        "length": max(group["longest_um"] for group in groups),
        "repeaters": len(set().union(*(group["repeaters"] for group in groups))),
        "layers": layer_shares(set().union(*(group["nets"] for group in groups)), layers_of_net),
        "setup": min(setup) if setup else None,
        "hold": min(hold) if hold else None,
        "untimed": sum(group["ends"] - group["timed"] for group in groups + holds),
    }


def choose_rows(rows):
    """Rows that the tables list, in order, with the stations of each row's bus"""
    listed = []
    for table in TABLES:
        table_rows = {key: row for key, row in rows.items() if key[0] == table.key}
        long_buses = {key[1] for key, row in table_rows.items() if row["length"] > LIMIT_UM}
        for key, row in table_rows.items():
            if table.policy == "table" and long_buses or table.policy == "bus" and key[1] in long_buses \
                    or table.policy == "long" and row["length"] > LIMIT_UM:
                listed.append(key)

    # A bus has a station between each two of its segments; connections inside a unit have none
    segments, first_rule = {}, {}
    for key in listed:
        segments[key[:2]] = segments.get(key[:2], 0) + 1
        first_rule[key[:2]] = min(first_rule.get(key[:2], len(RULES) + 1), rows[key]["rule"])
    policies = {table.key: table.policy for table in TABLES}
    stations = {key: 0 if policies[key[0]] == "long" else segments[key[:2]] - 1 for key in listed}

    # Order by table, then by the numbers in the bus name, then as the rules are written
    order = {table.key: index for index, table in enumerate(TABLES)}
    listed.sort(key=lambda key: (order[key[0]], [int(number) for number in re.findall(r"\d+", key[1])],
                                 first_rule[key[:2]], natural(key[1]), rows[key]["rule"], natural(key[2])))
    return listed, stations


def slack(value):
    return "untimed" if value is None else "%.1f" % value


def write_summary(path, header, hold_corner, rows, listed, stations, groups, unplaced):
    with open(path, "w") as summary:
        summary.write("# %s, setup at %s, hold at %s, parasitics %s\n" % (header["design"], header["corner"],
                      hold_corner, header["parasitics"]))
        summary.write("%-7s %-24s %-30s %6s %6s %7s %8s %9s %8s %8s  %s\n" % ("table", "bus", "segment", "width",
                      "long", "length", "stations", "repeaters", "setup", "hold", "layers"))
        for key in listed:
            row = rows[key]
            summary.write("%-7s %-24s %-30s %6d %6d %7.1f %8d %9d %8s %8s  %s\n" % (key[0], key[1], key[2], row["width"],
                          row["long_ends"], row["length"], stations[key], row["repeaters"], slack(row["setup"]),
                          slack(row["hold"]), row["layers"]))
        summary.write("\n# groups of each listed row: driving module -> receiving module.bus, longest bit\n")
        for key in listed:
            for group_key in rows[key]["groups"]:
                summary.write("%s / %s: %s -> %s.%s, %.1f um\n" % (key[1], key[2], *group_key,
                              groups[group_key]["longest_um"]))
        summary.write("\n# groups over %.0f um that no table takes\n" % LIMIT_UM)
        for group in unplaced:
            summary.write("%s -> %s.%s, %.1f um\n" % (group["from"], group["to"], group["bus"], group["longest_um"]))


def write_tables(path, note, rows, listed, stations):
    with open(path, "w") as rst:
        rst.write(".. Generated by scripts/bus_tables.py (make bus-tables) from the figures of make bus-figures. "
                  "Do not edit.\n\n")
        rst.write(note + "\n")
        for table in TABLES:
            keys = [key for key in listed if key[0] == table.key]
            if not keys:
                continue
            header = list(table.columns) + ["Length (um)", "Stations", "Repeaters", "Layers", "Setup SS (ps)",
                                            "Hold FF (ps)"]
            body = []
            for key in keys:
                row = rows[key]
                counts = ["{:,}".format(row["width"]), "{:,}".format(row["long_ends"])][:len(table.columns) - 2]
                body.append([key[1], key[2]] + counts + ["%.0f" % row["length"], "%d" % stations[key],
                             "{:,}".format(row["repeaters"]), row["layers"], slack(row["setup"]), slack(row["hold"])])
            widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
            border = " ".join("=" * width for width in widths) + "\n"
            rst.write("\n%s\n%s\n\n" % (table.title, "-" * len(table.title)))
            rst.write(border)
            for line in [header] + body:
                rst.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
                if line is header:
                    rst.write(border)
            rst.write(border)


def main():
    parser = argparse.ArgumentParser(description="Place the bus figures of both corners in the bus plan's tables")
    parser.add_argument("--setup", required=True, help="figures at the slow corner (setup)")
    parser.add_argument("--hold", required=True, help="figures at the fast corner (hold)")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--rst", help="tables to write for the bus plan")
    parser.add_argument("--def", dest="def_path", help="DEF of the measured layout, compared with sign-off's")
    parser.add_argument("--signoff-report", help="report of the last full sign-off run")
    arguments = parser.parse_args()

    # Read both corners and check that they found the same groups on the same layout
    setup_header, setup_groups, setup_nets = read_figures(arguments.setup)
    hold_header, hold_groups, _ = read_figures(arguments.hold)
    print("Bus tables: %d groups at %s (%s), %d at %s (%s)" % (len(setup_groups), setup_header["corner"],
          setup_header["check"], len(hold_groups), hold_header["corner"], hold_header["check"]))
    failures = check_corners(setup_header, setup_groups, hold_header, hold_groups)

    # Place every group in a row; a long group that no rule takes is a failure
    rows = {}
    unplaced = []
    for key in sorted(setup_groups, key=lambda key: [natural(part) for part in key]):
        placed = place(setup_groups[key])
        if placed is None:
            if setup_groups[key]["longest_um"] > LIMIT_UM:
                unplaced.append(setup_groups[key])
            continue
        table, bus, segment, index = placed
        rows.setdefault((table, bus, segment), {"rule": index, "groups": []})["groups"].append(key)
    for row in rows.values():
        row.update(sum_row([setup_groups[key] for key in row["groups"]],
                           [hold_groups[key] for key in row["groups"] if key in hold_groups], setup_nets))
    listed, stations = choose_rows(rows)

    # Report every listed row and whatever keeps the tables from being written
    write_summary(arguments.summary, setup_header, hold_header["corner"], rows, listed, stations, setup_groups, unplaced)
    with open(arguments.summary) as summary:
        print(summary.read().split("\n# groups of each")[0], end="")
    long_groups = sum(1 for group in setup_groups.values() if group["longest_um"] > LIMIT_UM)
    print("Bus tables: %d rows listed, %d groups over %.0f um placed, %d unplaced" % (len(listed),
          long_groups - len(unplaced), LIMIT_UM, len(unplaced)))
    for group in unplaced:
        failures.append("UNPLACED %s -> %s.%s, %d endpoints, longest %.1f um (%s to %s)" % (group["from"], group["to"],
                        group["bus"], group["ends"], group["longest_um"], *group["longest"]))
    for key in listed:
        if rows[key]["untimed"]:
            failures.append("%s, %s: %d endpoints without a timed path" % (key[1], key[2], rows[key]["untimed"]))
    if failures:
        for failure in failures:
            print("Bus tables: " + failure)
        print("Bus tables: FAIL, %d problems" % len(failures))
        return 1

    # Write the tables for the bus plan, which must name the layout by its DEF
    if arguments.rst:
        layout = layout_note(setup_header["design"], arguments.def_path, arguments.signoff_report)
        if layout is None:
            print("Bus tables: FAIL, the DEF of %s is missing (%s), so the tables cannot name their layout" % (
                setup_header["design"], arguments.def_path))
            return 1
        parasitics = re.sub(r"\((.*)\)", lambda match: "(``%s``)" % os.path.basename(match[1]),
                            setup_header["parasitics"])
        note = ("These tables are generated by ``make bus-tables`` (``scripts/bus_tables.py``) from the %s layout %s. "
                "Setup is timed at %s and hold at %s, with parasitics %s." % (
                    setup_header["stage"], layout, setup_header["corner"], hold_header["corner"], parasitics))
        write_tables(arguments.rst, note, rows, listed, stations)
        print("Bus tables: written to %s" % arguments.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())

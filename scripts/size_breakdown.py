"""Cell count by unit, kind and cause"""

import argparse
import collections
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
KINDS = ("registers", "polarity inverters", "clock gates", "logic")
TOP_ROW = "top's own cells"

# Stage databases that the flow writes as DEF, in flow order
STAGES = (
    ("2_floorplan", "floorplan"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "limits repair"),
    ("3_place", "placement repair"),
    ("4_cts", "clock tree"),
    ("5_1_grt", "global routing"),
    ("5_route", "routing"),
)
FINAL = "final"

# Cells that the layout flow adds: (row, cause, name pattern, master pattern, stages that may first hold them)
ADDED = (
    ("scan-out buffers", "scan", r"scan_out_buffer_\d+", r"BUF", None),
    ("tie cells per load", "constants", r".+_\d+", r"TIE(HI|LO)", None),
    ("port buffers", "ports", r"(input|output)\d+|\w+_pin_buffer", r"(BUF|HB)", None),
    ("plane bus edge buffers", "ports", r"gfx_plane_(north|south)_buffer_\d+", r"BUF", None),
    ("floorplan setup repair", "setup", r"rebuffer\d+", r"(BUF|HB|INV|CKINV)", ("2_floorplan",)),
    ("timing-driven placement", "setup and limits", r"rebuffer\d+", r"(BUF|HB|INV|CKINV)", ("3_3_place_gp",)),
    ("slew repair", "slew", r"load_slew\d+", r"(BUF|HB|INV)", None),
    ("capacitance repair", "capacitance", r"max_cap\d+", r"(BUF|HB|INV)", None),
    ("fanout repair", "fanout", r"fanout\d+", r"(BUF|HB|INV)", None),
    ("long wire repair", "long wires", r"(wire|max_length)\d+", r"(BUF|HB|INV)", None),
    ("setup rebuffering", "setup", r"(rebuffer|split)\d+", r"(BUF|HB|INV|CKINV)",
     ("3_4_place_resized", "3_place", "4_cts", "5_1_grt", "5_route", FINAL)),
    ("setup logic rebuilt", "setup", r"(remap|clone)\d+", r"(?!BUF|HB|TAPCELL|FILLER|DECAP|fakeram|TIE)", None),
    ("hold delay", "hold", r"hold\d+", r"(BUF|HB)", None),
    ("clock tree", "clock tree", r"clkbuf_\w+|clkload\d+", r"(BUF|CKINV|INV)", None),
    ("SRAM clock buffers", "clock tree", r"sram_clock_buffer_\d+", r"BUF", None),
)
# Spare cells stand apart from the planned size and from what the layout adds for timing and test
SPARES = (
    ("spare gates", "spares", r"spare_[a-z]+_\d+_(?!flop$|tie$)\w+", r"(NAND|NOR|INV|AO|OA|XOR|BUF)", None),
    ("spare flip-flops", "spares", r"spare_[a-z]+_\d+_flop", r"DFF", None),
    ("spare tie cells", "spares", r"spare_[a-z]+_\d+_tie", r"TIELO", None),
)
PHYSICAL = (
    ("endcaps", "taps", r"PHY_EDGE_ROW_\w+", r"TAPCELL", None),
    ("taps", "taps", r"TAP_TAPCELL_ROW_\w+", r"TAPCELL", None),
    ("fill and decaps", "fill", r"FILLER_\w+", r"(FILLER|DECAP)", None),
)

# Repair steps in the layout logs: (step, message pattern)
LOG_STEPS = (
    ("flip-flops swapped for scan flip-flops", r"Scan swap: (\d+) flip-flops"),
    ("tie cells inserted", r"RSZ-0042\] Inserted (\d+) tie"),
    ("endcaps inserted", r"TAP-0004\] Inserted (\d+) endcaps"),
    ("taps inserted", r"TAP-0005\] Inserted (\d+) tapcells"),
    ("synthesis buffers removed", r"RSZ-0026\] Removed (\d+) buffers"),
    ("port buffers inserted", r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers"),
    ("slew violations found", r"RSZ-0034\] Found (\d+) slew violations"),
    ("capacitance violations found", r"RSZ-0036\] Found (\d+) capacitance violations"),
    ("fanout violations found", r"RSZ-0037\] Found (\d+) fanout violations"),
    ("long wires found", r"RSZ-0035\] Found (\d+) long wires"),
    ("limit repair buffers inserted", r"RSZ-0038\] Inserted (\d+) buffers in"),
    ("setup repair buffers removed", r"RSZ-0059\] Removed (\d+) buffers"),
    ("setup repair buffers inserted", r"RSZ-0040\] Inserted (\d+) buffers"),
    ("clock tree buffers created", r"CTS-0018\]\s+Created (\d+) clock buffers"),
    ("hold buffers inserted", r"RSZ-0032\] Inserted (\d+) hold buffers"),
)

failures = []


def fail(message):
    failures.append(message)
    print("Size breakdown: FAIL " + message)


def plain(name):
    return name.replace("\\", "")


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


def read_netlist(path):
    cells = []
    closed = 0
    current = None
    instance = re.compile(r"^  ([A-Za-z]\w*) (\\\S+|[A-Za-z_][\w$\[\].]*) +\($")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    net = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            match = instance.match(line)
            if match:
                current = {"master": match.group(1), "name": plain(match.group(2)), "pins": {}}
                cells.append(current)
                continue
            if current is None:
                continue
            match = connection.match(line)
            if match:
                current["pins"][match.group(1)] = [plain(token) for token in net.findall(match.group(2))]
            elif line.strip() == ");":
                closed += 1
                current = None
    return cells, closed


def read_components(path):
    declared = None
    components = []
    ended = False
    pending = ""
    with open(path) as text:
        for line in text:
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if fields and fields[0] == "-":
                components.append((plain(fields[1]), fields[2]))
    return declared, ended, components


# A register keeps its polarity through an inverter on its QN, or through one that drives only register D pins
def kind_of_cells(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, nets in cell["pins"].items():
            for name in nets:
                if pin in OUTPUT_PINS:
                    drivers[name] = (index, pin)
                else:
                    loads[name].append((index, pin))

    def is_register(index):
        return cells[index]["master"].startswith("DFF")

    kinds = []
    for cell in cells:
        master = cell["master"]
        if master.startswith("fakeram"):
            kinds.append("SRAM macros")
        elif master.startswith("DFF"):
            kinds.append("registers")
        elif master.startswith("ICG"):
            kinds.append("clock gates")
        elif master.startswith("INV"):
            driver = drivers.get(cell["pins"]["A"][0])
            from_register = driver is not None and is_register(driver[0]) and driver[1] == "QN"
            fed = loads.get(cell["pins"]["Y"][0], [])
            to_registers = bool(fed) and all(is_register(index) and pin == "D" for index, pin in fed)
            kinds.append("polarity inverters" if from_register or to_registers else "logic")
        else:
            kinds.append("logic")
    return kinds


# The flow swaps each flip-flop for the scan flip-flop of the same edge, drive and flavour
def scan_twin(master):
    match = re.fullmatch(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)", master)
    return "SDF%sx%s_ASAP7_75t_%s" % match.groups() if match else None


def unit_of(name):
    return name.split(".")[0] if "." in name else TOP_ROW


def classify_added(name, master, stage):
    return [(row, cause) for row, cause, name_pattern, master_pattern, stages in ADDED + SPARES + PHYSICAL
            if re.fullmatch(name_pattern, name) and re.match(master_pattern, master) and (stages is None or stage in stages)]


# A cell's stage is the earliest one from which every later stage holds its name
def first_stages(components, stage_names):
    stages = {}
    for name, master in components:
        stage = FINAL
        for (earlier, _), names in reversed(list(zip(STAGES, stage_names))):
            if name not in names:
                break
            stage = earlier
        stages[name] = stage
    return stages


def read_logs(directory):
    counts = collections.OrderedDict()
    paths = sorted(glob.glob(os.path.join(directory, "[2-6]_*.log")))
    for path in paths:
        stage = os.path.basename(path)[:-4]
        with open(path, errors="replace") as text:
            for line in text:
                for step, pattern in LOG_STEPS:
                    match = re.search(pattern, line)
                    if match:
                        counts[(stage, step)] = counts.get((stage, step), 0) + int(match.group(1))
    return paths, counts


def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["", title, ""]
    for number, row in enumerate([header] + rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    text = "\n".join(lines)
    print(text)
    out.append(text)


def figure(value):
    return "{:,}".format(value)


def area(value):
    return "{:,.1f}".format(round(value, 1) + 0.0)


def main():
    parser = argparse.ArgumentParser(description="Cell count by unit and kind after synthesis, and by cause after layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, repeated")
    parser.add_argument("--stages", required=True, help="folder of the stage DEFs, for the stage that added each cell")
    parser.add_argument("--logs", help="folder of the layout logs, for the repair steps' own counts")
    parser.add_argument("--out", help="file for the tables")
    arguments = parser.parse_args()
    out = []

    # Read the cell sizes
    sizes = lef_sizes(arguments.lef)
    print("Size breakdown: %d cell sizes from %d LEF files" % (len(sizes), len(arguments.lef)))

    # Read the synthesized netlist
    cells, closed = read_netlist(arguments.netlist)
    print("Size breakdown: %d instances in %s" % (len(cells), arguments.netlist))
    if not cells or closed != len(cells):
        fail("the netlist has %d instances but %d closed connection lists" % (len(cells), closed))
    unsized = sorted({cell["master"] for cell in cells if cell["master"] not in sizes})
    if unsized:
        fail("cells without a LEF size in the netlist: " + " ".join(unsized[:5]))
        return 1
    kinds = kind_of_cells(cells)
    synthesized = {}
    for cell, kind in zip(cells, kinds):
        synthesized[cell["name"]] = (cell["master"], kind)
    if len(synthesized) != len(cells):
        fail("%d instance names occur twice in the netlist" % (len(cells) - len(synthesized)))

    # Count synthesis by unit and kind
    by_unit = collections.OrderedDict()
    by_kind = collections.Counter()
    kind_area = collections.Counter()
    for cell, kind in zip(cells, kinds):
        size = sizes[cell["master"]]
        by_kind[kind] += 1
        kind_area[kind] += size
        if kind == "SRAM macros":
            continue
        unit = by_unit.setdefault(unit_of(cell["name"]), collections.Counter())
        unit["cells"] += 1
        unit[kind] += 1
        unit["area"] += size
    standard_cells = sum(by_kind[kind] for kind in KINDS)
    standard_area = sum(kind_area[kind] for kind in KINDS)
    rows = []
    for name, unit in sorted(by_unit.items(), key=lambda item: (item[0] == TOP_ROW, -item[1]["cells"])):
        rows.append([name, figure(unit["cells"])] + [figure(unit[kind]) for kind in KINDS] + [area(unit["area"])])
    rows.append(["Total", figure(standard_cells)] + [figure(by_kind[kind]) for kind in KINDS] + [area(standard_area)])
    rows.append(["SRAM macros", figure(by_kind["SRAM macros"]), "", "", "", "", area(kind_area["SRAM macros"])])
    table("Synthesis by unit (%s)" % arguments.netlist, ["Unit", "Cells"] + [kind.capitalize() for kind in KINDS]
          + ["Area um2"], rows, out)
    if sum(unit["cells"] for unit in by_unit.values()) + by_kind["SRAM macros"] != len(cells):
        fail("the units hold %d cells, the netlist %d" % (sum(unit["cells"] for unit in by_unit.values()), len(cells)))

    # Read the routed layout
    declared, ended, components = read_components(arguments.def_path)
    print("\nSize breakdown: %s declares %s components, %d read" % (arguments.def_path, declared, len(components)))
    if declared is None or not ended or declared != len(components):
        fail("the DEF declares %s components and %d were read%s" % (declared, len(components),
             "" if ended else ", without END COMPONENTS"))
    unsized = sorted({master for name, master in components if master not in sizes})
    if unsized:
        fail("cells without a LEF size in the DEF: " + " ".join(unsized[:5]))
        return 1

    # Read the names of each stage
    stage_names = []
    for stage, label in STAGES:
        path = os.path.join(arguments.stages, stage + ".def")
        if not os.path.exists(path):
            fail("no stage DEF " + path)
            return 1
        stage_declared, stage_ended, stage_components = read_components(path)
        if not stage_ended or stage_declared != len(stage_components):
            fail("%s declares %s components and %d were read" % (path, stage_declared, len(stage_components)))
        stage_names.append({name for name, master in stage_components})
        print("Size breakdown: %d components after %s (%s)" % (len(stage_components), label, path))
    stages = first_stages(components, stage_names)

    # Sort every routed cell into one row: a synthesized cell by its kind, an added one by its cause
    kept = collections.Counter()
    kept_area = collections.Counter()
    scan_area = collections.Counter()
    remastered = collections.Counter()
    added = collections.Counter()
    added_area = collections.Counter()
    added_stage = collections.Counter()
    unclassified = []
    seen = set()
    for name, master in components:
        if name in synthesized:
            synthesized_master, kind = synthesized[name]
            seen.add(name)
            kept[kind] += 1
            kept_area[kind] += sizes[master]
            twin = scan_twin(synthesized_master)
            if twin:
                if twin not in sizes:
                    fail("no LEF size for the scan flip-flop " + twin)
                    return 1
                scan_area[kind] += sizes[twin] - sizes[synthesized_master]
            if master != synthesized_master:
                remastered[kind] += 1
            continue
        matches = classify_added(name, master, stages[name])
        if len(matches) != 1:
            unclassified.append("%s (%s, %d rows)" % (name, master, len(matches)))
            continue
        added[matches[0]] += 1
        added_area[matches[0]] += sizes[master]
        added_stage[matches[0] + (stages[name],)] += 1
    if unclassified:
        fail("%d of the DEF's cells fit no row, such as %s" % (len(unclassified), ", ".join(unclassified[:3])))
    removed = collections.Counter()
    removed_area = collections.Counter()
    removed_stage = collections.Counter()
    for name, (master, kind) in synthesized.items():
        if name not in seen:
            removed[kind] += 1
            removed_area[kind] += sizes[master]
            gone = next((stage for (stage, _), names in zip(STAGES, stage_names) if name not in names), FINAL)
            removed_stage[(kind, gone)] += 1

    # Net change of the synthesized cells
    rows = []
    for kind in KINDS + ("SRAM macros", "Total cells"):
        group = KINDS if kind == "Total cells" else (kind,)
        resized = sum(kept_area[name] - kind_area[name] + removed_area[name] - scan_area[name] for name in group)
        rows.append([kind] + [figure(sum(counter[name] for name in group))
                              for counter in (by_kind, removed, kept, remastered)]
                    + [area(sum(kind_area[name] for name in group)), area(-sum(removed_area[name] for name in group)),
                       area(sum(scan_area[name] for name in group)), area(resized),
                       area(sum(kept_area[name] for name in group))])
    table("Synthesized cells in the routed layout", ["Kind", "Synthesized", "Removed", "Kept", "Other master",
          "Area um2", "Removed um2", "Scan um2", "Resized um2", "Routed um2"], rows, out)

    # Added cells by cause
    kept_cells = sum(kept[kind] for kind in KINDS)
    kept_cells_area = sum(kept_area[kind] for kind in KINDS)
    rows = [["synthesized cells kept", "", figure(kept_cells), area(kept_cells_area)]]
    for row, cause, _, _, _ in ADDED:
        rows.append([row, cause, figure(added[(row, cause)]), area(added_area[(row, cause)])])
    routed = kept_cells + sum(added[(row, cause)] for row, cause, _, _, _ in ADDED)
    routed_area = kept_cells_area + sum(added_area[(row, cause)] for row, cause, _, _, _ in ADDED)
    rows.append(["Routed cells without spares", "", figure(routed), area(routed_area)])
    for row, cause, _, _, _ in SPARES:
        rows.append([row, cause, figure(added[(row, cause)]), area(added_area[(row, cause)])])
    spares = sum(added[(row, cause)] for row, cause, _, _, _ in SPARES)
    spares_area = sum(added_area[(row, cause)] for row, cause, _, _, _ in SPARES)
    rows.append(["Routed cells", "", figure(routed + spares), area(routed_area + spares_area)])
    for row, cause, _, _, _ in PHYSICAL:
        rows.append([row, cause, figure(added[(row, cause)]), area(added_area[(row, cause)])])
    rows.append(["SRAM macros", "", figure(kept["SRAM macros"]), area(kept_area["SRAM macros"])])
    listed = routed + spares + kept["SRAM macros"] + sum(added[(row, cause)] for row, cause, _, _, _ in PHYSICAL)
    rows.append(["DEF components", "", figure(listed), ""])
    table("Routed layout by cause (%s)" % arguments.def_path, ["Row", "Cause", "Cells", "Area um2"], rows, out)
    if listed + len(unclassified) != len(components) or (declared is not None and listed != declared):
        fail("the rows hold %d cells, the DEF declares %s" % (listed, declared))
    if removed["SRAM macros"]:
        fail("%d SRAM macros of the netlist are missing from the DEF" % removed["SRAM macros"])

    # Added cells by the stage that first holds them
    order = [stage for stage, _ in STAGES] + [FINAL]
    rows = []
    for row, cause, _, _, _ in ADDED:
        rows.append([row] + [figure(added_stage[(row, cause, stage)]) for stage in order]
                    + [figure(added[(row, cause)])])
    rows.append(["Total"] + [figure(sum(added_stage[(row, cause, stage)] for row, cause, _, _, _ in ADDED))
                             for stage in order] + [figure(sum(added[(row, cause)] for row, cause, _, _, _ in ADDED))])
    table("Added cells by the stage that first holds them (%s)" % arguments.stages,
          ["Row"] + [label for _, label in STAGES] + [FINAL, "Cells"], rows, out)

    # Removed cells by the first stage without them
    rows = []
    for kind in KINDS:
        rows.append([kind] + [figure(removed_stage[(kind, stage)]) for stage in order] + [figure(removed[kind])])
    rows.append(["Total"] + [figure(sum(removed_stage[(kind, stage)] for kind in KINDS)) for stage in order]
                + [figure(sum(removed[kind] for kind in KINDS))])
    table("Synthesized cells removed, by the first stage without them", ["Kind"] + [label for _, label in STAGES]
          + [FINAL, "Cells"], rows, out)

    # Repair steps' own counts from the layout logs
    if arguments.logs:
        paths, counts = read_logs(arguments.logs)
        if not paths:
            fail("no layout logs in " + arguments.logs)
        rows = [[stage, step, figure(count)] for (stage, step), count in counts.items()]
        table("Repair steps in the layout logs (%s)" % arguments.logs, ["Stage", "Step", "Cells"], rows, out)

    # Sum up
    summary = ("Size breakdown: %s synthesized cells, %s routed cells (%s%s) and %s spare cells, %s cells and macros "
               "in the DEF" % (figure(standard_cells), figure(routed), "+" if routed >= standard_cells else "",
                               figure(routed - standard_cells), figure(spares), figure(listed)))
    print("\n" + summary)
    out.append("\n" + summary)
    if arguments.out:
        with open(arguments.out, "w") as text:
            text.write("\n".join(out).lstrip("\n") + "\n")
    if failures:
        print("Size breakdown: FAIL, %d problems" % len(failures))
        return 1
    print("Size breakdown: PASS, every cell in one row")
    return 0


if __name__ == "__main__":
    sys.exit(main())

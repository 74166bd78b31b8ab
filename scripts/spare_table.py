#!/usr/bin/env python3
# Spare cell table and map from a routed DEF

import argparse
import collections
import hashlib
import glob
import os
import re
import sys

import layout_def

SPARE = re.compile(r"spare_([a-z]+)_(\d+)_(\w+)$")
REGION_ORDER = ("input", "config", "schedule", "line", "census", "station", "forward", "reverse", "check", "reorder",
                "map", "read", "synthesis", "output")
REGION_TEXT = {
    "input": "video input", "config": "configuration registers", "schedule": "line schedule",
    "census": "census", "station": "cost store stations", "forward": "forward path", "reverse": "reverse path",
    "check": "consistency check", "map": "view map", "synthesis": "view synthesis stages g and h",
    "output": "output timing control", "line": "line store control", "reorder": "reorder memory control",
    "read": "view read bridge",
}
REGION_COLOURS = {
    "input": 0xE6194B, "config": 0x911EB4, "schedule": 0x000075, "census": 0xF58231, "station": 0x3CB44B,
    "forward": 0x800000, "reverse": 0x4363D8, "check": 0x008080, "map": 0xF032E6, "synthesis": 0x9A6324,
    "output": 0x000000, "line": 0xBFEF45, "reorder": 0x469990, "read": 0xDCBEFF,
}
BIN_UM = 10


def fail(message):
    print(f"Spare table: FAIL: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def unit_of(name):
    """The instance path up to its second unit level at most: u_cost_store.g_station[1].u_station, u_synthesis."""
    parts = name.split(".")[:-1]
    levels = [index for index, part in enumerate(parts) if part.startswith("u_")]
    return ".".join(parts[:levels[1] + 1]) if len(levels) > 1 else ".".join(parts[:1]) if levels[:1] == [0] else ""


def beside(spares, layout, units):
    """The unit of the nearest cell that has one, for each spare, by the cells' origins."""
    bins = collections.defaultdict(list)
    for name, (master, x, y) in layout.components.items():
        unit = unit_of(name)
        if unit and not SPARE.match(name):
            bins[(x // (BIN_UM * units), y // (BIN_UM * units))].append((x, y, unit))
    found = {}
    for name in spares:
        _, x, y = layout.components[name]
        column, row = x // (BIN_UM * units), y // (BIN_UM * units)
        best = None
        for reach in range(1, 8):
            for other_column in range(column - reach, column + reach + 1):
                for other_row in range(row - reach, row + reach + 1):
                    for other_x, other_y, unit in bins.get((other_column, other_row), ()):
                        distance = abs(other_x - x) + abs(other_y - y)
                        if best is None or distance < best[0]:
                            best = (distance, unit)
            if best is not None and best[0] <= (reach - 1) * BIN_UM * units:
                break
        found[name] = best[1] if best else "none"
    return found


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def beside_text(counter):
    common = counter.most_common()
    text = ", ".join(f"``{unit}`` {count}" for unit, count in common[:2])
    rest = sum(count for _, count in common[2:])
    return text + (f", {rest} beside {len(common) - 2} more" if rest else "")


def read_used(path):
    """Spares that an ECO joined to its logic, from the 'used' lines of its change list, with the net each drives."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "used":
                if len(fields) != 7 or fields[5] != "drives":
                    fail(f"{path} has a line that does not parse: {line.strip()}")
                used[fields[1]] = fields[6]
    if not used:
        fail(f"{path} names no used spare")
    return used


def write_table(path, def_path, sha, layout, spares, masters, units_beside, used):
    units = layout.units
    regions = collections.defaultdict(lambda: {"groups": set(), "cells": 0, "area": 0.0, "beside": collections.Counter(),
                                               "used": 0})
    rows = []
    for name in spares:
        master, x, y = layout.components[name]
        region, group, _ = SPARE.match(name).groups()
        width, height = masters[master]["size"]
        summary = regions[region]
        summary["groups"].add(int(group))
        summary["cells"] += 1
        summary["area"] += width * height
        summary["beside"][units_beside[name]] += 1
        summary["used"] += name in used
        row = [REGION_ORDER.index(region), int(group), name, master, f"{x / units:.3f}", f"{y / units:.3f}",
               units_beside[name]]
        if used:
            row.append(f"``{used[name]}``" if name in used else "tie" if name.endswith("_tie") else "free")
        rows.append(tuple(row))
    unknown = sorted(set(used) - set(spares))
    if unknown:
        fail(f"the change list names cells that are not spares of the layout: {', '.join(unknown)}")
    rows.sort()
    summary_rows = []
    for region in REGION_ORDER:
        if region not in regions:
            continue
        summary = regions[region]
        counts = [summary["used"], summary["cells"] - summary["used"] - len(summary["groups"])] if used else []
        summary_rows.append([region, REGION_TEXT[region], len(summary["groups"]), summary["cells"]] + counts
                            + [f"{summary['area']:.1f}", beside_text(summary["beside"])])
    groups = sum(len(summary["groups"]) for summary in regions.values())
    area = sum(summary["area"] for summary in regions.values())
    counts = [len(used), len(spares) - len(used) - groups] if used else []
    summary_rows.append(["Total", "", groups, len(spares)] + counts + [f"{area:.1f}", ""])

    lines = [
        f".. Generated by scripts/spare_table.py (make spare-table) from {os.path.basename(def_path)}",
        f".. DEF SHA-256 {sha}",
        "",
        "Spare cells",
        "===========",
        "",
        f"The routed layout holds {len(spares)} spare cells in {groups} groups, {area:.1f} um2 of LVT cells. Each group "
        "has two NAND2xp5, two NOR2xp33, two INVx1, an AO21x1, an OA21x2, an AO22x1 (a multiplexer with one of the "
        "inverters on its select), an XOR2xp5, two BUFx2, a DFFHQNx1 and a TIELOx1. The tie cell holds every input of "
        "the group low, the flop's D included, and every output is left open. The flop is clocked from the register "
        "clock tree and is in no scan chain.",
        "",
        "A cell is named ``spare_<region>_<group>_<cell>``. The unit beside a spare is the unit of the nearest cell "
        "that carries a unit in its name. The cost store stations have one group for each bank, numbered by the bank. "
        "``make spare-map`` draws the groups over the units in ``doc/spare_map.png``.",
        "",
    ]
    if used:
        lines += [
            f"The ECO of this layout uses {len(used)} of the cells, each now driving the net named in the last column. "
            "A free cell still has its inputs on its group's tie net and its output open. The tie cells are not "
            "counted as free, since they hold the free cells.",
            "",
        ]
    lines += ["Regions", "-------", ""]
    lines += table(["Region", "Units", "Groups", "Cells"] + (["Used", "Free"] if used else []) + ["Area (um2)", "Units beside"],
                   summary_rows)
    lines += ["", "Every spare cell", "----------------", ""]
    lines += table(["Cell", "Master", "x (um)", "y (um)", "Unit beside"] + (["Drives"] if used else []),
                   [list(row[2:]) for row in rows])
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"Spare table: {len(spares)} cells in {groups} groups written to {path}")
    return regions


def draw_map(path, layout, spares, masters, width_pixels, used):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail("this Python has no klayout module (run it with the Python in PYTHON_EXE)")
    import unit_picture

    # Group the unit cells and macros, and each spare region's groups as their outlines
    units = layout.units
    cells = collections.defaultdict(list)
    macros = []
    for name, (master, x, y) in layout.components.items():
        size = masters.get(master, {}).get("size")
        if size is None:
            fail(f"no LEF size for {master}")
        box = db.Box(x, y, x + round(size[0] * units), y + round(size[1] * units))
        if master.startswith("fakeram"):
            macros.append(box)
        elif not SPARE.match(name):
            group = unit_picture.group_of(name, master)
            if group and group.startswith("u_"):
                cells[group].append(box)
    groups = collections.defaultdict(list)
    for name in spares:
        region, group, _ = SPARE.match(name).groups()
        master, x, y = layout.components[name]
        size = masters[master]["size"]
        groups[(region, group)].append(db.Box(x, y, x + round(size[0] * units), y + round(size[1] * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    cellview = view.create_layout(False)
    layout_db = view.cellview(cellview).layout()
    layout_db.dbu = 1.0 / units
    top = layout_db.create_cell(layout.design or "layout")
    view.select_cell(top.cell_index(), cellview)
    numbers = iter(range(1, 1000))

    def add_layer(colour, frame=None, pattern=0, width=1):
        index = layout_db.layer(next(numbers), 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return top.shapes(index)

    # Draw the die, the units tinted, the macros, then each spare group as a marker in its region's colour
    die = db.Box(*layout.die)
    add_layer(0xFFFFFF, frame=0x909090, pattern=1).insert(die)
    for unit, boxes in sorted(cells.items()):
        shapes = add_layer(unit_picture.tint(unit_picture.UNIT_COLOURS.get(unit, unit_picture.OTHER_COLOUR), 0.25))
        shapes.insert(db.Region(boxes).merged())
    macro_shapes = add_layer(0xF4F4F4, frame=unit_picture.MACRO_COLOUR, width=1)
    for box in macros:
        macro_shapes.insert(box)
    margin = round(1.5 * units)
    legend = []
    for region in REGION_ORDER:
        keys = [key for key in groups if key[0] == region]
        if not keys:
            continue
        shapes = add_layer(REGION_COLOURS[region], width=1)
        for key in keys:
            outline = db.Box()
            for box in groups[key]:
                outline += box
            shapes.insert(outline.enlarged(margin, margin))
        legend.append((shapes, f"{region} ({len(keys)})"))
    if used:
        shapes = add_layer(0xFF0000, width=2)
        for name in used:
            master, x, y = layout.components[name]
            size = masters[master]["size"]
            shapes.insert(db.Box(x, y, x + round(size[0] * units), y + round(size[1] * units)).enlarged(margin, margin))
        legend.append((shapes, f"used by the ECO ({len(used)} cells)"))

    # Name the regions under the block and the layout above it
    die_width = die.width() / units
    pixels = width_pixels / (die_width + 12)
    row_height = 18 / pixels
    swatch = 10 / pixels
    text_shapes = add_layer(0xFFFFFF)
    left = die.left / units
    columns = 6
    for number, (shapes, label) in enumerate(legend):
        x = left + (number % columns) * die_width / columns
        y = die.bottom / units - (number // columns + 1.3) * row_height
        shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(layout_db.dbu))
        text = db.DText(label, db.DTrans(x + 1.6 * swatch, y))
        text.valign = db.VAlign.VAlignCenter
        text_shapes.insert(text)
    title_y = die.top / units + 10 / pixels
    title = db.DText(f"{layout.design} spare cells by region over the units, {len(groups)} groups "
                     f"of {len(spares) // max(len(groups), 1)} cells, markers 1.5 um wider than each group",
                     db.DTrans(left, title_y))
    title.valign = db.VAlign.VAlignCenter
    text_shapes.insert(title)

    rows = -(-len(legend) // columns)
    target = db.DBox(left - 6, die.bottom / units - (rows + 1.9) * row_height, die.right / units + 6, title_y + 12 / pixels)
    view.max_hier()
    output = os.path.abspath(path)
    partial = output + ".partial.png"
    view.save_image_with_options(partial, width_pixels, round(target.height() * pixels), 0, 0, 0, target, False)
    if not os.path.isfile(partial):
        fail(f"the view wrote no picture to {partial}")
    os.replace(partial, output)
    print(f"Spare table: map of {len(groups)} groups written to {path}")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed DEF, and draw their map.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--picture", help="PNG map to write")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef", help="folder of the kit's LEFs")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--used", help="change list of an ECO, whose 'used' lines name the spares it joined")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        fail(f"{arguments.def_file} does not exist")
    if not arguments.table and not arguments.picture:
        fail("give --table, --picture or both")

    print(f"Spare table: reading {arguments.def_file}")
    layout = layout_def.read_def(arguments.def_file, nets=False)
    masters = layout_def.read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    spares = sorted(name for name in layout.components if SPARE.match(name))
    if layout.die is None or not spares:
        fail(f"{arguments.def_file} holds no die area or no spare cells")
    missing = sorted({layout.components[name][0] for name in spares} - set(masters))
    if missing:
        fail(f"no LEF size for {', '.join(missing)}")

    used = read_used(arguments.used) if arguments.used else {}
    if arguments.table:
        write_table(arguments.table, arguments.def_file, digest(arguments.def_file), layout, spares, masters,
                    beside(spares, layout, layout.units), used)
    if arguments.picture:
        draw_map(arguments.picture, layout, spares, masters, arguments.width, used)


if __name__ == "__main__":
    main()

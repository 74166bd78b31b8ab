# Unit picture of the routed layout

import argparse
import glob
import os
import re
import sys
import time

UNIT_COLOURS = {
    "u_input": 0x882D17,
    "u_config": 0x604E97,
    "u_reset": 0x00A0A0,
    "u_line_store": 0x8DB600,
    "u_census": 0xF38400,
    "u_census_stage": 0xDCD300,
    "u_core_schedule": 0xC2B280,
    "u_east_schedule": 0x654522,
    "u_cost_store": 0x875692,
    "u_forward": 0xBE0032,
    "u_reverse": 0x0067A5,
    "u_check": 0x008856,
    "u_event_stage": 0xB3446C,
    "u_reorder": 0xE68FAC,
    "u_view_read": 0xF99379,
    "u_view_disparity": 0xE25822,
    "u_synthesis": 0xF3C300,
    "u_output": 0x6CB4E8,
}
SPARE_COLOURS = [0x2B3D26, 0xA1CAF1, 0x8B0000, 0x3CB371, 0x4B0082, 0xD2691E]
CLOCK_COLOUR = 0x6E6E6E
OTHER_COLOUR = 0xC4C4C4
MACRO_COLOUR = 0x202020
PLANE_COLOUR = 0x000000

LEFT_OUT_MASTERS = ("FILLER", "DECAP", "TAPCELL")
LEFT_OUT_NAMES = ("FILLER_", "TAP_", "PHY_EDGE_")
CLOCK_NAMES = ("clkbuf_", "clkload", "clkinv_", "sram_clock_buffer")
PLANE_NET = re.compile(r"gfx_plane_(crossing_\d+|in\[\d+\]|out\[\d+\])$")
PLANE_PIN = re.compile(r"gfx_plane_(in|out)\[\d+\]$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROUTE_ITEM = re.compile(r"\(([^()]*)\)|([^\s()]+)")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
MAX_BYTES = 1 << 20


def fail(message):
    print(f"unit_picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(lef_dir):
    masters = {}
    m7_width = 0.032
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        fail(f"no LEF files in {lef_dir}")
    for path in files:
        macro = layer = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters.setdefault(macro, {"size": None, "block": False})
                elif words[0] == "LAYER" and macro is None:
                    layer = words[1]
                elif words[0] == "CLASS" and macro:
                    masters[macro]["block"] |= words[1] == "BLOCK"
                elif words[0] == "SIZE" and macro and len(words) >= 4 and masters[macro]["size"] is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "WIDTH" and layer == "M7":
                    m7_width = float(words[1])
                elif words[0] == "END" and words[1] in (macro, layer):
                    macro = layer = None
    return masters, m7_width


def m7_segments(statement):
    segments = []
    layer = previous = None
    routing = expect_layer = False
    for point, word in ROUTE_ITEM.findall(statement):
        if word:
            if expect_layer:
                layer = word
                expect_layer = False
            elif word in ROUTE_STARTS:
                routing = expect_layer = True
                previous = None
            elif word == "+":
                routing = False
            continue

        # take wire points only, never the four numbers of a RECT or a connection
        values = point.split()
        if not routing or len(values) not in (2, 3):
            continue
        x = previous[0] if values[0] == "*" and previous else values[0]
        y = previous[1] if values[1] == "*" and previous else values[1]
        try:
            here = (int(x), int(y))
        except ValueError:
            continue
        if previous is not None and layer == "M7":
            segments.append((previous, here))
        previous = here
    return segments


def read_def(path):
    if not os.path.isfile(path):
        fail(f"layout DEF {path} does not exist")
    design = {"name": "", "units": 1000, "die": None, "cells": [], "segments": [], "pins": [], "complete": False}
    section = None
    statement = []
    keep = False
    net = None

    with open(path, errors="replace") as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # header and section starts
            if section is None:
                words = stripped.split()
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(float(words[3]))
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    design["complete"] = True
                elif words[0] == "PROPERTYDEFINITIONS" or (len(words) == 3 and words[1].isdigit() and words[2] == ";"):
                    section = words[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue

            # components and plane bus pins
            if section in ("COMPONENTS", "PINS"):
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        match = COMPONENT.match(text)
                        if match:
                            name, master, x, y, orientation = match.groups()
                            design["cells"].append((name, master, int(x), int(y), orientation))
                    elif PLANE_PIN.match(text.split()[1]):
                        match = PIN_PLACE.search(text)
                        if match:
                            design["pins"].append((int(match.group(1)), int(match.group(2))))
                continue

            # routing of the plane bus nets
            if section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    keep = bool(PLANE_NET.match(net))
                    statement = []
                if keep:
                    statement.append(stripped)
                    if stripped.endswith(";"):
                        design["segments"] += [(net, segment) for segment in m7_segments(" ".join(statement))]
                        keep = False
    return design


def group_of(name, master):
    if master.startswith(LEFT_OUT_MASTERS) or name.startswith(LEFT_OUT_NAMES):
        return None
    path = re.split(r"[./]", name, maxsplit=1)
    if len(path) == 2 and path[0].startswith("u_"):
        return path[0]
    if name.startswith(CLOCK_NAMES):
        return "clock"
    return "other"


def tint(colour, share=0.3):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (round(255 - (255 - value) * share) for value in channels)
    return (red << 16) | (green << 8) | blue


def main():
    parser = argparse.ArgumentParser(description="Draw the routed layout with its cells coloured by unit.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef", help="folder of the kit's LEFs")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()
    start = time.time()

    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail("this Python has no klayout module (run it with the Python in PYTHON_EXE)")

    # read and check the layout
    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    problems = []
    if not design["complete"]:
        problems.append("the DEF ends before END DESIGN (truncated or still being written)")
    if design["die"] is None:
        problems.append("the DEF has no DIEAREA")
    if not design["cells"]:
        problems.append("the DEF holds no placed cells")
    if not design["segments"]:
        problems.append("the DEF holds no plane bus wire on M7 "
                        "(nets gfx_plane_crossing_*, gfx_plane_in, gfx_plane_out)")
    for problem in problems:
        print(f"unit_picture: {problem}", file=sys.stderr)
    if problems:
        fail(f"no picture drawn from {arguments.def_file}")
    print(f"Found {len(design['cells']):,} placed components, {len(design['segments'])} plane bus segments on M7, "
          f"{len(design['pins'])} plane bus pins")

    # size every component from the LEFs
    masters, m7_width = read_lef(arguments.lef_dir)
    missing = sorted({master for _, master, *_ in design["cells"] if not masters.get(master, {}).get("size")})
    if missing:
        fail(f"the LEFs in {arguments.lef_dir} give no size for {len(missing)} masters, such as {missing[0]}")
    scale = design["units"]
    groups = {}
    macros = []
    for name, master, x, y, orientation in design["cells"]:
        width, height = (round(value * scale) for value in masters[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if masters[master]["block"]:
            macros.append((re.split(r"[./]", name, maxsplit=1)[0], box))
            continue
        group = group_of(name, master)
        if group:
            groups.setdefault(group, []).append(box)

    # order the units west to east
    units = sorted((group for group in groups if group.startswith("u_")),
                   key=lambda unit: sum(box.center().x for box in groups[unit]) / len(groups[unit]))
    spare = iter(SPARE_COLOURS)
    colours = {unit: UNIT_COLOURS.get(unit) or next(spare, 0x404040) for unit in units}
    drawn = sum(len(boxes) for boxes in groups.values())
    print(f"Drawing {drawn:,} cells of {len(units)} units, the clock tree and the repair buffers, {len(macros)} macros")

    # set up an offscreen view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "1")
    cellview = view.create_layout(False)
    layout = view.cellview(cellview).layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell(design["name"] or "layout")
    view.select_cell(top.cell_index(), cellview)
    layer_numbers = iter(range(1, 1000))

    # layers listed later are drawn on top
    def add_layer(colour, frame=None, pattern=0, width=1):
        index = layout.layer(next(layer_numbers), 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return top.shapes(index)

    # draw the die and the cells
    die = db.Box(*design["die"])
    add_layer(0xFFFFFF, frame=0x909090, pattern=1).insert(die)
    extras = []
    for group, colour, label in (("clock", CLOCK_COLOUR, "clock tree"),
                                 ("other", OTHER_COLOUR, "repair buffers, top level")):
        shapes = add_layer(colour)
        for box in groups.get(group, []):
            shapes.insert(box)
        extras.append((shapes, f"{label} ({len(groups.get(group, [])):,})"))
    unit_entries = []
    for unit in units:
        shapes = add_layer(colours[unit])
        shapes.insert(db.Region(groups[unit]).merged())
        unit_entries.append((shapes, f"{unit} ({len(groups[unit]):,})"))

    # draw the macros as outlines tinted with their unit's colour
    for unit in sorted({unit for unit, _ in macros}):
        shapes = add_layer(tint(colours.get(unit, OTHER_COLOUR)), frame=MACRO_COLOUR, width=2)
        for box in (box for owner, box in macros if owner == unit):
            shapes.insert(box)

    # draw the plane bus wires on M7, then a tick at each of its pins
    plane_shapes = add_layer(PLANE_COLOUR, width=0)
    half = round(m7_width * scale / 2)
    for _, (first, second) in design["segments"]:
        plane_shapes.insert(db.Box(db.Point(*first), db.Point(*second)).enlarged(half, half))
    tick = round(3 * scale)
    for x, y in design["pins"]:
        inward = tick if y <= die.bottom else -tick
        plane_shapes.insert(db.Box(x - half, y, x + half, y + inward))
    nets = len({net for net, _ in design["segments"]})

    # place the legend under the block, units in rows of six and the rest in a row of its own
    die_width = die.width() * layout.dbu
    margin = 6.0
    pixels = arguments.width / (die_width + 2 * margin)
    row_height = 18 / pixels
    swatch = 10 / pixels
    columns = 6
    extras += [(add_layer(0xFFFFFF, frame=MACRO_COLOUR, width=2), f"SRAM macro, tinted by unit ({len(macros)})"),
               (plane_shapes, f"plane bus on M7 ({nets} nets), pins")]
    unit_rows = -(-len(unit_entries) // columns)
    places = [(number // columns, number % columns, columns) for number in range(len(unit_entries))]
    places += [(unit_rows, number, len(extras)) for number in range(len(extras))]
    text_shapes = add_layer(0xFFFFFF)

    def add_label(label, x, y):
        text = db.DText(label, db.DTrans(x, y))
        text.valign = db.VAlign.VAlignCenter
        text_shapes.insert(text)

    left = die.left * layout.dbu
    for (shapes, label), (row, column, count) in zip(unit_entries + extras, places):
        x = left + column * die_width / count
        y = die.bottom * layout.dbu - (row + 1.3) * row_height
        shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(layout.dbu))
        add_label(label, x + 1.6 * swatch, y)

    # name the layout above the block, with a scale bar
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(arguments.def_file)))
    title_y = die.top * layout.dbu + 10 / pixels
    add_label(f"{design['name']} routed layout ({os.path.basename(arguments.def_file)} of {stamp}), "
              f"{die_width:.1f} x {die.height() * layout.dbu:.1f} um, fill, decap and tap cells not drawn",
              left, title_y)
    right = die.right * layout.dbu
    bar = db.DBox(right - 100, title_y - 2 / pixels, right, title_y + 2 / pixels)
    add_layer(0x404040).insert(bar.to_itype(layout.dbu))
    add_label("100 um", right - 100 - 64 / pixels, title_y)

    # render through a temporary file so that a failed run leaves no picture behind
    bottom = die.bottom * layout.dbu - (unit_rows + 1.9) * row_height
    target = db.DBox(left - margin, bottom, right + margin, title_y + 12 / pixels)
    height = round(target.height() * pixels)
    view.max_hier()
    output = os.path.abspath(arguments.picture)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    partial = output + ".partial.png"
    view.save_image_with_options(partial, arguments.width, height, 0, 0, 0, target, False)
    if not os.path.isfile(partial):
        fail(f"the view wrote no picture to {partial}")
    size = os.path.getsize(partial)
    if size > MAX_BYTES:
        os.remove(partial)
        fail(f"the picture has {size:,} bytes, more than {MAX_BYTES:,}")
    os.replace(partial, output)
    print(f"Wrote {arguments.picture}: {arguments.width} x {height} pixels, {size:,} bytes, "
          f"{time.time() - start:.1f} s")


if __name__ == "__main__":
    main()

"""Port buffers at their pins in a routed DEF"""

import argparse
import os
import sys

import layout_def

# The clock port is the tree's root, and the plane bus has edge buffers of its own
LEFT_OUT = ("clk",)
LEFT_OUT_PREFIX = ("gfx_plane_in[", "gfx_plane_out[")


def distance_to_box(x, y, box):
    x1, y1, x2, y2 = box
    return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)


def main():
    parser = argparse.ArgumentParser(description="Check that each port's first or last cell stands at its pin.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes and pins, repeated")
    parser.add_argument("--limit-um", type=float, required=True, help="largest distance from pin to cell")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        print(f"Port buffers: FAIL: {arguments.def_file} does not exist")
        return 1

    print(f"Port buffers: reading {arguments.def_file}")
    layout = layout_def.read_def(arguments.def_file)
    masters = layout_def.read_lef(arguments.lef)
    if not layout.complete or not layout.components or not layout.nets:
        print(f"Port buffers: FAIL: {arguments.def_file} is cut short or holds no cells or nets")
        return 1
    drivers, loads = layout_def.drivers_and_loads(layout, masters)
    units = layout.units

    # Measure each port's first cell (input) or last cell (output) from the pin's centre to the cell's outline
    rows, problems = [], []
    for port, (direction, use, shapes) in sorted(layout.pins.items()):
        if use != "SIGNAL" or port in LEFT_OUT or port.startswith(LEFT_OUT_PREFIX):
            continue
        net = next((name for name, connections in layout.nets.items() if ("PIN", port) in connections), None)
        if net is None:
            problems.append(f"{port}: the pin is on no net")
            continue
        ends = (loads if direction == "INPUT" else drivers).get(net, [])
        cells = [instance for instance, _ in ends if instance != "PIN"]
        if not cells:
            problems.append(f"{port}: no cell on its net {net}")
            continue
        x, y = layout.pin_centre(port)
        for cell in cells:
            master, left, bottom = layout.components[cell]
            width, height = (value * units for value in masters[master]["size"])
            reach = distance_to_box(x, y, (left, bottom, left + width, bottom + height)) / units
            rows.append((reach, port, cell, master))

    # Report the farthest cells and judge every one
    rows.sort(reverse=True)
    print(f"Port buffers: {len(rows)} cells at {len({row[1] for row in rows})} ports, limit {arguments.limit_um:g} um")
    print(f"{'port':<20} {'cell':<28} {'master':<24} {'um':>7}")
    for reach, port, cell, master in rows[:10]:
        print(f"{port:<20} {cell:<28} {master:<24} {reach:7.2f}")
    far = [row for row in rows if row[0] > arguments.limit_um]
    for reach, port, cell, master in far:
        problems.append(f"{port}: {cell} ({master}) lies {reach:.2f} um from the pin")
    for problem in problems:
        print(f"Port buffers: FAIL {problem}")
    if rows:
        reach, port, cell, _ = rows[0]
        print(f"Port buffers: worst port {port}, {cell} at {reach:.2f} um")
    if problems:
        print(f"Port buffers: FAIL, {len(problems)} ports over {arguments.limit_um:g} um or without a cell")
        return 1
    print(f"Port buffers: PASS, every port's cell within {arguments.limit_um:g} um of its pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Pin order from a DEF

import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        # Supply pins are straps across the block, listed in the abstract, not pins on an edge
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place and layer:
            pins.append((name.group(1), layer.group(1), int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(x, y, die):
    left, bottom, right, top = die
    gaps = {"west": abs(x - left), "east": abs(right - x), "south": abs(y - bottom), "north": abs(top - y)}
    return min(gaps, key=gaps.get)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py LAYOUT.def OUTPUT")
    units, die, pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit(f"pin_order: no placed pins in {sys.argv[1]}")

    # West and east edges run north to south, the long edges west to east
    order = {"west": lambda pin: -pin[3], "north": lambda pin: pin[2], "east": lambda pin: -pin[3], "south": lambda pin: pin[2]}
    with open(sys.argv[2], "w") as output:
        output.write("edge position pin layer x_um y_um\n")
        for edge in ("west", "north", "east", "south"):
            on_edge = sorted((pin for pin in pins if edge_of(pin[2], pin[3], die) == edge), key=order[edge])
            for position, (name, layer, x, y) in enumerate(on_edge):
                output.write(f"{edge} {position} {name} {layer} {x / units:.3f} {y / units:.3f}\n")
            print(f"Pin order: {len(on_edge)} pins on the {edge} edge")


if __name__ == "__main__":
    main()
